# Hold from rst_n in shift and capture, where scan drives rst_n past its
# synchronizer into every register with a reset: each endpoint that rst_n
# reaches in setup must be reached in hold too, and with the layout's SPEF the
# worst hold slack from rst_n must not be negative. Each mode and corner is
# timed in an OpenROAD session of its own, as sign-off times them.
#
#   CHECK_ODB        the database
#   CHECK_SPEF       its parasitics; without them, placement estimates, and
#                    no slack is judged
#   CHECK_PROPAGATED 1 to propagate the clocks without a SPEF, on a database
#                    with its clock tree; with a SPEF they always are
#   CHECK_EXTRA_SDC  constraints read after the mode's own (a bad input)
source [file join [file dirname [info script]] check_report.tcl]

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set modes {shift capture}
set corners {ss ff}

if {![info exists ::env(CHECK_SESSION)]} {
  foreach name {CHECK_ODB FLOW_DIR PLATFORM_DIR LIBS_SS LIBS_FF SDC_FILES_SHIFT SDC_FILES_CAPTURE} {
    if {![info exists ::env($name)]} {
      check 0 "$name is set"
      finish
    }
  }
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  set extra [expr {[info exists ::env(CHECK_EXTRA_SDC)] ? $::env(CHECK_EXTRA_SDC) : ""}]
  set missing {}
  foreach file [concat $::env(CHECK_ODB) $spef $extra $::env(SDC_FILES_SHIFT) $::env(SDC_FILES_CAPTURE)] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  check [expr {![llength $missing]}] "database, constraints[expr {$spef ne "" ? " and SPEF" : ""}] readable\
    [expr {[llength $missing] ? "(not: [lrange $missing 0 2])" : ""}]"
  if {[llength $missing]} {
    finish
  }
  if {$spef eq ""} {
    set clocks [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED) eq "1" ?
      "propagated" : "ideal"}]
    puts "note  no SPEF: placement estimates with $clocks clocks; hold slack is reported, not judged"
  }
  if {$extra ne ""} {
    puts "note  constraints read after each mode's: $extra"
  }

  foreach mode $modes {
    foreach corner $corners {
      set ::env(CHECK_SESSION) "$mode $corner"
      set pipes($mode,$corner) [open "|openroad -exit -no_init -threads 1 [info script] 2>@1" r]
    }
  }
  unset ::env(CHECK_SESSION)

  foreach mode $modes {
    foreach corner $corners {
      lassign [relay_session $pipes($mode,$corner) "$mode $corner"] status output
      set done [expr {"session done" in $output}]
      check [expr {!$status && $done}] "$mode $corner: session ran to its end"
      if {$status || !$done} {
        puts [join [lrange $output end-8 end] "\n"]
      }
    }
  }
  finish
}

# one mode at one corner: with the SPEF as the flow's other timing sessions
# load a corner, else on placement estimates
lassign $::env(CHECK_SESSION) mode corner
source $::env(FLOW_DIR)/common.tcl
set routed [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$routed} {
  load_timing_corner $::env(CHECK_ODB) $::env(CHECK_SPEF) $mode $corner
} else {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  # with the tree built, the port budgets count from the registers' mean arrival
  set propagated [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED) eq "1"}]
  if {$propagated} {
    set ::clock_tree_built 1
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  read_mode_sdc $mode
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
}
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}

proc ends_from_reset {delay} {
  set ends {}
  foreach path_end [find_timing_paths -from [get_ports rst_n] -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [$path_end slack]
  }
  return $ends
}

set setup [ends_from_reset max]
set hold [ends_from_reset min]
check [expr {[dict size $setup] > 0}] "$mode $corner: rst_n reaches [dict size $setup] endpoints in setup"
set unheld {}
foreach name [lsort [dict keys $setup]] {
  if {![dict exists $hold $name]} {
    lappend unheld $name
  }
}
check [expr {![llength $unheld]}] "$mode $corner: [expr {[dict size $setup] - [llength $unheld]}] of\
  [dict size $setup] endpoints have a hold check from rst_n[expr {[llength $unheld] ?\
  " ([llength $unheld] without, such as [lrange $unheld 0 2])" : ""}]"

set worst ""
dict for {name slack} $hold {
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $name $slack]
  }
}
if {$worst ne ""} {
  lassign $worst name slack
  set line "$mode $corner: worst hold slack from rst_n [picoseconds $slack] ps at $name"
  if {$routed} {
    check [expr {$slack >= 0}] $line
  } else {
    puts "note  $line"
  }
}
puts "session done"
