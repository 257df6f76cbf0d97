source [file join [file dirname [info script]] check_report.tcl]

proc milliwatts {watts} {
  return [format %.2f [expr {$watts * 1e3}]]
}

# Each mode is analysed by a tool of its own, because the tool keeps the
# activities that it propagated in one mode once a global activity is set
# for the next, which lowered the full-load figure by 2 mW.
if {![info exists ::env(POWER_MODE)]} {
  foreach name {ODB LIBS_TT PLATFORM_DIR MACRO_POWER_MW WORKLOAD_ACTIVITY SHIFT_ACTIVITY ACTIVITY_SCOPE
      ACTIVITY_MIN_ANNOTATED} {
    if {![info exists ::env($name)]} {
      check 0 "$name is set"
      finish
    }
  }
  set missing {}
  foreach file [concat $::env(ODB) $::env(LIBS_TT) $::env(WORKLOAD_ACTIVITY) $::env(SHIFT_ACTIVITY) \
      constraints/shift.sdc constraints/func.sdc constraints/ports.sdc] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  check [expr {![llength $missing]}] \
    "database, Liberty, constraints and both activities readable[expr {[llength $missing] ? " ([llength $missing] not: [lrange $missing 0 2])" : ""}]"
  if {[llength $missing]} {
    finish
  }

  set threads [expr {[info exists ::env(POWER_THREADS)] ? $::env(POWER_THREADS) : 2}]
  foreach mode {func shift} {
    set ::env(POWER_MODE) $mode
    set pipes($mode) [open "|openroad -exit -no_init -threads $threads [info script] 2>@1" r]
  }
  unset ::env(POWER_MODE)

  foreach mode {func shift} {
    lassign [relay_session $pipes($mode) $mode] status output
    foreach line $output {
      if {[regexp {^power (\S+)} $line -> value]} {
        set power($mode) $value
      }
    }
    check [expr {!$status && [info exists power($mode)]}] "$mode power analysed"
    if {$status || ![info exists power($mode)]} {
      puts [join [lrange $output end-8 end] "\n"]
    }
  }
  if {[info exists power(func)] && [info exists power(shift)]} {
    check [expr {$power(shift) > 0 && $power(shift) < $power(func)}] \
      "scan-shift power [milliwatts $power(shift)] mW is below full-load power [milliwatts $power(func)] mW\
       ([format %.0f [expr {100 * $power(shift) / $power(func)}]]%)"
  }
  finish
}

# typical corner, with the macros' views stripped of their internal power
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners tt
foreach lib $::env(LIBS_TT) {
  read_liberty -corner tt $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/$::env(POWER_MODE).sdc
read_sdc constraints/ports.sdc
estimate_parasitics -placement
source flow/activity.tcl

# design_power gives internal, switching, leakage and total power for the
# design, then the same for the sequential, combinational, clock, macro and
# pad groups
proc scene_power {} {
  set power [sta::design_power [sta::cmd_scene]]
  return [list [lindex $power 3] [lindex $power 19]]
}

if {$::env(POWER_MODE) eq "func"} {
  set specified 0.0
  set unknown {}
  set macros [get_cells -filter "is_memory == 1"]
  foreach macro $macros {
    set master [get_property $macro ref_name]
    if {[dict exists $::env(MACRO_POWER_MW) $master]} {
      set specified [expr {$specified + [dict get $::env(MACRO_POWER_MW) $master] * 1e-3}]
    } else {
      lappend unknown $master
    }
  }
  check [expr {[llength $macros] && ![llength $unknown]}] \
    "specified power known for every macro ([llength $macros] macros, [milliwatts $specified] mW[expr {[llength $unknown] ? ", not for $unknown" : ""}])"

  check 1 "workload activity [read_activity $::env(WORKLOAD_ACTIVITY)]"
  lassign [scene_power] total macro_power
  set load [expr {$total - $macro_power + $specified}]
  puts "note  full load: clk 941 ps and tck 20 ns at TT, the bench's workload run replayed on the synthesized netlist"
  puts "note  full load: logic [milliwatts [expr {$total - $macro_power}]] mW, macros at their specified\
        [milliwatts $specified] mW, total [milliwatts $load] mW"
  puts "power $load"
  finish
}

check 1 "shift activity [read_activity $::env(SHIFT_ACTIVITY)]"
lassign [scene_power] shift macro_power
puts "note  scan shift: clk 10 ns at TT, test_mode and scan_en high, random data shifted through every chain"
puts "note  scan shift: macros idle, [milliwatts $macro_power] mW of leakage from their views, total [milliwatts $shift] mW"
puts "power $shift"
finish
