# the timing views read the shared constraints without the board-side driving
# cell, because write_timing_model folds an input's driver into every arc from
# that input, and the chip times the real driver itself
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] ports.sdc]
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
