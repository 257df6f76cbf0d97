# tap points on the free tree. The tree builder gives the clock gates, the test
# clock mux and the macros a short tree of their own, which arrives well before
# the registers. Each of them is moved to the net of the register tree whose
# arrival, plus the delay below the moved pin, best meets the registers' mean
# arrival, and each macro gets a buffer of its own for its two clock pins
source $::env(FLOW_DIR)/clock_branch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc is_tree_buffer {inst} {
  regexp {^(clkbuf|delaybuf)} [$inst getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers and latches below each clock net, from their clock branches; read
# again whenever the tree changes
proc find_sinks {} {
  set ::sinks {}
  foreach row [clock_branches] {
    lassign $row pin head nets
    foreach net $nets {
      dict lappend ::sinks $net $pin
    }
  }
}

proc sinks_below {net} {
  if {[dict exists $::sinks [$net getName]]} {
    return [dict get $::sinks [$net getName]]
  }
  return {}
}

proc on_clk {net} {
  expr {[lindex [clock_branch $net] 0] eq "port clk"}
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

# clock gates and the mux on the root or on the builder's branches; its dummy
# loads drive nothing and stay
proc is_moved {iterm} {
  set inst [$iterm getInst]
  set output [$inst getFirstOutput]
  expr {[$iterm isInputSignal] && ![is_tree_buffer $inst] && ![is_register $inst] \
    && $output ne "NULL" && [$output getNet] ne "NULL"}
}

set root [$block findNet clk]
set moved {}
foreach iterm [$root getITerms] {
  if {[is_moved $iterm]} {
    lappend moved $iterm
  }
}
foreach inst [$block getInsts] {
  if {[is_tree_buffer $inst]} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![on_clk $net]} continue
    foreach iterm [$net getITerms] {
      if {[is_moved $iterm]} {
        lappend moved $iterm
      }
    }
  }
}
puts "pins moved to tap points: [llength $moved] and [dict size $set_aside] macros"


proc tap_nets {} {
  find_sinks
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_tree_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {[string match clkbuf_macro_* [$inst getName]]} continue
    if {$net eq "NULL" || ![on_clk $net] || ![llength [sinks_below $net]]} continue
    lappend taps [list $net [arrival "[$inst getName]/Y"] {*}[centre $inst]]
  }
  return $taps
}

find_sinks
set target [mean_arrival [sinks_below $root]]
puts [format "register tree of clk: mean arrival at the registers %.1f ps" $target]

# the delay below each moved pin: a clock gate's or the mux's own branch, and for
# a macro its new buffer
set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set items {}
foreach iterm $moved {
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set output [$inst getFirstOutput]
  set below [sinks_below [$output getNet]]
  if {![llength $below]} {
    error "no registers below $pin"
  }
  if {[string match *tck_mux* $pin]} {
    # the TCK side of the mux gives the branch's delay; clk does not pass in
    # the flow's mode
    set other ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" \
          && [lindex [clock_branch [$term getNet]] 0] eq "port tap_tck"} {
        set other $term
      }
    }
    if {$other eq ""} {
      error "no tap_tck input on [$inst getName]"
    }
    set delay [expr {[mean_arrival $below] - [arrival "[$inst getName]/[[$other getMTerm] getName]"]}]
  } else {
    set delay [expr {[mean_arrival $below] - [arrival $pin]}]
  }
  lappend items [list [list $iterm] $delay {*}[centre $inst] $pin $below 0]
}
dict for {inst pins} $set_aside {
  set box [$inst getBBox]
  set pin_box [[lindex $pins 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {round($::env(CTS_MACRO_BUFFER_OFFSET) * $dbu)}]
  if {[$pin_box xMin] < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $offset}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set below [lmap iterm $pins {string cat "[$inst getName]/" [[$iterm getMTerm] getName]}]
  lappend items [list [list [$buffer findITerm A]] $::env(CTS_MACRO_DELAY) $x $y "$name/A" $below 0]
}

# the tap whose arrival, plus the wire to the pin and the delay below it, is
# nearest the target, the nearer tap where two are alike. After each pass the
# delay from the tap down to the registers is measured as it stands, wire
# included, and the next pass chooses again from that. At the mux, whose clk
# side is not timed in the flow's mode, the TCK side's delay stands in
set passes $::env(CTS_TAP_PASSES)
for {set pass 1} {$pass <= $passes} {incr pass} {
  set taps [tap_nets]
  set chosen {}
  foreach item $items {
    lassign $item iterms delay x y pin below wire
    set best ""
    set cost 1e9
    foreach tap $taps {
      lassign $tap net time tx ty
      set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
      if {$distance > $::env(CTS_TAP_REACH)} continue
      set expected [expr {$time + $::env(CTS_TAP_WIRE) * ($distance - $wire) + $delay}]
      set here [expr {abs($expected - $target) + $::env(CTS_TAP_PENALTY) * $distance}]
      if {$here < $cost} {
        set cost $here
        set best [list $net $time $distance]
      }
    }
    if {$best eq ""} {
      error "no tap within reach of $pin"
    }
    lassign $best net time distance
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend chosen [list $iterms $delay $x $y $pin $below $wire $net $distance]
    puts [format "pass %d: %s, %.1f ps below, on %s at %.1f ps, %.1f um away" $pass $pin $delay [$net getName] $time $distance]
  }

  estimate_parasitics -placement
  set items {}
  foreach item $chosen {
    lassign $item iterms delay x y pin below wire net distance
    if {![string match *tck_mux* $pin]} {
      set driver [[$net getFirstOutput] getInst]
      set delay [expr {[mean_arrival $below] - [arrival "[$driver getName]/Y"]}]
      set wire $distance
    }
    lappend items [list $iterms $delay $x $y $pin $below $wire]
  }
}

# the builder's own branch for these pins now drives nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

estimate_parasitics -placement
foreach item $items {
  lassign $item iterms delay x y pin below wire
  if {[string match *tck_mux* $pin]} {
    set net [[lindex $iterms 0] getNet]
    set driver [[$net getFirstOutput] getInst]
    set below_time [expr {[arrival "[$driver getName]/Y"] + $delay}]
    puts [format "%s: registers below at %.1f ps in test mode (tap plus the TCK branch), target %.1f ps" \
      $pin $below_time $target]
  } else {
    puts [format "%s: registers below at %.1f ps, target %.1f ps" $pin [mean_arrival $below] $target]
  }
}
