source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/3_2_place.odb
read_mode_sdc $::env(FLOW_MODE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# the tree is routed on M4 and above, so estimate it with M5's resistance and
# not the platform's 51 ohm/um
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# the macros' clock pins on the free clk net leave the tree while it is built,
# because the builder gives macros a tree of their own that arrives well before
# the registers. They are hung on the register tree after
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [$block findNet clk]
set macro_pins {}
set set_aside {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
  dict lappend set_aside [$iterm getInst] $iterm
}
puts "macro clock pins set aside: [llength $macro_pins]"

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

source $::env(FLOW_DIR)/clock_balance.tcl
unset set_aside

# port budgets count from the built tree's mean arrival, so the constraints are
# read again now
set ::clock_tree_built 1
read_mode_sdc $::env(FLOW_MODE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# setup first, then hold at both corners; the kit's hold buffers are freed here
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence $::env(REPAIR_SEQUENCE)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 30

set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement -verbose
global_connect

report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area
save_stage 4_1_cts
