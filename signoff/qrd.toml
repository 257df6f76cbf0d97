include = "signoff/qrd.limits.toml"
design = "design.json"
patience = 3

[vars]
final = "build/flow/6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/ports.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/ports.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc", "constraints/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/ports.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/ports.sdc"]

# release 1.0's die, rows and signal pins (scripts/release_pins.tcl), which
# every later release keeps, taken by make from release 1.1's commit
[frozen]
start = "build/release-1.0-pins.def"
keep = ["pins", "pin_order", "outline"]
reason = "integration placed release 1.0; later releases keep its outline and pins"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/flow/macros/fakeregfile_64x64_nopower.lib" }
model = ["sim/fakeregfile_model.sv", "sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/flow/macros/fakeregfile_128x64_nopower.lib" }
model = ["sim/fakeregfile_model.sv", "sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "tap_trst_n"]
modes = ["func", "bist", "tap"]
reason = "both resets are asserted asynchronously and reach the logic only through their two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the core reset synchronizer is bypassed and scan drives rst_n into every register with a reset; the port constraints give it the scan inputs' budget of 40% of the period with a minimum of 0, from the scan inputs' reference"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
modes = ["shift", "capture"]
reason = "in test mode the TAP runs on clk and its reset bypasses its synchronizer; the port constraints time tap_trst_n against clk with 40% of the period at most and 0 at least"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_input.opnd_error", "u_op_queue.op_error"]
reason = "level signals: the BIST request into the core and the sticky error flags into the TAP, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status_state"]
to = ["u_tap.u_status_sync.first_stage"]
reason = "the BIST state bits are levels that change one at a time, each through a two-flop synchronizer into the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.first_valid", "u_mbist.first_addr", "u_mbist.first_macro", "u_matrix[*].u_ram.u_collar.fail", "u_pivot.u_collar.fail", "u_param[*].u_ram.u_collar.fail"]
to = ["u_tap.dr_shift"]
reason = "fail data is held while the BIST state reads done, and the TAP captures it only once the synchronized state shows done"

[[crossing]]
scheme = "other"
from = ["u_tap.tdo"]
to = ["scan_out"]
modes = ["func", "bist", "tap"]
reason = "the TDO flop ends a scan chain, so it also drives scan_out[11]; that port carries scan data only in test mode, where the TAP runs on clk, and is unused in the other modes"

