source $::env(FLOW_DIR)/common.tcl

set odb $::env(IR_SPLIT_ODB)
source $::env(FLOW_DIR)/ir_setup.tcl

# resistance of every layer as the flow set it, from the platform and the
# M8 and M9 settings
set scene [sta::cmd_scene]
set tech [ord::get_db_tech]
set groups {
  M9 {M9}
  V8 {V8}
  M8 {M8}
  V7 {V7}
  M7 {M7}
  "M5 and M6 with V5 and V6" {M5 M6 V5 V6}
  "rails (M1 to M4, V1 to V4)" {M1 M2 M3 M4 V1 V2 V3 V4}
}
foreach {group layers} $groups {
  foreach name $layers {
    set layer [$tech findLayer $name]
    set resistance($name) [est::layer_resistance $layer $scene]
    set capacitance($name) [est::layer_capacitance $layer $scene]
    if {$resistance($name) <= 0} {
      puts "ERROR: $name has no resistance"
      exit 1
    }
  }
}

proc scale_layers {layers factor} {
  foreach name $layers {
    est::set_layer_rc_cmd [$::tech findLayer $name] $::scene \
      [expr {$::resistance($name) * $factor}] $::capacitance($name)
  }
}

# voltage at every supply pin as {instance terminal x y} -> volts
proc pin_voltages {net} {
  set csv $::env(BUILD_DIR)/ir_split_[file rootname [file tail $::odb]]_$net.csv
  analyze_power_grid -net $net -vsrc $::vsrc($net) -voltage_file $csv
  set fh [open $csv]
  gets $fh
  set voltages {}
  while {[gets $fh line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    dict set voltages [list $inst $term $x $y] $voltage
  }
  close $fh
  file delete $csv
  return $voltages
}

proc drop {net voltage} {
  expr {$net eq "VDD" ? $::supply - $voltage : $voltage}
}

# each group's resistance raised by 10% in turn, and ten times the change of
# the worst pin's drop taken as the group's share. With the currents fixed,
# scaling every resistance scales the drop alike, so the shares add up to the
# drop, less the curvature over a 10% step
set increase 0.10
set lines [list "database: $odb" "activity: $activity" \
  "each group's resistance raised by [expr {round($increase * 100)}]% in turn"]
foreach net {VDD VSS} {
  set base [pin_voltages $net]
  set worst {}
  set worst_drop -1.0
  dict for {pin voltage} $base {
    if {[drop $net $voltage] > $worst_drop} {
      set worst $pin
      set worst_drop [drop $net $voltage]
    }
  }
  lassign $worst inst term x y
  lappend lines "" [format "%s: worst instance %s (%s at %s, %s), drop %.2f mV, %.2f%% of %s V" \
    $net $inst $term $x $y [expr {$worst_drop * 1e3}] [expr {100 * $worst_drop / $supply}] $supply]
  lappend lines [format "%-28s %9s %9s" group mV "% supply"]

  set total 0.0
  foreach {group layers} $groups {
    scale_layers $layers [expr {1 + $increase}]
    set raised [drop $net [dict get [pin_voltages $net] $worst]]
    scale_layers $layers 1.0
    set share [expr {($raised - $worst_drop) / $increase}]
    set total [expr {$total + $share}]
    lappend lines [format "%-28s %9.2f %9.3f" $group [expr {$share * 1e3}] [expr {100 * $share / $supply}]]
  }
  lappend lines [format "%-28s %9.2f %9.3f" "sum of the groups" [expr {$total * 1e3}] [expr {100 * $total / $supply}]]
  lappend lines [format "%-28s %9.2f %9.3f" "drop" [expr {$worst_drop * 1e3}] [expr {100 * $worst_drop / $supply}]]
}

set fh [open $::env(REPORT_DIR)/ir_split_[file rootname [file tail $odb]].txt w]
puts $fh [join $lines "\n"]
close $fh
puts [join $lines "\n"]
