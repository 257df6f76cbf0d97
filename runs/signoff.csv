name,figure,value
qrd,bench_bist_cycles,2565
qrd,bench_cycles_per_matrix,369
qrd,bench_loop_cycles,20
qrd,bench_steady_end_ns,15135
qrd,bench_steady_start_ns,6802
qrd,cell_area_um2,10352.3
qrd,core_area_um2,27968.5
qrd,die_area_um2,29524.5
qrd,excepted_endpoints,192
qrd,exceptions,18
qrd,hold_slack_ns,0.006225
qrd,max_delays_ns,0.941
qrd,period_ns,0.941
qrd,power_mw,70.3487
qrd,setup_slack_ns,0.016431
qrd,synth_cells,73542
qrd,timed_endpoints,87043
qrd,wire_length_um,475128
