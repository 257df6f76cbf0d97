source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/5_1_grt.odb

# detailed routing starts only from a global route without overflow
set congestion $::env(BUILD_DIR)/reports/congestion_5_1_grt_repair.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route left overflow, see $congestion"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(BUILD_DIR)/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 5_2_route
