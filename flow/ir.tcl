source $::env(FLOW_DIR)/common.tcl

set odb $::env(BUILD_DIR)/$::env(STAGE_ODB).odb
source $::env(FLOW_DIR)/ir_setup.tcl

set report $::env(REPORT_DIR)/ir_$::env(STAGE_ODB).txt
sta::redirect_file_begin $report
puts "activity: $activity"
report_power
sta::redirect_file_end

# the same points as a fragment for the sign-off configuration's [power]
# table, which must list exactly these
set fragment {}
foreach net {VDD VSS} {
  set entries {}
  foreach point $points($net) {
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  lappend fragment "sources.$net = \[[join $entries {, }]\]"
}
set fh [open $::env(REPORT_DIR)/power_sources.toml w]
puts $fh [join $fragment "\n"]
close $fh

set fh [open $::env(SIGNOFF_CONFIG)]
set configured [regexp -all -inline -line {^sources\.\S+ = .*$} [read $fh]]
close $fh
if {$configured ne $fragment} {
  puts "ERROR: the feed points in $::env(SIGNOFF_CONFIG) differ from those of this grid; copy\
        $::env(REPORT_DIR)/power_sources.toml into its \[power\] table"
  exit 1
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $vsrc($net) -voltage_file $::env(REPORT_DIR)/ir_$net.csv
}
