PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_SOURCE = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# synthesis
VT_SYNTH = LVT
VT_PLACE = LVT SLVT
LIB_GROUPS = AO INVBUF OA SEQ SIMPLE
MACROS = fakeregfile_64x64 fakeregfile_128x64
CLOCK_PERIOD_PS = 941
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 3.898
TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y

# views
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_TAGS = LVT:L SLVT:SL RVT:R
vt_tag = $(patsubst $(1):%,%,$(filter $(1):%,$(VT_TAGS)))
CELL_LEFS = $(foreach vt,$(VT_PLACE),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# floorplan
PLACE_SITE = asap7sc7p5t
CORE_MARGIN = 2.16
CORE_UTILIZATION = 0.54
DIE_STEP = 1.62
DIE_HEIGHT =

# macros
MACRO_CHANNEL = 7.0
MACRO_PAIR_GAP = 6.0
MACRO_INPUT_BAND = 16.0
PARAM_OFFSET = 24.0
MACRO_HALO = 1.0
MACRO_EDGE_BAND = 4.32
MACRO_CORNER_REACH = 10.0

# floorplan check
MAX_PLACED_UTILIZATION = 0.70

# taps
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25

# pins
PIN_DEPTH = 0.3
PIN_PITCH_VERTICAL_EDGE = 0.576
PIN_PITCH_HORIZONTAL_EDGE = 0.672

# power grid: the bump array's origin (a VDD bump, from the die's lower-left
# corner) gives the left arm three bump rows and puts the top macro row
# between a VDD and a VSS column; M8 and M9 pairs are centred under every bump
BUMP_PITCH = 50
BUMP_SIZE = 16
BUMP_ORIGIN = 5.0 9.5
PDN_M5_PITCH = 5.4
PDN_M6_PITCH = 5.4
PDN_M7_PITCH = 10.8
PDN_M8_WIDTH = 2.0
PDN_M8_SPACING = 1.125
PDN_M8_PITCH = 6.25
PDN_M9_WIDTH = 4.0
PDN_M9_SPACING = 1.0
PDN_M9_PITCH = 10.0
PDN_LANE_WIDTH = 60

# static drop at placement: typical corner, the workload's simulated activity,
# the specified macro power; M8 and M9 at the sheet resistance of M7, which
# sign-off uses for them
SUPPLY_VOLTAGE = 0.70
M8_RESISTANCE = 1.0e-2
M9_RESISTANCE = 1.0e-2
MACRO_POWER_MW = fakeregfile_64x64 3.0 fakeregfile_128x64 4.0

# switching activity: the design's scope in the simulations' SAIF files, and
# the share of the database's pins that a file must name
ACTIVITY_SCOPE = activity_dump/bench/dut
ACTIVITY_MIN_ANNOTATED = 90

# scan: chains, stripes across each arm of the L, width of the band along the
# left edge, stripe pitch inside a gated branch, and the hop beyond which a
# splice is penalized
SCAN_CHAINS = 12
SCAN_STRIPES = 12
SCAN_EDGE_BAND = 6.0
SCAN_GROUP_PITCH = 4.0
SCAN_LONG_HOP = 60
SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L

# spare cells for metal-only changes: islands on a grid over the L, the reach
# that every cell must have to an island, the widest gap between macros that
# counts as a channel, and each island's cells with its tie cell
SPARE_PITCH = 18
SPARE_REACH = 25
SPARE_CHANNEL_WIDTH = 10
SPARE_CELLS = inv:INVx1_ASAP7_75t_L buf:BUFx2_ASAP7_75t_L nand2:NAND2x1_ASAP7_75t_L nor2:NOR2x1_ASAP7_75t_L \
	xor2:XOR2x1_ASAP7_75t_L ao21:AO21x1_ASAP7_75t_L oa21:OA21x2_ASAP7_75t_L sdff:SDFHx1_ASAP7_75t_L \
	buf_slvt:BUFx2_ASAP7_75t_SL hold1:HB1xp67_ASAP7_75t_L hold2:HB2xp67_ASAP7_75t_L
SPARE_TIE = TIELOx1_ASAP7_75t_L:L

# placement
FLOW_MODE = flow
MIN_ROUTING_LAYER = M2
MIN_CLK_ROUTING_LAYER = M4
MAX_ROUTING_LAYER = M7
PLACE_DENSITY = 0.62
CELL_PAD = 0
PORT_BUFFER = BUFx4_ASAP7_75t_L
SETUP_MARGIN = 10
REPAIR_SEQUENCE = unbuffer,sizeup,swap,buffer,vt_swap

# clock tree: the wire estimate for the tree, buffers, sink clusters; hold
# repair margin and the kit's delay cells, freed only for hold repair
CLOCK_WIRE_LAYER = M5
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
CTS_CLUSTER_SIZE = 16
CTS_CLUSTER_DIAMETER = 30
# tap points: the macros' own clock buffer, its distance from the pin edge and
# its first delay estimate; how far a tap may lie, the wire's delay and a
# small penalty for length, both in ps per um, and the passes of measuring and
# choosing again
CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_L
CTS_MACRO_BUFFER_OFFSET = 3.0
CTS_MACRO_DELAY = 75
CTS_TAP_REACH = 90
CTS_TAP_WIRE = 0.3
CTS_TAP_PENALTY = 0.05
CTS_TAP_PASSES = 3
HOLD_MARGIN = 10
HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# test modes whose hold is repaired in sessions of their own, after the tree
# and after global routing
HOLD_MODES = capture shift

# routing: capacity held back by layer for pin access and vias; slew and
# capacitance margins, in percent, of the repair on global-route parasitics,
# since detailed routing lengthens nets
ROUTING_ADJUSTMENT = M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2
SLEW_MARGIN = 20
CAP_MARGIN = 20

# the kit's slew limit in ps (default_max_transition of its Liberty), which the
# ECO's search and fixes are measured against
MAX_SLEW = 320

# ECO on the routed database: the hold margin and the slew margin, in ps and
# percent, of its search, and the delay cells it inserts with their fast-corner
# delay in ps at a 10 ps slew and a light load
ECO_HOLD_MARGIN = 5
ECO_SLEW_MARGIN = 3
ECO_HOLD_DELAYS = HB1xp67_ASAP7_75t_L 11 HB2xp67_ASAP7_75t_L 17 HB3xp67_ASAP7_75t_L 23 HB4xp67_ASAP7_75t_L 30
# cells within this reach (um) of a new or resized cell are routed again too
ECO_NEIGHBOUR_REACH = 1.0

# fill
FILL_CELLS = $(foreach vt,$(VT_PLACE),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
	$(cell)_ASAP7_75t_$(call vt_tag,$(vt))))

# modes and their constraints
MODES = func bist tap shift capture
SDC_SHARED = constraints/ports.sdc
