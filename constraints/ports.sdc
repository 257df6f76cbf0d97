source /opt/signoff/sdc.tcl

set clk_period [get_property [get_clocks clk] period]
set has_tck [llength [get_clocks -quiet tck]]

# clock quality
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, wider on the macros, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# board side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# decoded ops
set_input_delay {*}$outside -max 518 [get_ports {op_valid op_code[*]}]
set_input_delay {*}$outside -min 0 [get_ports {op_valid op_code[*]}]
set_output_delay {*}$outside -max 518 [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]

# operand stream
set_input_delay {*}$outside -max 376 [get_ports {opnd_valid opnd_data[*] opnd_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {opnd_valid opnd_data[*] opnd_tag[*]}]
set_output_delay {*}$outside -max 376 [get_ports opnd_ready]
set_output_delay {*}$outside -min 0 [get_ports opnd_ready]

# R rows
set_input_delay {*}$outside -max 376 [get_ports rrow_ready]
set_input_delay {*}$outside -min 0 [get_ports rrow_ready]
set_output_delay {*}$outside -max 376 [get_ports {rrow_valid rrow_data[*] rrow_tag[*] rrow_last}]
set_output_delay {*}$outside -min 0 [get_ports {rrow_valid rrow_data[*] rrow_tag[*] rrow_last}]

# rotation parameters
set_input_delay {*}$outside -max 470 [get_ports rot_ready]
set_input_delay {*}$outside -min 0 [get_ports rot_ready]
set_output_delay {*}$outside -max 470 [get_ports {rot_valid rot_data[*] rot_tag[*] rot_last}]
set_output_delay {*}$outside -min 0 [get_ports {rot_valid rot_data[*] rot_tag[*] rot_last}]

# scan and test mode
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

if {$has_tck} {
  # in func, bist and tap rst_n is asynchronous: bounded to one core cycle into
  # its synchronizer, with no hold relation to clk
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
} else {
  # in shift and capture the synchronizer is bypassed and scan drives rst_n into
  # every register with a reset, so it is a scan input with the scan budget
  set_input_delay {*}$outside -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
}

if {$has_tck} {
  # TAP, against the TCK pin
  set tap_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
  set_input_delay -clock tck -max $tap_budget [get_ports {tap_tms tap_tdi tap_trst_n}]
  set_input_delay -clock tck -min 0 [get_ports {tap_tms tap_tdi tap_trst_n}]
  set_output_delay -clock tck -max $tap_budget [get_ports tap_tdo]
  set_output_delay -clock tck -min 0 [get_ports tap_tdo]

  # level signals and qualified data between the TCK and core domains, bounded to one core cycle
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
  # the same crossing towards the TAP
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
  # crossings have no hold relation between asynchronous clocks, the bounds above stay
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  # the same towards the TAP
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
} else {
  # in test mode the TAP runs on clk and the TAP reset bypasses its synchronizer;
  # TAP budgets count from the clock pin, as they do against TCK
  set_input_delay -clock clk -max $scan_budget [get_ports {tap_tms tap_tdi tap_trst_n}]
  set_input_delay -clock clk -min 0 [get_ports {tap_tms tap_tdi tap_trst_n}]
  set_output_delay -clock clk -max $scan_budget [get_ports tap_tdo]
  set_output_delay -clock clk -min 0 [get_ports tap_tdo]
}
