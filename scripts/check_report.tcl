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

# reads a child OpenROAD session to its end: its ok and FAIL lines count
# here, its notes pass through, and an error line fails under LABEL. Returns
# the session's exit status (0 for a clean exit) and its output lines
proc relay_session {pipe label} {
  set output [split [read $pipe] "\n"]
  set status [catch {close $pipe}]
  foreach line $output {
    switch -regexp -matchvar match -- $line {
      {^ok    (.*)} { check 1 [lindex $match 1] }
      {^FAIL  (.*)} { check 0 [lindex $match 1] }
      {^note  } { puts $line }
      {^(\[ERROR|ERROR:|Error:)} { check 0 "$label: $line" }
    }
  }
  return [list $status $output]
}
