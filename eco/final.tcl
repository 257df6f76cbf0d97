source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)

# the base's fill and taps stay; only the supply pins are checked on their nets
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog -remove_cells [get_lib_cells -quiet $::env(FILL_CELLS)] $::env(STAGE_OUT).v
