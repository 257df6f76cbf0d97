source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/5_2_route.odb

# The routed block misses hold only where the TAP's request enters the core,
# a crossing in the functional modes but a timed path in the scan modes, and
# Liberty's slew on a few nets that routing lengthened. Both are repaired on
# the extracted wires of the routed database, in capture mode, with every
# routed cell held in place
set ::clock_tree_built 1
read_mode_sdc $::env(ECO_MODE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# repair reads the global route's parasitics: it does not take extracted ones
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement

# new and resized cells lose the wires of their nets, which are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $changed]"
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

report_wns -min
report_tns -min
save_stage 5_3_eco
