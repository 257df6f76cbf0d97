source $::env(FLOW_DIR)/common.tcl
load_stage $::env(BUILD_DIR)/5_2_route.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the violations that every mode's search listed, worst figure a pin
set hold {}
set drive {}
set setup {}
foreach mode $::env(MODES) {
  set list [open $::env(BUILD_DIR)/reports/eco_$mode.tsv]
  foreach line [split [string trim [read $list]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] kind pin slack
    switch $kind {
      hold {
        if {![dict exists $hold $pin] || $slack < [dict get $hold $pin]} {
          dict set hold $pin $slack
        }
      }
      slew - capacitance {
        dict set drive $pin $kind
      }
      setup {
        dict set setup $pin $slack
      }
      default {
        error "eco_$mode.tsv: unknown line '$line'"
      }
    }
  }
  close $list
}
if {[dict size $setup]} {
  puts "eco: [dict size $setup] setup endpoints fail on the routed database; the ECO does not repair setup"
}
if {![dict size $hold] && ![dict size $drive]} {
  puts "eco: no hold, slew or capacitance violation in modes $::env(MODES); the routed database is kept"
  save_stage 5_3_eco
  exit
}

# slew and capacitance: the driver of a slew net first moves to the faster
# threshold voltage of the same cell, which keeps its footprint and wiring, and
# is timed again on the extracted parasitics; a net still over the limit less
# the margin, and every capacitance net, gets a stronger size below
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
}
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

proc driver_of {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco: net [get_full_name $net] has no single driving pin"
  }
  [ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]
}

set nets {}
dict for {pin kind} $drive {
  set net [get_nets -of_objects [get_pins $pin]]
  dict set nets [get_full_name $net] $kind
}
set slew_limit [expr {$::env(MAX_SLEW) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set swapped 0
dict for {net_name kind} $nets {
  if {$kind ne "slew"} continue
  set inst [driver_of [get_nets $net_name]]
  set master [[$inst getMaster] getName]
  set faster [[ord::get_db] findMaster [regsub {_L$} $master {_SL}]]
  if {![string match *_L $master] || $faster eq "NULL"} continue
  $inst swapMaster $faster
  incr swapped
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts "eco: [$inst getName] $master to [$faster getName] for $net_name, slew [format %.1f $worst] ps"
  if {$worst <= $slew_limit} {
    dict unset nets $net_name
  }
}
if {![dict size $hold] && ![dict size $nets]} {
  puts "eco: $swapped drivers moved to a faster threshold voltage, no cell added or moved and no wire changed"
  save_stage 5_3_eco
  exit
}

# only new and resized cells may move, so every placed cell is locked first
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set changed {}
global_route -start_incremental

# hold: delay cells ahead of each endpoint, the smallest that cover the miss
# and the margin, in series where one is not enough; the delays are the kit's
# at the fast corner with a light load
set margin $::env(ECO_HOLD_MARGIN)
set index 0
dict for {pin slack} $hold {
  set need [expr {$margin - $slack}]
  set cells {}

  # the search includes the margin itself, where an endpoint needs nothing
  if {$need <= 0} {
    puts "eco: $pin at the hold margin ([format %.3f $slack] ps), no cell"
    continue
  }
  while {$need > 0} {
    lassign [lrange $::env(ECO_HOLD_DELAYS) end-1 end] cell delay
    foreach {candidate candidate_delay} $::env(ECO_HOLD_DELAYS) {
      if {$candidate_delay >= $need} {
        set cell $candidate
        set delay $candidate_delay
        break
      }
    }
    set name eco_hold_$index
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [get_pins $pin] \
      -buffer_name $name -net_name ${name}_net]
    if {$buffer eq "" || [set buffer [sta::sta_to_db_inst $buffer]] eq "NULL"} {
      error "eco: no delay cell inserted ahead of $pin"
    }
    lappend changed $buffer
    lappend cells $cell
    set need [expr {$need - $delay}]
    incr index
  }
  puts "eco: [join $cells {, }] ahead of $pin (hold [format %.1f $slack] ps)"
}

# slew and capacitance left: each net's driver goes to the drive strength of
# its own function that is at least twice as strong, or the strongest there
# is; a driver without a larger size gets a buffer on the net
dict for {net_name kind} $nets {
  set net [get_nets $net_name]
  set inst [driver_of $net]
  set master [[$inst getMaster] getName]
  set best ""
  if {[regexp {^(.+)x([0-9p]+)_(ASAP7_75t_\w+)$} $master -> base size suffix]} {
    set strength [string map {p .} $size]
    set best_strength 0
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if {![regexp "^[string map {. \\.} $base]x(\[0-9p\]+)_$suffix\$" [$other getName] -> other_size]} continue
        set other_strength [string map {p .} $other_size]
        if {$other_strength <= $strength} continue
        if {$best eq "" || ($best_strength < 2 * $strength && $other_strength > $best_strength)
            || ($other_strength >= 2 * $strength && $other_strength < $best_strength)} {
          set best $other
          set best_strength $other_strength
        }
      }
    }
  }
  if {$best eq ""} {
    set name eco_drive_$index
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(PORT_BUFFER)] 0] -net $net \
      -buffer_name $name -net_name ${name}_net]
    if {$buffer eq "" || [set buffer [sta::sta_to_db_inst $buffer]] eq "NULL"} {
      error "eco: no buffer inserted on $net_name"
    }
    lappend changed $buffer
    puts "eco: $::env(PORT_BUFFER) on $net_name after [$inst getName] ($kind)"
    incr index
  } else {
    $inst swapMaster $best
    $inst setPlacementStatus PLACED
    lappend changed $inst
    puts "eco: [$inst getName] $master to [$best getName] for $net_name ($kind)"
  }
}

# new and resized cells are legalised around the locked ones, and every net
# on them loses its wires, so that it is routed again. The nets of their
# neighbours are routed again too: a new cell beside an old one can take the
# old pin's only access point, and the router then stops with DRT-1231
detailed_placement
set reach [expr {int($::env(ECO_NEIGHBOUR_REACH) * $dbu)}]
set boxes {}
foreach inst [lsort -unique $changed] {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set rerouted [lsort -unique $changed]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend rerouted $inst
      break
    }
  }
}

proc unroute {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

set count [unroute [lsort -unique $rerouted]]
puts "eco: [llength [lsort -unique $changed]] cells added or resized, $count nets of them and their\
  [expr {[llength [lsort -unique $rerouted]] - [llength [lsort -unique $changed]]}] neighbours routed again"
global_route -end_incremental
global_connect

# a pin that still has no access point loses its instance's wires, and the
# router runs again, three times at most
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set log $::env(BUILD_DIR)/logs/5_3_eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(BUILD_DIR)/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1} error]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [open $log]]]
  if {$attempt == 3 || ![string match *DRT-1231* $error] || ![llength $pins]} {
    error "eco: detailed routing failed ($error)"
  }
  set insts {}
  foreach {line pin} $pins {
    set name [string map {\\ {}} [file dirname $pin]]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  puts "eco: routing again after DRT-1231 on [llength $insts] instances"
  unroute $insts
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
save_stage 5_3_eco
