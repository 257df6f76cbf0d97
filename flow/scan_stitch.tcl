# scan chains in placement order, after global placement.
# The free clk branch's scan cells are ordered along one closed loop: stripes
# across the upper arm of the L from the top down, then stripes across the
# lower arm, each stripe run in the opposite direction to the last, and back up
# a band along the left edge. Each gated branch is snaked on its own across its
# longer side and spliced into the loop where that costs the least wire, so
# that a chain changes branch, and needs a lockup latch, only twice for each
# gate. The loop is opened next to the TAP, the TCK branch's flops follow, and
# the falling-edge TDO flop ends the last chain. Cutting the loop into equal
# pieces keeps every hop short, and no chain crosses the notch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set stripes $::env(SCAN_STRIPES)
set group_pitch $::env(SCAN_GROUP_PITCH)
set long_hop $::env(SCAN_LONG_HOP)
set band $::env(SCAN_EDGE_BAND)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set notch_y [expr {[$die yMax] / double($dbu) / 2.0}]

# scan cells with their centre and clock branch; before the tree is built the
# branch is the net on the clock pin
set cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set branch [[[$inst findITerm CLK] getNet] getName]
  dict set cells [$inst getName] [list $x $y $branch $inst]
}
# the falling-edge TDO flop is the only SDFL
set falling {}
dict for {name cell} $cells {
  if {[string match SDFL* [[[lindex $cell 3] getMaster] getName]]} {
    lappend falling $name
  }
}
if {[llength $falling] != 1} {
  error "expected one falling-edge scan cell, found [llength $falling]"
}
set tdo_name [lindex $falling 0]
set tck_branch [lindex [dict get $cells $tdo_name] 2]

# the loop over the free branch's cells
# the macros along the top edge leave no flops between their columns, so that
# part of the upper arm is taken apart from the stripes
set row_left 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] / double($dbu) > $notch_y} {
    set row_left [expr {min($row_left, [[$inst getBBox] xMin] / double($dbu) - $band)}]
  }
}

set upper {}
set row {}
set lower {}
set edge {}
set tck_cells {}
set groups {}
dict for {name cell} $cells {
  lassign $cell x y branch
  if {$branch eq $tck_branch} {
    lappend tck_cells [list $name $x $y]
  } elseif {$branch ne "clk"} {
    dict lappend groups $branch [list $name $x $y]
  } elseif {$x < $core_left + $band} {
    lappend edge [list $name $x $y]
  } elseif {$y >= $notch_y && $x >= $row_left} {
    lappend row [list $name $x $y]
  } elseif {$y >= $notch_y} {
    set stripe [expr {min($stripes - 1, int(($core_top - $y) / (($core_top - $notch_y) / $stripes)))}]
    lappend upper [list $name $x $y $stripe]
  } else {
    set stripe [expr {min($stripes - 1, int(($notch_y - $y) / (($notch_y - $core_bottom) / $stripes)))}]
    lappend lower [list $name $x $y $stripe]
  }
}

set loop {}
foreach arm [list $upper $lower] {
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lsearch -all -inline -index 3 -integer $arm $stripe]
    set direction [expr {$stripe % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach member [lsort -real -index 1 $direction $members] {
      lappend loop $member
    }
  }
}
foreach member [lsort -real -index 2 -increasing $edge] {
  lappend loop $member
}

proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# a snake over lanes of one coordinate (across) run along the other, lanes
# taken in order or reversed, the first lane in the given direction
proc snake {members across along count low span first reverse} {
  set order {}
  for {set lane 0} {$lane < $count} {incr lane} {
    set index [expr {$reverse ? $count - 1 - $lane : $lane}]
    set picked {}
    foreach member $members {
      if {min($count - 1, int(([lindex $member $across] - $low) / ($span / $count + 1e-9))) == $index} {
        lappend picked $member
      }
    }
    set direction [expr {($lane % 2 == 0) == ($first eq "up") ? "-increasing" : "-decreasing"}]
    foreach member [lsort -real -index $along $direction $picked] {
      lappend order $member
    }
  }
  return $order
}

