# stops on a missing file, or on one that names too few of the pins, so that
# nothing falls back silently; pins that it does not name take the activity
# propagated from their inputs
proc read_activity {saif} {
  if {![file readable $saif]} {
    puts "ERROR: no switching activity $saif"
    exit 1
  }
  read_saif -scope $::env(ACTIVITY_SCOPE) $saif

  sta::redirect_string_begin
  report_activity_annotation
  set report [sta::redirect_string_end]
  set annotated 0
  set unannotated 0
  regexp -line {^saif\s+(\d+)} $report -> annotated
  regexp -line {^unannotated\s+(\d+)} $report -> unannotated
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$share < $::env(ACTIVITY_MIN_ANNOTATED)} {
    puts [format "ERROR: %s names %.1f%% of the pins (%d of %d), less than %s%%" \
      $saif $share $annotated [expr {$annotated + $unannotated}] $::env(ACTIVITY_MIN_ANNOTATED)]
    exit 1
  }
  return [format "%s, %.1f%% of %d pins annotated" $saif $share [expr {$annotated + $unannotated}]]
}
