source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/$::env(CTS_RESULT).odb
set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_MODE)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

source $::env(FLOW_DIR)/global_route.tcl
source $::env(FLOW_DIR)/grt_repair.tcl
route_globally congestion_5_0_grt

# timing on the routed estimate
estimate_parasitics -global_routing
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental
repair_global_route congestion_5_0_grt_repair 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
save_stage 5_0_grt