# where a snake adds the least wire to the loop, a long new hop counting extra:
# {position cost}
proc splice_cost {loop order long} {
  set best 1e9
  set at 0
  set size [llength $loop]
  set first [lindex $order 0]
  set last [lindex $order end]
  for {set i 0} {$i < $size} {incr i} {
    set here [lindex $loop $i]
    set next [lindex $loop [expr {($i + 1) % $size}]]
    set in [distance $here $first]
    set out [distance $last $next]
    set cost [expr {$in + $out - [distance $here $next] + 10 * (max(0, $in - $long) + max(0, $out - $long))}]
    if {$cost < $best} {
      set best $cost
      set at $i
    }
  }
  list $at $best
}

proc span {members index} {
  set values [lsort -real [lmap member $members {lindex $member $index}]]
  list [lindex $values 0] [expr {[lindex $values end] - [lindex $values 0]}]
}

proc even_count {span pitch} {
  expr {max(2, 2 * round($span / $pitch / 2.0))}
}

# the macro row and each gated branch are snaked apart, in lanes either way
# and of either parity, each lane order and starting end, and the snake that
# adds the least wire, long hops inside it or at its ends counting extra, is
# spliced into the loop. An odd number of lanes ends on
# the far side, which lets a snake fill the gap that it leaves in the stripes
proc splice_best {loop members pitch long} {
  set best ""
  foreach across {1 2} {
    set along [expr {3 - $across}]
    lassign [span $members $across] low width
    set even [even_count $width $pitch]
    foreach count [list $even [expr {$even + 1}]] {
      foreach reverse {0 1} {
        foreach first {up down} {
          set order [snake $members $across $along $count $low $width $first $reverse]
          lassign [splice_cost $loop $order $long] at cost
          foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
            set cost [expr {$cost + 10 * max(0, [distance $a $b] - $long)}]
          }
          if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $at $cost $order $count]
          }
        }
      }
    }
  }
  lassign $best at cost order count
  list [concat [lrange $loop 0 $at] $order [lrange $loop [expr {$at + 1}] end]] [lindex $loop $at 0] $count
}

if {[llength $row]} {
  lassign [splice_best $loop $row $group_pitch $long_hop] loop after count
  puts [format "macro row: %d scan cells in %d lanes, spliced in after %s" [llength $row] $count $after]
}
dict for {branch members} $groups {
  lassign [splice_best $loop $members $group_pitch $long_hop] loop after count
  puts [format "%s: %d scan cells in %d lanes, spliced in after %s" $branch [llength $members] $count $after]
}

# open the loop at the cell nearest the TDO flop
lassign [dict get $cells $tdo_name] tdo_x tdo_y
set cut 0
set best 1e9
for {set i 0} {$i < [llength $loop]} {incr i} {
  lassign [lindex $loop $i] name x y
  set distance [expr {abs($x - $tdo_x) + abs($y - $tdo_y)}]
  if {$distance < $best} {
    set best $distance
    set cut $i
  }
}
set order [concat [lrange $loop [expr {$cut + 1}] end] [lrange $loop 0 $cut]]

# the TCK branch by nearest neighbour from there, the TDO flop last
lassign [lindex $order end] name x y
set remaining [lsearch -all -inline -not -index 0 $tck_cells $tdo_name]
while {[llength $remaining]} {
  set next 0
  set best 1e9
  for {set i 0} {$i < [llength $remaining]} {incr i} {
    lassign [lindex $remaining $i] candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
      set next $i
    }
  }
  lassign [lindex $remaining $next] name x y
  lappend order [lindex $remaining $next]
  set remaining [lreplace $remaining $next $next]
}
lappend order [list $tdo_name $tdo_x $tdo_y]

