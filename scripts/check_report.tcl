# report lines of the project's own checks in Tcl, as scripts/check_report.py
# writes them in Python: "ok", "FAIL" and "note" lines, then a count
set passes 0
set failures 0

proc check {condition message} {
  if {$condition} {
    incr ::passes
    puts "ok    $message"
  } else {
    incr ::failures
    puts "FAIL  $message"
  }
}

proc finish {} {
  puts "$::passes passed, $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}
