# spare cell islands on a grid over each arm of the L. A grid point on a
# macro, its halo or a macro channel moves to the nearest free row, and a
# channel that ends on the core edge gets an island at that end, since its
# last cells can lie beyond the reach of the islands around its mouth
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(SPARE_PITCH)
set reach $::env(SPARE_REACH)
set channel_width $::env(SPARE_CHANNEL_WIDTH)

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# rows and macros
set rows {}
foreach row [$block getRows] {
  lappend rows [concat [box_um [$row getBBox]] [list $row]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [box_um [$inst getBBox]]
  }
}
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set halo $::env(MACRO_HALO)

# channels: the gap between two macros side by side, closed where it meets
# the core edge
set channels {}
set closed_ends {}
foreach a $macros {
  foreach b $macros {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    set bottom [expr {max($ay0, $by0)}]
    set top [expr {min($ay1, $by1)}]
    if {$gap <= 0 || $gap > $channel_width || $top <= $bottom} continue
    lappend channels [list $ax1 $bottom $bx0 $top]
    set x [expr {($ax1 + $bx0) / 2.0}]
    if {$top >= $core_top - $halo - 0.5} {
      lappend closed_ends [list $x [expr {$top - 1.0}]]
    }
    if {$bottom <= $core_bottom + $halo + 0.5} {
      lappend closed_ends [list $x [expr {$bottom + 1.0}]]
    }
  }
}
puts "spares: [llength $macros] macros, [llength $channels] channels, [llength $closed_ends] closed ends"

proc inside {x y box {grow 0.0}} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 - $grow && $x <= $x1 + $grow && $y >= $y0 - $grow && $y <= $y1 + $grow}
}

# free points: row sites on a 1 um lattice, off the channels
set free {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2.0}]
  for {set x [expr {$x0 + 2.5}]} {$x <= $x1 - 2.5} {set x [expr {$x + 1.0}]} {
    set blocked 0
    foreach channel $channels {
      if {[inside $x $y $channel $halo]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free [list $x $y]
    }
  }
}

proc nearest {x y points} {
  set best 1e9
  set found {}
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
      set found $point
    }
  }
  return $found
}

# grid over each arm: the lower arm spans the core, the upper one ends at the
# notch, found as the right end of the rows above the middle
set middle [expr {[um [[$block getDieArea] yMax]] / 2.0}]
set upper_right $core_left
foreach row $rows {
  if {[lindex $row 1] > $middle} {
    set upper_right [expr {max($upper_right, [lindex $row 2])}]
  }
}
set sites {}
foreach arm [list [list $core_left $core_bottom $core_right $middle] [list $core_left $middle $upper_right $core_top]] {
  lassign $arm x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set lines [expr {max(1, round(($y1 - $y0) / $pitch))}]
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $lines}]
      set moved 0
      foreach macro $macros {
        if {[inside $x $y $macro $halo]} {
          set moved 1
        }
      }
      foreach channel $channels {
        if {[inside $x $y $channel $halo]} {
          set moved 1
        }
      }
      # a moved point next to another island adds nothing
      if {$moved} {
        lassign [nearest $x $y $free] x y
        set other [nearest $x $y $sites]
        if {[llength $other] && abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $pitch / 2.0} continue
      }
      lappend sites [list $x $y]
    }
  }
}
foreach end $closed_ends {
  lappend sites $end
}

# every row point within reach of an island, with room for legalization
set slack 4.0
set worst 0.0
set worst_at {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2.0}]
  for {set x $x0} {$x <= $x1} {set x [expr {$x + 1.0}]} {
    lassign [nearest $x $y $sites] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_at [list $x $y]
    }
  }
}
puts [format "spares: %d islands, farthest row point %.1f um away at (%.1f, %.1f)" \
  [llength $sites] $worst {*}$worst_at]
if {$worst > $reach - $slack} {
  error "a row point lies $worst um from the nearest island, more than [expr {$reach - $slack}] um"
}

