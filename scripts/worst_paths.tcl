source $::env(FLOW_DIR)/common.tcl
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
load_timing_corner $::env(PATHS_ODB) $::env(PATHS_SPEF) $mode $corner

# cells with an output on the data path, the launching register included;
# the path's pins run on into the clock tree, so they are cut at the
# startpoint
proc path_stages {path_end} {
  set pins [[$path_end path] pins]
  set names [lmap pin $pins {get_full_name $pin}]
  set start [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
  set end [lsearch -exact $names [get_full_name [get_property $path_end endpoint]]]
  if {$start < 0 || $end < 0} {
    error "path ends are not on the path's pins: [lindex $names 0]"
  }
  set cells {}
  foreach pin [lrange $pins [expr {min($start, $end)}] [expr {max($start, $end)}]] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [$pin is_driver]} {
      dict set cells [get_full_name $inst] 1
    }
  }
  return [dict size $cells]
}

set check [dict get {max setup min hold} $::env(PATHS_DELAY)]
set out [open $::env(PATHS_REPORT) w]
set ends [find_timing_paths -path_delay $::env(PATHS_DELAY) -sort_by_slack \
  -group_path_count 3 -endpoint_path_count 1]
foreach path_end [lrange $ends 0 2] {
  puts $out [join [list $mode $corner $check \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] \
    [format %.1f [expr {[$path_end slack] * 1e12}]] \
    [path_stages $path_end]] "\t"]
}
close $out