# feed points: three on the M9 strap of the bump's net in the pair centred
# under each 16 um bump pad (VDD 2 um left of the centre, VSS 2 um right),
# bumps at a 50 um pitch aligned to the inside corner (doc, "Power grid")
[power]
mode = "func"
# feed points as the IR stage writes them (power_sources.toml in the flow's
# reports): every M9 strap of the bump's net under its 16 um pad, 2 um apart;
# the IR stage stops when these differ from its own
sources.VDD = [["M9", 12.500, 3.151], ["M9", 12.500, 5.151], ["M9", 12.500, 7.151], ["M9", 12.500, 9.151], ["M9", 12.500, 11.151], ["M9", 12.500, 13.151], ["M9", 12.500, 15.151], ["M9", 12.500, 17.151], ["M9", 12.500, 102.500], ["M9", 12.500, 104.500], ["M9", 12.500, 106.500], ["M9", 12.500, 108.500], ["M9", 12.500, 110.500], ["M9", 12.500, 112.500], ["M9", 12.500, 114.500], ["M9", 12.500, 116.500], ["M9", 62.500, 52.500], ["M9", 62.500, 54.500], ["M9", 62.500, 56.500], ["M9", 62.500, 58.500], ["M9", 62.500, 60.500], ["M9", 62.500, 62.500], ["M9", 62.500, 64.500], ["M9", 62.500, 66.500], ["M9", 52.500, 52.500], ["M9", 52.500, 54.500], ["M9", 52.500, 56.500], ["M9", 52.500, 58.500], ["M9", 52.500, 60.500], ["M9", 52.500, 62.500], ["M9", 52.500, 64.500], ["M9", 52.500, 66.500], ["M9", 112.500, 3.151], ["M9", 112.500, 5.151], ["M9", 112.500, 7.151], ["M9", 112.500, 9.151], ["M9", 112.500, 11.151], ["M9", 112.500, 13.151], ["M9", 112.500, 15.151], ["M9", 112.500, 17.151], ["M9", 102.500, 3.151], ["M9", 102.500, 5.151], ["M9", 102.500, 7.151], ["M9", 102.500, 9.151], ["M9", 102.500, 11.151], ["M9", 102.500, 13.151], ["M9", 102.500, 15.151], ["M9", 102.500, 17.151], ["M9", 112.500, 102.500], ["M9", 112.500, 104.500], ["M9", 112.500, 106.500], ["M9", 112.500, 108.500], ["M9", 112.500, 110.500], ["M9", 112.500, 112.500], ["M9", 112.500, 114.500], ["M9", 112.500, 116.500], ["M9", 102.500, 102.500], ["M9", 102.500, 104.500], ["M9", 102.500, 106.500], ["M9", 102.500, 108.500], ["M9", 102.500, 110.500], ["M9", 102.500, 112.500], ["M9", 102.500, 114.500], ["M9", 102.500, 116.500], ["M9", 162.500, 52.500], ["M9", 162.500, 54.500], ["M9", 162.500, 56.500], ["M9", 162.500, 58.500], ["M9", 152.500, 52.500], ["M9", 152.500, 54.500], ["M9", 152.500, 56.500], ["M9", 152.500, 58.500], ["M9", 152.500, 60.500], ["M9", 152.500, 62.500], ["M9", 152.500, 64.500], ["M9", 152.500, 66.500], ["M9", 212.500, 3.151], ["M9", 212.500, 5.151], ["M9", 212.500, 7.151], ["M9", 212.500, 9.151], ["M9", 212.500, 11.151], ["M9", 212.500, 13.151], ["M9", 212.500, 15.151], ["M9", 212.500, 17.151], ["M9", 202.500, 3.151], ["M9", 202.500, 5.151], ["M9", 202.500, 7.151], ["M9", 202.500, 9.151], ["M9", 202.500, 11.151], ["M9", 202.500, 13.151], ["M9", 202.500, 15.151], ["M9", 202.500, 17.151]]
sources.VSS = [["M9", 7.500, 52.500], ["M9", 7.500, 54.500], ["M9", 7.500, 56.500], ["M9", 7.500, 58.500], ["M9", 7.500, 60.500], ["M9", 7.500, 62.500], ["M9", 7.500, 64.500], ["M9", 7.500, 66.500], ["M9", 57.500, 3.151], ["M9", 57.500, 5.151], ["M9", 57.500, 7.151], ["M9", 57.500, 9.151], ["M9", 57.500, 11.151], ["M9", 57.500, 13.151], ["M9", 57.500, 15.151], ["M9", 57.500, 17.151], ["M9", 47.500, 3.151], ["M9", 47.500, 5.151], ["M9", 47.500, 7.151], ["M9", 47.500, 9.151], ["M9", 47.500, 11.151], ["M9", 47.500, 13.151], ["M9", 47.500, 15.151], ["M9", 47.500, 17.151], ["M9", 57.500, 102.500], ["M9", 57.500, 104.500], ["M9", 57.500, 106.500], ["M9", 57.500, 108.500], ["M9", 57.500, 110.500], ["M9", 57.500, 112.500], ["M9", 57.500, 114.500], ["M9", 57.500, 116.500], ["M9", 47.500, 102.500], ["M9", 47.500, 104.500], ["M9", 47.500, 106.500], ["M9", 47.500, 108.500], ["M9", 47.500, 110.500], ["M9", 47.500, 112.500], ["M9", 47.500, 114.500], ["M9", 47.500, 116.500], ["M9", 107.500, 52.500], ["M9", 107.500, 54.500], ["M9", 107.500, 56.500], ["M9", 107.500, 58.500], ["M9", 107.500, 60.500], ["M9", 107.500, 62.500], ["M9", 107.500, 64.500], ["M9", 107.500, 66.500], ["M9", 97.500, 52.500], ["M9", 97.500, 54.500], ["M9", 97.500, 56.500], ["M9", 97.500, 58.500], ["M9", 97.500, 60.500], ["M9", 97.500, 62.500], ["M9", 97.500, 64.500], ["M9", 97.500, 66.500], ["M9", 157.500, 3.151], ["M9", 157.500, 5.151], ["M9", 157.500, 7.151], ["M9", 157.500, 9.151], ["M9", 157.500, 11.151], ["M9", 157.500, 13.151], ["M9", 157.500, 15.151], ["M9", 157.500, 17.151], ["M9", 147.500, 3.151], ["M9", 147.500, 5.151], ["M9", 147.500, 7.151], ["M9", 147.500, 9.151], ["M9", 147.500, 11.151], ["M9", 147.500, 13.151], ["M9", 147.500, 15.151], ["M9", 147.500, 17.151], ["M9", 157.500, 102.500], ["M9", 157.500, 104.500], ["M9", 157.500, 106.500], ["M9", 157.500, 108.500], ["M9", 157.500, 110.500], ["M9", 157.500, 112.500], ["M9", 157.500, 114.500], ["M9", 157.500, 116.500], ["M9", 147.500, 102.500], ["M9", 147.500, 104.500], ["M9", 147.500, 106.500], ["M9", 147.500, 108.500], ["M9", 147.500, 110.500], ["M9", 147.500, 112.500], ["M9", 147.500, 114.500], ["M9", 147.500, 116.500], ["M9", 207.500, 52.500], ["M9", 207.500, 54.500], ["M9", 207.500, 56.500], ["M9", 207.500, 58.500], ["M9", 197.500, 52.500], ["M9", 197.500, 54.500], ["M9", 197.500, 56.500], ["M9", 197.500, 58.500]]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, placed where a chain passes between clock branches"
