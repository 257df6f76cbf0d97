if {![file readable $odb]} {
  puts "ERROR: no database $odb"
  exit 1
}

# power is read at the typical corner, with the macros' derived views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners tt
foreach lib $::env(LIBS_TT) {
  read_liberty -corner tt $lib
}
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform gives M8 and M9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
read_mode_sdc func
estimate_parasitics -placement

# workload activity, simulated on the synthesized netlist
source $::env(FLOW_DIR)/activity.tcl
set activity [read_activity $::env(WORKLOAD_ACTIVITY)]

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(MACRO_POWER_MW) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(MACRO_POWER_MW) $master] * 1e-3}]
  }
}

# feed points: every M9 strap of the bump's net whose centre line lies under
# the pad, at points 2 um apart along the strap
set dbu [$block getDbUnitsPerMicron]
set half [expr {$::env(BUMP_SIZE) / 2.0}]
set step 2.0
foreach net {VDD VSS} {
  set points($net) {}
}
foreach site [bump_sites] {
  lassign $site net x y
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($strap_x - $x) > $half} continue
      set low [expr {max([$box yMin] / double($dbu), $y - $half)}]
      set high [expr {min([$box yMax] / double($dbu), $y + $half)}]
      for {set point_y [expr {$low + $step / 2}]} {$point_y < $high} {set point_y [expr {$point_y + $step}]} {
        lappend points($net) [list $strap_x $point_y]
      }
    }
  }
}

# one source file a rail, a 2 um square at each feed point as sign-off has it
set supply $::env(SUPPLY_VOLTAGE)
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc($net) $::env(BUILD_DIR)/feed_[file rootname [file tail $odb]]_$net.loc
  set fh [open $vsrc($net) w]
  foreach point $points($net) {
    puts $fh [format {%.3f, %.3f, %.1f, %s} {*}$point $step $voltage]
  }
  close $fh
  set_pdnsim_net_voltage -net $net -voltage $voltage
}
