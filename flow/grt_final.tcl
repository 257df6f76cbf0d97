source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/$::env(GRT_RESULT).odb

# the functional mode again after the test modes' hold buffers: setup is
# checked and repaired, slew and hold too, then antennas
set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_MODE)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

source $::env(FLOW_DIR)/global_route.tcl
source $::env(FLOW_DIR)/grt_repair.tcl
route_globally congestion_5_1_grt
estimate_parasitics -global_routing
global_route -start_incremental
report_wns -max
report_tns -max
report_wns -min
report_tns -min
repair_global_route congestion_5_1_grt_repair 10
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
save_stage 5_1_grt
