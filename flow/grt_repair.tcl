# repair on global-route parasitics inside an incremental route: slew and
# capacitance with a margin, since detailed routing lengthens nets, then setup
# and hold with the kit's delay cells freed for hold alone
proc repair_global_route {report hold_buffer_percent} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence $::env(REPAIR_SEQUENCE)
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent $hold_buffer_percent
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(BUILD_DIR)/reports/$report.rpt
}