# each island's cells, rows filled left to right over a few abutting rows,
# named as the spare checks expect
set names_file [open $::env(FLOW_DIR)/spare_names.txt]
set names [read $names_file]
close $names_file
set kinds {}
foreach item $::env(SPARE_CELLS) {
  lassign [split $item :] kind master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  lappend kinds $kind $master
}
lassign [split $::env(SPARE_TIE) :] tie_master_name tie_pin
set tie_master [$db findMaster $tie_master_name]
set clock [$block findNet clk]
set scan_en [$block findNet scan_en]

# supplies now, since global connection skips cells that may not be touched
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set site_width [um [[[lindex $rows 0 4] getSite] getWidth]]
set island_width [um [$tie_master getWidth]]
dict for {kind master} $kinds {
  set island_width [expr {$island_width + [um [$master getWidth]]}]
}
set target_width [expr {$island_width / 2.0 + 0.3}]

proc row_at {x y} {
  set best 1e9
  set found {}
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < 1.5} continue
    set distance [expr {abs(($y0 + $y1) / 2.0 - $y) + max(0.0, $x0 - $x, $x - $x1)}]
    if {$distance < $best} {
      set best $distance
      set found $row
    }
  }
  return $found
}

proc row_next {row x up} {
  lassign $row - y0 - y1
  foreach other $::rows {
    lassign $other ox0 oy0 ox1 oy1
    if {$x < $ox0 || $x > $ox1 || $ox1 - $ox0 < 1.5} continue
    if {($up && abs($oy0 - $y1) < 0.01) || (!$up && abs($oy1 - $y0) < 0.01)} {
      return $other
    }
  }
  return {}
}

proc row_start {row x width} {
  lassign $row x0 y0 x1
  set start [expr {max($x0, min($x - $width / 2.0, $x1 - $width))}]
  expr {$x0 + round(($start - $x0) / $::site_width) * $::site_width}
}

set island 0
set count 0
foreach site $sites {
  lassign $site x y
  set tag [format [dict get $names island] $island]

  set tie [odb::dbInst_create $block $tie_master [format [dict get $names cell] $tag [dict get $names tie_kind]]]
  set tie_net [odb::dbNet_create $block [format [dict get $names tie_net] $tag]]
  [$tie findITerm $tie_pin] connect $tie_net
  set placed [list $tie]
  dict for {kind master} $kinds {
    set inst [odb::dbInst_create $block $master [format [dict get $names cell] $tag $kind]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock}
        SE {$iterm connect $scan_en}
        SI {}
        default {$iterm connect $tie_net}
      }
    }
    lappend placed $inst
  }
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        $iterm connect [dict get $supplies [$iterm getSigType]]
      }
    }
  }
  $tie_net setDoNotTouch 1

  # upwards from the nearest row, downwards once no row lies above
  set row [row_at $x $y]
  set x [expr {min(max($x, [lindex $row 0] + 0.8), [lindex $row 2] - 0.8)}]
  set bottom $row
  set up 1
  set left [row_start $row $x $target_width]
  set end [expr {min([lindex $row 2], $left + $target_width)}]
  foreach inst $placed {
    set width [um [[$inst getMaster] getWidth]]
    if {$left + $width > $end + 1e-6} {
      set next [row_next $row $x $up]
      if {$next eq ""} {
        set up 0
        set next [row_next $bottom $x 0]
      }
      if {$next eq ""} {
        error "no row for island $tag at ($x, $y)"
      }
      if {!$up} {
        set bottom $next
      }
      set row $next
      set left [row_start $row $x $target_width]
      set end [expr {min([lindex $row 2], $left + max($target_width, $width))}]
    }
    $inst setOrient [[lindex $row 4] getOrient]
    $inst setLocation [expr {round($left * $dbu)}] [expr {round([lindex $row 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    set left [expr {$left + $width}]

    # the tree builder stops on a flop that may not be touched
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  incr island
}
puts "spares: $count cells in $island islands"
