# clocks of the functional mode for placement and repair
create_clock -name clk -period 941 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tap_tck]

# test_mode at 0 keeps clk out of the TCK branch, and scan_en stays free so
# that its port is buffered and shift paths are repaired too
set_case_analysis 0 [get_ports test_mode]

# scan_en changes only in test mode, where clk runs at 10 ns and shift and
# capture time it, so its fanout to every scan cell is left out of setup at the
# functional period; its hold stays, for repair
set_false_path -setup -from [get_ports scan_en]
