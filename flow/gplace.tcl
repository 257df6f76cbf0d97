source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/2_5_pdn.odb
read_mode_sdc $::env(FLOW_MODE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD) \
  -skip_io -timing_driven -routability_driven

source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

save_stage 3_1_gplace
write_verilog $::env(BUILD_DIR)/3_1_gplace.v