# equal pieces; the last chain, which ends on the half stage, gets a short share
set rising [expr {[llength $order] - 1}]
set share [expr {$rising / $chains}]
set extra [expr {$rising % $chains}]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {$share + ($chain < $extra ? 1 : 0)}]
}
lset sizes end [expr {[lindex $sizes end] + 1}]

# a synchronizer's first stage may feed only its second stage and the next
# scan input, so it never ends a chain or launches into a lockup latch; such a
# cell trades places with the cell before it
set ends {}
set end -1
foreach size $sizes {
  incr end $size
  lappend ends $end
}
for {set i 1} {$i < [llength $order]} {incr i} {
  set name [lindex $order $i 0]
  if {![string match *.first_stage* $name]} continue
  set branch [lindex [dict get $cells $name] 2]
  set last [expr {$i in $ends}]
  if {!$last && [lindex [dict get $cells [lindex $order [expr {$i + 1}] 0]] 2] eq $branch} continue
  set before [lindex $order [expr {$i - 1}]]
  if {[lindex [dict get $cells [lindex $before 0]] 2] ne $branch || [string match *.first_stage* [lindex $before 0]]} {
    error "no place on a chain for $name"
  }
  lset order [expr {$i - 1}] [lindex $order $i]
  lset order $i $before
  puts "moved $name ahead of [lindex $before 0]"
}

proc json_text {text} {
  string map {\\ \\\\ \" \\\"} $text
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# stitch, with a lockup latch wherever the clock branch changes
set report {}
set lockups 0
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order $first [expr {$first + [lindex $sizes $chain] - 1}]]
  incr first [lindex $sizes $chain]
  set source [port_net $block "scan_in\[$chain\]"]
  set previous ""
  set longest 0.0
  set chain_lockups 0
  set entries {}
  foreach member $members {
    lassign $member name x y
    lassign [dict get $cells $name] x y branch inst
    if {$previous ne ""} {
      lassign [dict get $cells $previous] px py previous_branch previous_inst
      set longest [expr {max($longest, abs($x - $px) + abs($y - $py))}]
      if {$previous_branch ne $branch} {
        incr chain_lockups
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
        $latch setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [$block findNet $previous_branch]
        [$latch findITerm D] connect $source
        set source [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
        [$latch findITerm Q] connect $source
        lappend entries [format {{"name": "%s", "master": "%s", "kind": "lockup", "x": %.3f, "y": %.3f}} \
          [json_text [$latch getName]] [$lockup_master getName] $px $py]
      }
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm QN] connect $source
    }
    set kind [expr {[string match SDFL* [[$inst getMaster] getName]] ? "falling" : "flop"}]
    lappend entries [format {{"name": "%s", "master": "%s", "kind": "%s", "x": %.3f, "y": %.3f}} \
      [json_text $name] [[$inst getMaster] getName] $kind $x $y]
    set previous $name
  }
  incr lockups $chain_lockups

  # the port's tie cell from synthesis, and any buffer after it, give way to
  # the last stage
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set master_name [[$driver getMaster] getName]
    if {![string match TIE* $master_name] && ![string match BUF* $master_name]} {
      error "scan_out\[$chain\] is driven by $master_name [$driver getName]"
    }
    set input [expr {[string match BUF* $master_name] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $input
  }
  $bterm connect $source

  set stages [expr {[lindex $sizes $chain] - ($chain == $chains - 1 ? 0.5 : 0)}]
  puts [format "scan chain %2d: %6.1f stages, %2d lockup latches, longest hop %5.1f um" \
    $chain $stages $chain_lockups $longest]
  lappend report [format {{"index": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "stages": %s, "cells": [%s]}} \
    $chain $chain $chain $stages [join $entries ", "]]
}
puts "scan cells [dict size $cells], lockup latches $lockups"

file mkdir $::env(BUILD_DIR)/reports
set file [open $::env(BUILD_DIR)/reports/scan_chains.json w]
puts $file "{\"chains\": \[[join $report ",\n"]\]}"
close $file
