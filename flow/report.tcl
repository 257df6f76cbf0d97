source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/$::env(STAGE_ODB).odb
set mode $::env(REPORT_MODE)
set routed [expr {$::env(REPORT_PARASITICS) eq "global_routing"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_mode_sdc $mode

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$routed} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -global_routing
  set report $::env(REPORT_DIR)/timing_$::env(STAGE_ODB)_$mode.txt
  set view "global-route parasitics, propagated clocks"
} else {
  estimate_parasitics -placement
  set report $::env(REPORT_DIR)/timing_$mode.txt
  set view "placement parasitics, ideal clocks"
}

sta::redirect_file_begin $report
puts "mode $mode, $::env(STAGE_ODB), $view, worst of ss and ff"
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format end
sta::redirect_file_end

# an endpoint that no constraint reaches fails the stage, as does an unclocked
# register or a loop; check_setup also lists endpoints that only a set_max_delay
# bounds, so each listed pin is timed again here
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set listed [split [string trim [sta::redirect_string_end]] "\n"]
set problems {}
foreach line $listed {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "Warning:*" $name]} {
    if {![string match "*unconstrained endpoint*" $name]} {
      lappend problems $name
    }
    continue
  }
  set objects [get_pins -quiet $name]
  if {![llength $objects]} {
    set objects [get_ports -quiet $name]
  }
  set timed ""
  if {[llength $objects]} {
    sta::redirect_string_begin
    report_checks -to $objects -format end
    set timed [sta::redirect_string_end]
  }
  if {![regexp {\((MET|VIOLATED)\)} $timed]} {
    lappend problems $name
  }
}
if {[llength $problems]} {
  puts "not constrained in mode $mode:\n  [join $problems "\n  "]"
  error "mode $mode: [llength $problems] problems in check_setup"
}

# after the tree, a hold miss in any mode stops the flow before detailed routing
if {$routed} {
  set hold [sta::worst_slack_cmd min]
  if {$hold < 0} {
    error "mode $mode: hold slack [format %.1f [expr {$hold * 1e12}]] ps at $::env(STAGE_ODB)"
  }
}
