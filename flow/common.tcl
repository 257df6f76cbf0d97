# kit views, both timing corners, and the saved database of the previous stage
proc load_views {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  load_libraries
}

proc load_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners ss ff
  foreach lib $::env(LIBS_SS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(LIBS_FF) {
    read_liberty -corner ff $lib
  }
}

proc load_stage {odb} {
  load_libraries
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc read_mode_sdc {mode} {
  set ::env(SDC_MODE) $mode
  foreach sdc $::env(SDC_FILES_[string toupper $mode]) {
    read_sdc $sdc
  }
}

# one corner a session, as sign-off times them, so that the port budgets
# follow the mean clock arrival of that corner alone
proc load_timing_corner {odb spef mode corner} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
  read_db $odb
  read_spef $spef
  set ::clock_tree_built 1
  read_mode_sdc $mode
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}

# bump array over the L as {net x y} in microns, VDD and VSS alternating in
# both directions, with a VDD bump at BUMP_ORIGIN from the die's lower-left
# corner. A bump feeds the block where its centre lies over the L
proc bump_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set notch_x [expr {$width * 2.0 / 3.0}]
  set notch_y [expr {$height / 2.0}]
  set pitch $::env(BUMP_PITCH)
  lassign $::env(BUMP_ORIGIN) origin_x origin_y
  set first_column [expr {-int(floor($origin_x / $pitch))}]
  set first_row [expr {-int(floor($origin_y / $pitch))}]
  set sites {}
  for {set column $first_column} {1} {incr column} {
    set x [expr {$origin_x + $column * $pitch}]
    if {$x >= $width} break
    for {set row $first_row} {1} {incr row} {
      set y [expr {$origin_y + $row * $pitch}]
      if {$y >= $height} break
      if {$x <= 0 || $y <= 0} continue
      if {$x >= $notch_x && $y >= $notch_y} continue
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $net $x $y]
    }
  }
  return $sites
}
