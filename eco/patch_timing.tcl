source $::env(FLOW_DIR)/common.tcl
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
load_timing_corner $::env(PATHS_ODB) $::env(PATHS_SPEF) $mode $corner

# the worst path through each patched net, and the worst slew on it; a tie
# net carries no path
set delay [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $delay]
set out [open $::env(PATHS_REPORT) w]
set nets [split [string trim [read [open $::env(PATCHED_NETS)]]] "\n"]
foreach name $nets {
  set net [get_nets $name]
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_[dict get {max max min min} $delay]])}]
  }
  set ends [find_timing_paths -path_delay $delay -through $net -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $out [join [list $mode $corner $check $name - - - [format %.1f $slew]] "\t"]
    continue
  }
  set path_end [lindex $ends 0]
  puts $out [join [list $mode $corner $check $name \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] \
    [format %.1f [expr {[$path_end slack] * 1e12}]] [format %.1f $slew]] "\t"]
}
close $out
