source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/5_2_route.odb
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
}

set mode $::env(REPORT_MODE)
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]

# the routed database's last violations in this mode, one line each: hold
# endpoints within the ECO's hold margin, pins over the slew or capacitance
# limit less the ECO's margin, and setup endpoints, which the ECO only reports
set list [open $::env(REPORT_DIR)/eco_$mode.tsv w]
# -slack_max takes the library's unit (ps), while a path end's slack comes back
# in seconds
set margin $::env(ECO_HOLD_MARGIN)
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
  puts $list "hold\t[get_full_name [$path_end pin]]\t[format %.3f [expr {[$path_end slack] * 1e12}]]"
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0] {
  puts $list "setup\t[get_full_name [$path_end pin]]\t[format %.3f [expr {[$path_end slack] * 1e12}]]"
}

# the kit's slew limit and the cells' own capacitance; the margin tightens
# both for this search
set scale [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
set_max_transition [expr {$::env(MAX_SLEW) * $scale}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set checks [sta::redirect_string_end]
set kind ""
foreach line [split $checks "\n"] {
  if {[regexp {^max slew} $line]} {
    set kind slew
  } elseif {[regexp {^max capacitance} $line]} {
    set kind capacitance
  } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
    puts $list "$kind\t$pin\t$slack"
  }
}
close $list
puts "mode $mode: [exec wc -l < $::env(REPORT_DIR)/eco_$mode.tsv] violations listed"
report_wns -max
report_wns -min
