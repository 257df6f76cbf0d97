TOP := qrd
BUILD := build/flow
LIB := $(BUILD)/lib
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
THREADS ?= 8
FINAL := $(BUILD)/6_final
RELEASE_1_0_COMMIT := cb1d6572bacf1ee68bfd11a65b47cfd11c527e31
RELEASE_1_0_PINS := build/release-1.0-pins.def
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))
PYTHON ?= python3

include flow/config.mk

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d$(1)))')
RTL_FILES := $(call design_field,["files"])

vt_libs = $(foreach vt,$(1),$(foreach group,$(LIB_GROUPS),$(LIB)/$(group)_$(vt)_$(2).lib))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_SOURCE)/$(macro).lib)
SYNTH_LIBS := $(call vt_libs,$(VT_SYNTH),SS)
LIBS_SS := $(call vt_libs,$(VT_PLACE),SS) $(MACRO_LIBS)
LIBS_FF := $(call vt_libs,$(VT_PLACE),FF) $(MACRO_LIBS)
MACRO_POWER_VIEWS := $(foreach macro,$(MACROS),$(BUILD)/macros/$(macro)_nopower.lib)
LIBS_TT := $(call vt_libs,$(VT_PLACE),TT) $(MACRO_POWER_VIEWS)
LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
mode_sdc = constraints/$(1).sdc $(SDC_SHARED)

export TOP FLOW_HOME PLATFORM_DIR CLOCK_PERIOD_PS DONT_USE_CELLS
export LEF_FILES LIBS_SS LIBS_FF LIBS_TT PLACE_SITE CORE_MARGIN CORE_UTILIZATION DIE_STEP DIE_HEIGHT
export MACRO_EDGE_BAND MACRO_CHANNEL MACRO_PAIR_GAP MACRO_INPUT_BAND PARAM_OFFSET MACRO_HALO TAP_CELL TAP_DISTANCE
export PIN_DEPTH PIN_PITCH_VERTICAL_EDGE PIN_PITCH_HORIZONTAL_EDGE
export BUMP_PITCH BUMP_ORIGIN BUMP_SIZE PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_LANE_WIDTH
export PDN_M8_WIDTH PDN_M8_SPACING PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_SPACING PDN_M9_PITCH
export SCAN_CHAINS SCAN_STRIPES SCAN_EDGE_BAND SCAN_GROUP_PITCH SCAN_LONG_HOP SCAN_LOCKUP_CELL
export FLOW_MODE MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY CELL_PAD
export CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN HOLD_CELLS
export CTS_MACRO_BUFFER CTS_MACRO_BUFFER_OFFSET CTS_MACRO_DELAY CTS_TAP_REACH CTS_TAP_WIRE CTS_TAP_PENALTY CTS_TAP_PASSES
export ROUTING_ADJUSTMENT SLEW_MARGIN CAP_MARGIN FILL_CELLS MODES
export ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_HOLD_DELAYS ECO_NEIGHBOUR_REACH MAX_SLEW
export SPARE_PITCH SPARE_REACH SPARE_CHANNEL_WIDTH SPARE_CELLS SPARE_TIE
export PORT_BUFFER SETUP_MARGIN REPAIR_SEQUENCE TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
export SDC_FILES_FLOW := $(call mode_sdc,flow)
$(foreach mode,$(MODES),$(eval export SDC_FILES_$(shell echo $(mode) | tr a-z A-Z) := $(call mode_sdc,$(mode))))
export BUILD_DIR := $(BUILD)
export FLOW_DIR := flow
export TMPDIR := /tmp
export TERM ?= xterm

OPENROAD := $(PIN) openroad -exit -no_init -threads $(THREADS)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | head -1)
STAGE_COMMON := flow/common.tcl "$(OPENROAD_VERSION)" "$(LEF_FILES)" "$(LIBS_SS)" "$(LIBS_FF)"

.PHONY: all synth floorplan place cts grt route eco final reports macro-views clean FORCE
.DELETE_ON_ERROR:
all: place reports

settings = $(foreach name,$(1),"$(name)=$($(name))")

# run-time copies of the kit's Liberty, unpacked. The clock gates' falling-only
# CLK to GCLK arc loses its condition, because where it is true (SE or ENA held
# at 1) OpenSTA drops the default arc, the only one with a rising edge, and the
# registers behind the open gate get no clock. Sign-off mends the kit alike
$(LIB)/%.lib:
	@mkdir -p $(@D)
	src=$$(ls $(LIB_SOURCE)/asap7sc7p5t_$*_nldm_*.lib*) && \
	case $$src in *.gz) gzip -dc $$src ;; *) cat $$src ;; esac | \
	perl -0pe 's/(combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n/$$1/g' > $@

# macro views for power, without the kit's internal power
$(BUILD)/macros/%_nopower.lib: $(LIB_SOURCE)/%.lib flow/macro_view.py
	@mkdir -p $(@D)
	$(PYTHON) flow/macro_view.py $< $@

macro-views: $(MACRO_POWER_VIEWS)

# synthesis
SYNTH_SETTINGS := VT_SYNTH MACROS CLOCK_PERIOD_PS DONT_USE_CELLS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF \
	TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/unit_cells.py "$(shell yosys -V)" $(call settings,$(SYNTH_SETTINGS))

$(STAMPS)/synth: FORCE
	@flow/stamp.sh $@ $(SYNTH_INPUTS)

$(BUILD)/1_synth.v: $(STAMPS)/synth $(SYNTH_LIBS)
	@mkdir -p $(BUILD)/synth $(REPORTS) $(LOGS)
	STAGE_DIR=$(BUILD)/synth REPORT_DIR=$(REPORTS) RTL_FILES="$(RTL_FILES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" ABC_LIBS="$(SYNTH_LIBS)" \
	DFF_LIB="$(filter %/SEQ_$(firstword $(VT_SYNTH))_SS.lib,$(SYNTH_LIBS))" \
	ABC_SCRIPT=$(ABC_SCRIPT) ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_FF=$(ABC_LOAD_FF) \
	MIN_BUF_CELL_AND_PORTS="$(MIN_BUF_CELL_AND_PORTS)" \
	$(PIN) yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/unit_cells.py $(REPORTS)/synth_stat.json $(TOP) "$(MACROS)" > $(REPORTS)/synth_units.txt
	cp $(BUILD)/synth/1_synth.v $@
	cat $(REPORTS)/synth_units.txt

synth: $(BUILD)/1_synth.v

# physical stages: each reads the previous database and writes its own
define stage
$(STAMPS)/$(1): $(2) FORCE
	@flow/stamp.sh $$@ $(2) flow/$(1).tcl $(STAGE_COMMON) $(3) $(call settings,$(5))

$(BUILD)/$(4).odb: $(STAMPS)/$(1) $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(LOGS) $(REPORTS)
	NETLIST=$(BUILD)/1_synth.v $(OPENROAD) -log $(LOGS)/$(4).log flow/$(1).tcl
endef

FLOORPLAN_SETTINGS := PLACE_SITE CORE_MARGIN CORE_UTILIZATION DIE_STEP DIE_HEIGHT TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
MACRO_SETTINGS := CORE_MARGIN MACRO_EDGE_BAND MACRO_CHANNEL MACRO_PAIR_GAP MACRO_INPUT_BAND PARAM_OFFSET
TAPCELL_SETTINGS := MACRO_HALO TAP_CELL TAP_DISTANCE
PIN_SETTINGS := CORE_MARGIN PIN_DEPTH PIN_PITCH_VERTICAL_EDGE PIN_PITCH_HORIZONTAL_EDGE
PDN_SETTINGS := CORE_MARGIN MACRO_HALO BUMP_PITCH BUMP_ORIGIN BUMP_SIZE PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_LANE_WIDTH \
	PDN_M8_WIDTH PDN_M8_SPACING PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_SPACING PDN_M9_PITCH
GPLACE_SETTINGS := FLOW_MODE MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY CELL_PAD DONT_USE_CELLS \
	SCAN_CHAINS SCAN_STRIPES SCAN_EDGE_BAND SCAN_GROUP_PITCH SCAN_LONG_HOP SCAN_LOCKUP_CELL \
	MACRO_HALO SPARE_PITCH SPARE_REACH SPARE_CHANNEL_WIDTH SPARE_CELLS SPARE_TIE
PLACE_SETTINGS := $(GPLACE_SETTINGS) PORT_BUFFER SETUP_MARGIN REPAIR_SEQUENCE

$(eval $(call stage,floorplan,$(BUILD)/1_synth.v,flow/scan_swap.tcl,2_1_floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage,macros,$(BUILD)/2_1_floorplan.odb,,2_2_macros,$(MACRO_SETTINGS)))
$(eval $(call stage,tapcell,$(BUILD)/2_2_macros.odb,,2_3_tapcell,$(TAPCELL_SETTINGS)))
$(eval $(call stage,pins,$(BUILD)/2_3_tapcell.odb,,2_4_pins,$(PIN_SETTINGS)))
$(eval $(call stage,pdn,$(BUILD)/2_4_pins.odb,,2_5_pdn,$(PDN_SETTINGS)))
$(eval $(call stage,gplace,$(BUILD)/2_5_pdn.odb,$(SDC_FILES_FLOW) flow/spares.tcl flow/spare_names.txt flow/scan_stitch.tcl,3_1_gplace,$(GPLACE_SETTINGS)))
$(eval $(call stage,place,$(BUILD)/3_1_gplace.odb,$(SDC_FILES_FLOW),3_2_place,$(PLACE_SETTINGS)))

CTS_SETTINGS := $(PLACE_SETTINGS) CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
	CTS_MACRO_BUFFER CTS_MACRO_BUFFER_OFFSET CTS_MACRO_DELAY CTS_TAP_REACH CTS_TAP_WIRE CTS_TAP_PENALTY CTS_TAP_PASSES HOLD_MARGIN HOLD_CELLS
$(eval $(call stage,cts,$(BUILD)/3_2_place.odb,$(SDC_FILES_FLOW) flow/clock_balance.tcl flow/clock_branch.tcl,4_1_cts,$(CTS_SETTINGS)))

# hold in each test mode, one session a mode, after the tree on placement
# estimates and after global routing on its parasitics
define mode_stage
$(STAMPS)/$(3): $(BUILD)/$(2).odb FORCE
	@flow/stamp.sh $$@ $(BUILD)/$(2).odb flow/mode_hold.tcl $(STAGE_COMMON) $(call mode_sdc,$(1)) $(4) \
	$(if $(filter global_routing,$(4)),flow/global_route.tcl) \
	$(call settings,$(GRT_SETTINGS))

$(BUILD)/$(3).odb: $(STAMPS)/$(3) $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE_IN=$(2) STAGE_OUT=$(3) REPAIR_MODE=$(1) REPAIR_PARASITICS=$(4) \
	$(OPENROAD) -log $(LOGS)/$(3).log flow/mode_hold.tcl
endef
GRT_SETTINGS := $(CTS_SETTINGS) ROUTING_ADJUSTMENT SLEW_MARGIN CAP_MARGIN HOLD_MODES
cts_chain = 4_1_cts $(foreach mode,$(HOLD_MODES),4_2_cts_$(mode))
grt_chain = 5_0_grt $(foreach mode,$(HOLD_MODES),5_0_grt_$(mode))
export CTS_RESULT := $(lastword $(cts_chain))
export GRT_RESULT := $(lastword $(grt_chain))
hold_steps := $(shell seq $(words $(HOLD_MODES)))
$(foreach i,$(hold_steps),$(eval $(call mode_stage,$(word $(i),$(HOLD_MODES)),$(word $(i),$(cts_chain)),$(word $(i),$(wordlist 2,99,$(cts_chain))),placement)))
$(foreach i,$(hold_steps),$(eval $(call mode_stage,$(word $(i),$(HOLD_MODES)),$(word $(i),$(grt_chain)),$(word $(i),$(wordlist 2,99,$(grt_chain))),global_routing)))
$(eval $(call stage,grt,$(BUILD)/$(lastword $(cts_chain)).odb,$(SDC_FILES_FLOW) flow/global_route.tcl flow/grt_repair.tcl,5_0_grt,$(GRT_SETTINGS)))
$(eval $(call stage,grt_final,$(BUILD)/$(lastword $(grt_chain)).odb,$(SDC_FILES_FLOW) flow/global_route.tcl flow/grt_repair.tcl,5_1_grt,$(GRT_SETTINGS)))
$(eval $(call stage,route,$(BUILD)/5_1_grt.odb,,5_2_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER))

# ECO on the routed database: parasitics, the last violations of every mode,
# then the fixes with their nets routed again; with nothing listed the
# database passes unchanged
ECO_SETTINGS := MAX_SLEW ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_HOLD_DELAYS ECO_NEIGHBOUR_REACH HOLD_CELLS PORT_BUFFER MODES \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
$(eval $(call stage,eco_extract,$(BUILD)/5_2_route.odb,,5_2_route_spef,))
$(BUILD)/5_2_route.spef: $(BUILD)/5_2_route_spef.odb ;

define eco_scan
$(STAMPS)/eco_scan_$(1): $(BUILD)/5_2_route.spef FORCE
	@flow/stamp.sh $$@ $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef flow/eco_scan.tcl $(STAGE_COMMON) \
	$(call mode_sdc,$(1)) $(call settings,MAX_SLEW ECO_HOLD_MARGIN ECO_SLEW_MARGIN)

$(REPORTS)/eco_$(1).tsv: $(STAMPS)/eco_scan_$(1)
	@mkdir -p $(REPORTS)
	REPORT_MODE=$(1) REPORT_DIR=$(REPORTS) \
	$(PIN) openroad -exit -no_init -threads 4 -log $(LOGS)/eco_scan_$(1).log flow/eco_scan.tcl
	@! grep -E "$$(SDC_UNMATCHED)" $(LOGS)/eco_scan_$(1).log
	@cut -f1 $$@ | sort | uniq -c | sed 's/^/$(1): /'
endef
$(foreach mode,$(MODES),$(eval $(call eco_scan,$(mode))))
ECO_LISTS := $(foreach mode,$(MODES),$(REPORTS)/eco_$(mode).tsv)
$(eval $(call stage,eco,$(BUILD)/5_2_route.odb,$(ECO_LISTS) $(BUILD)/5_2_route.spef $(call mode_sdc,func),5_3_eco,$(ECO_SETTINGS)))
$(STAMPS)/eco: $(ECO_LISTS) $(BUILD)/5_2_route.spef
$(eval $(call stage,final,$(BUILD)/5_3_eco.odb,,6_final,FILL_CELLS))

$(BUILD)/6_final.v $(BUILD)/6_final.def: $(BUILD)/6_final.odb ;

# the GDS from the final DEF and the kit's cell layouts; the register files
# have no layout in the kit, so their cells stay empty
GDS_FILES := $(foreach vt,$(VT_PLACE),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(abspath $(BUILD))

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile.*' $(PIN) klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail $(LOGS)/6_gds.log; exit 1; }
	tail -3 $(LOGS)/6_gds.log

floorplan: $(BUILD)/2_5_pdn.odb
place: $(BUILD)/3_2_place.odb
cts: $(BUILD)/4_1_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

# timing by mode at placement; a constraint that matches nothing fails too
SDC_UNMATCHED := STA-036[0-9]|STA-047[0-9]|not found
define timing_report
$(STAMPS)/timing_$(1): $(BUILD)/3_2_place.odb FORCE
	@flow/stamp.sh $$@ $(BUILD)/3_2_place.odb flow/report.tcl $(STAGE_COMMON) $(call mode_sdc,$(1)) \
	$(call settings,MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER)

$(REPORTS)/timing_$(1).txt: $(STAMPS)/timing_$(1)
	@mkdir -p $(REPORTS)
	STAGE_ODB=3_2_place REPORT_MODE=$(1) REPORT_PARASITICS=placement REPORT_DIR=$(REPORTS) \
	$(PIN) openroad -exit -no_init -threads 4 -log $(LOGS)/report_$(1).log flow/report.tcl
	@! grep -E "$(SDC_UNMATCHED)" $(LOGS)/report_$(1).log
	@grep -E "^(wns|tns)" $$@ | tr '\n' ' ' | sed 's/^/$(1): /'; echo
endef
$(foreach mode,$(MODES),$(eval $(call timing_report,$(mode))))

# timing by mode on the global route, which fails on a hold miss; detailed
# routing waits for every mode
define grt_report
$(STAMPS)/timing_5_1_grt_$(1): $(BUILD)/5_1_grt.odb FORCE
	@flow/stamp.sh $$@ $(BUILD)/5_1_grt.odb flow/report.tcl $(STAGE_COMMON) $(call mode_sdc,$(1)) \
	$(call settings,MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_WIRE_LAYER)

$(REPORTS)/timing_5_1_grt_$(1).txt: $(STAMPS)/timing_5_1_grt_$(1)
	@mkdir -p $(REPORTS)
	STAGE_ODB=5_1_grt REPORT_MODE=$(1) REPORT_PARASITICS=global_routing REPORT_DIR=$(REPORTS) \
	$(PIN) openroad -exit -no_init -threads 4 -log $(LOGS)/report_5_1_grt_$(1).log flow/report.tcl
	@! grep -E "$(SDC_UNMATCHED)" $(LOGS)/report_5_1_grt_$(1).log
	@grep -E "^(wns|tns)" $$@ | tr '\n' ' ' | sed 's/^/$(1): /'; echo
endef
$(foreach mode,$(MODES),$(eval $(call grt_report,$(mode))))
GRT_REPORTS := $(foreach mode,$(MODES),$(REPORTS)/timing_5_1_grt_$(mode).txt)
$(BUILD)/5_2_route.odb: | $(GRT_REPORTS)
grt-reports: $(GRT_REPORTS)

# switching activity for power: the bench's workload run, replayed on a
# netlist whose names the database shares (the final one), and random data
# shifted through the final chains
WORKLOAD_NETLIST ?= $(FINAL).v
WORKLOAD_ACTIVITY := $(BUILD)/activity/workload.saif
SHIFT_ACTIVITY := $(BUILD)/activity/shift.saif
export ACTIVITY_SCOPE ACTIVITY_MIN_ANNOTATED WORKLOAD_ACTIVITY SHIFT_ACTIVITY
ACTIVITY_INPUTS = tests/power/activity_sim.py sim/cell_models.py $(call design_field,["bench"]["files"]) \
	"$(shell verilator --version)" $(call settings,ACTIVITY_SCOPE)
$(STAMPS)/workload_activity: $(WORKLOAD_NETLIST) FORCE
	@flow/stamp.sh $@ $< $(ACTIVITY_INPUTS) $(RTL_FILES) design.json signoff/qrd.toml

$(WORKLOAD_ACTIVITY): $(STAMPS)/workload_activity
	$(PIN) $(PYTHON) tests/power/activity_sim.py workload $(WORKLOAD_NETLIST) $@

$(STAMPS)/shift_activity: $(FINAL).v FORCE
	@flow/stamp.sh $@ $< $(ACTIVITY_INPUTS) tests/scan/qrd_scan_tb.sv

$(SHIFT_ACTIVITY): $(STAMPS)/shift_activity
	$(PIN) $(PYTHON) tests/power/activity_sim.py shift $(FINAL).v $@

activity: $(WORKLOAD_ACTIVITY) $(SHIFT_ACTIVITY)
.PHONY: activity

# static drop, fed at the sign-off configuration's points, at placement in
# the flow (with WORKLOAD_NETLIST set to the synthesized netlist) and on the
# final database at sign-off
IR_SETTINGS := SUPPLY_VOLTAGE BUMP_PITCH BUMP_ORIGIN BUMP_SIZE M8_RESISTANCE M9_RESISTANCE MACRO_POWER_MW \
	ACTIVITY_SCOPE ACTIVITY_MIN_ANNOTATED
export $(IR_SETTINGS)
define ir_stage
$(STAMPS)/ir_$(2): $(1)/$(2).odb $(WORKLOAD_ACTIVITY) FORCE
	@flow/stamp.sh $$@ $(1)/$(2).odb flow/ir.tcl flow/ir_setup.tcl flow/common.tcl flow/activity.tcl $(call mode_sdc,func) \
	signoff/qrd.toml $(WORKLOAD_ACTIVITY) "$(OPENROAD_VERSION)" "$(LIBS_TT)" $(call settings,$(IR_SETTINGS))

$(REPORTS)/ir_$(2).txt: $(STAMPS)/ir_$(2) $(MACRO_POWER_VIEWS) $(LIBS_TT)
	@mkdir -p $(REPORTS) $(LOGS)
	BUILD_DIR=$(1) STAGE_ODB=$(2) REPORT_DIR=$(REPORTS) SIGNOFF_CONFIG=signoff/qrd.toml \
	$(PIN) openroad -exit -no_init -threads $(THREADS) -log $(LOGS)/ir_$(2).log flow/ir.tcl
	sed -n '/IR report/,/^####*$$$$/p' $(LOGS)/ir_$(2).log >> $$@
	grep -E "^activity|Net|Worstcase IR|Percentage" $$@
endef
$(eval $(call ir_stage,$(BUILD),3_2_place))
$(eval $(call ir_stage,$(BUILD),6_final))

# layout picture: cells coloured by unit, macros, pins and the outline
$(REPORTS)/3_2_place.png: $(BUILD)/3_2_place.odb flow/layout_dump.py flow/layout_image.py eco/wires.py
	$(PIN) openroad -python -exit flow/layout_dump.py $< $(BUILD)/3_2_place.shapes > $(LOGS)/layout_dump.log
	LAYOUT_DUMP=$(BUILD)/3_2_place.shapes LAYOUT_PNG=$@ klayout -zz -r flow/layout_image.py

$(REPORTS)/6_final.png: $(BUILD)/6_final.odb flow/layout_dump.py flow/layout_image.py
	$(PIN) openroad -python -exit flow/layout_dump.py $< $(BUILD)/6_final.shapes > $(LOGS)/layout_dump_final.log
	LAYOUT_DUMP=$(BUILD)/6_final.shapes LAYOUT_PNG=$@ klayout -zz -r flow/layout_image.py

# the IR stage waits for the workload's simulated activity, about 20 minutes,
# so it runs with sign-off and stays out of the reports that CI builds
reports: $(foreach mode,$(MODES),$(REPORTS)/timing_$(mode).txt) $(REPORTS)/3_2_place.png
ir: $(REPORTS)/ir_3_2_place.txt
.PHONY: ir

# split of the static drop by layer group at each rail's worst pin, on the
# final database unless told otherwise
IR_SPLIT_ODB ?= $(FINAL).odb
ir-split: $(IR_SPLIT_ODB) $(WORKLOAD_ACTIVITY) $(MACRO_POWER_VIEWS) $(LIBS_TT)
	@mkdir -p $(LOGS) $(REPORTS)
	IR_SPLIT_ODB=$(IR_SPLIT_ODB) REPORT_DIR=$(REPORTS) \
	$(PIN) openroad -exit -no_init -threads $(THREADS) -log $(LOGS)/ir_split_$(basename $(notdir $(IR_SPLIT_ODB))).log flow/ir_split.tcl
.PHONY: ir-split

clean:
	rm -rf $(BUILD)

# floorplan targets on the placed database
FLOORPLAN_ODB ?= $(BUILD)/3_2_place.odb
FLOORPLAN_START ?= $(BUILD)/2_1_floorplan.odb
check-floorplan: $(FLOORPLAN_ODB) $(FLOORPLAN_START)
	$(PIN) openroad -python -exit scripts/check_floorplan.py $(FLOORPLAN_ODB) $(FLOORPLAN_START)

# own checks of the scan chains, the cells and the scan-shift power, on the
# placed database in CI and on the final one at sign-off
CHECK_ODB ?= $(BUILD)/3_2_place.odb
check-scan: $(CHECK_ODB)
	$(PIN) openroad -python -exit scripts/check_scan.py $(CHECK_ODB)

check-cells: $(CHECK_ODB)
	$(PIN) openroad -python -exit scripts/check_cells.py $(CHECK_ODB)

# a metal-only release gives the spare check its patch's list of the spares
# that it used
SPARES_USED ?=
check-spares: $(CHECK_ODB)
	$(PIN) openroad -python -exit scripts/check_spares.py $(CHECK_ODB) $(if $(SPARES_USED),--used $(SPARES_USED))

# the spare check must fail on a copy of the database without the island
# whose loss leaves a cell farthest from the rest
check-spares-removed: $(CHECK_ODB)
	$(PIN) openroad -python -exit tests/spares/remove_island.py $(CHECK_ODB) $(BUILD)/spares_removed.odb
	! $(PIN) openroad -python -exit scripts/check_spares.py $(BUILD)/spares_removed.odb $(if $(SPARES_USED),--used $(SPARES_USED))

# and, in a metal-only release, on a copy of the patch's list without its
# first cell
check-spares-unlisted: $(CHECK_ODB) $(SPARES_USED)
	@test -n "$(SPARES_USED)" || { echo "FAIL  no list of used spares given (SPARES_USED)"; exit 1; }
	awk 'NR != 2' $(SPARES_USED) > $(BUILD)/spares_used_short.tsv
	! $(PIN) openroad -python -exit scripts/check_spares.py $(CHECK_ODB) --used $(BUILD)/spares_used_short.tsv

check-scan-power: $(CHECK_ODB) $(MACRO_POWER_VIEWS) $(LIBS_TT) $(WORKLOAD_ACTIVITY) $(SHIFT_ACTIVITY)
	ODB=$(CHECK_ODB) $(PIN) openroad -exit -no_init -threads 1 scripts/check_scan_power.tcl > $(LOGS)/check_scan_power.log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|note|[0-9]+ passed)' $(LOGS)/check_scan_power.log; exit $$status

.PHONY: check-scan check-cells check-spares check-spares-removed check-spares-unlisted check-scan-power

# hold from rst_n in shift and capture, where scan drives it past its
# synchronizer: on placement estimates in CI, and on the final layout's SPEF
# at sign-off, where the slack is judged too
RESET_HOLD_SPEF ?=
reset_hold = CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(RESET_HOLD_SPEF) $(1) \
	$(PIN) openroad -exit -no_init -threads 1 scripts/check_reset_hold.tcl
check-reset-hold: $(CHECK_ODB) $(RESET_HOLD_SPEF) $(LIBS_SS) $(LIBS_FF)
	$(call reset_hold,)

# and it must fail with the hold from rst_n cut in every mode
check-reset-hold-cut: $(CHECK_ODB) $(RESET_HOLD_SPEF) $(LIBS_SS) $(LIBS_FF) tests/reset/hold_cut.sdc
	@mkdir -p $(BUILD)
	@$(call reset_hold,CHECK_EXTRA_SDC=tests/reset/hold_cut.sdc) > $(BUILD)/reset_hold_cut.log 2>&1; \
	status=$$?; cat $(BUILD)/reset_hold_cut.log; \
	test $$status = 1 && grep -Eq "^FAIL  capture ff: 0 of [1-9][0-9]* endpoints have a hold check" $(BUILD)/reset_hold_cut.log

.PHONY: check-reset-hold check-reset-hold-cut

# netlist simulations: scan shift through every chain, four-state reset, BIST
# with injected faults
SIM_NETLIST ?= $(FINAL).v
# the chains as stitching wrote them
SIM_CHAINS ?= $(REPORTS)/scan_chains.json
sim-scan: $(SIM_NETLIST) $(SIM_CHAINS)
	$(PIN) tests/scan/scan_sim.py $(SIM_NETLIST) $(SIM_CHAINS)

sim-reset: $(SIM_NETLIST)
	$(PIN) tests/reset/reset_sim.sh $(SIM_NETLIST)

sim-bist: $(SIM_NETLIST)
	$(PIN) tests/bist/top_sim.sh $(SIM_NETLIST)

.PHONY: sim-scan sim-reset sim-bist

# hand mutants of release 1.2's logic (reserved op bits, IDCODE), 20 to 35
# minutes, so they run beside the flow in make signoff and stay out of CI;
# the own check reads the result
MUTANTS_NEW_LOGIC := build/mutants/new_logic.log
$(STAMPS)/mutants_new_logic: FORCE
	@flow/stamp.sh $@ $(RTL_FILES) $(call design_field,["bench"]["files"]) design.json tests/mutants/new_logic.py \
	  scripts/check_report.py "$(shell verilator --version)"

$(MUTANTS_NEW_LOGIC): $(STAMPS)/mutants_new_logic
	@mkdir -p $(@D)
	-$(PIN) $(PYTHON) tests/mutants/new_logic.py --jobs 3 > $@.part 2>&1; echo "exit $$?" >> $@.part
	mv $@.part $@

mutants-new-logic: $(MUTANTS_NEW_LOGIC)
	@grep -E '^(ok|FAIL|note|[0-9]+ passed)' $<
	@tail -1 $< | grep -qx "exit 0"
.PHONY: mutants-new-logic

# sign-off: the layout to GDS, the project's own checks on the final database
# and netlist, each logged under build/checks, then every check of signoff.
# A failed own check does not stop the others or signoff, but fails the target.
# The worst paths are printed for the record and take no part in the verdict
OWN_CHECKS := check-floorplan check-scan check-cells check-spares check-spares-removed \
	check-reset-hold check-reset-hold-cut sim-scan sim-reset sim-bist check-views check-scan-power mutants-new-logic
own_checks = for check in $(1); do \
	  if $(MAKE) --no-print-directory $$check CHECK_ODB=$(FINAL).odb FLOORPLAN_ODB=$(FINAL).odb \
	      RESET_HOLD_SPEF=$(VIEWS)/$(TOP).spef \
	      > build/checks/$$check.log 2>&1; then echo "own check $$check: pass"; \
	  else echo "own check $$check: FAIL (build/checks/$$check.log)"; fi; \
	done

# the activity and the IR stage are prerequisites, so that make -j builds
# them beside the flow
signoff: $(FINAL).gds $(REPORTS)/6_final.png macro-views views $(REPORTS)/ir_6_final.txt \
	  $(WORKLOAD_ACTIVITY) $(SHIFT_ACTIVITY) $(MUTANTS_NEW_LOGIC) $(RELEASE_1_0_PINS)
	@mkdir -p build/checks
	@rm -f build/checks/*.log
	@$(call own_checks,$(OWN_CHECKS)) | tee build/checks/summary.txt
	$(PIN) signoff run signoff/qrd.toml --record -j $(THREADS); echo $$? > build/checks/signoff.status
	@$(MAKE) --no-print-directory worst-paths > build/checks/worst-paths.log 2>&1 \
	  && column -t -s "$$(printf '\t')" $(REPORTS)/worst_paths.tsv \
	  || echo "worst paths: not written (build/checks/worst-paths.log)"
	@test "$$(cat build/checks/signoff.status)" = 0
	@! grep -q FAIL build/checks/summary.txt

# the checks of every landing
ci-bench:
	signoff run signoff/qrd.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-model:
	$(PYTHON) -m pytest -q model

ci-flow: place reports check-floorplan check-scan check-cells check-spares check-spares-removed \
	check-reset-hold check-reset-hold-cut macro-views
	signoff run signoff/qrd.toml --early $(BUILD)/3_2_place.odb --out build/signoff-early

ci: ci-bench ci-model ci-flow

.PHONY: check-floorplan signoff ci ci-bench ci-model ci-flow

# an ad hoc script in the flow's environment: make tcl SCRIPT=path
tcl:
	$(OPENROAD) $(SCRIPT)
.PHONY: tcl
include flow/views.mk

# worst paths of the final database for the release record, on the final
# layout's SPEF: setup at SS in the modes at speed, hold at FF in every mode,
# each mode and corner in a session of its own
WORST_ODB ?= $(FINAL).odb
WORST_SPEF ?= $(VIEWS)/$(TOP).spef
WORST_SETUP_MODES := func bist tap
define worst_paths
$(REPORTS)/worst_$(1)_$(2).tsv: $(WORST_ODB) $(WORST_SPEF) scripts/worst_paths.tcl flow/common.tcl $(call mode_sdc,$(1)) \
	$(LIBS_$(call upper,$(2)))
	@mkdir -p $(REPORTS) $(LOGS)
	PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_DELAY=$(3) PATHS_ODB=$(WORST_ODB) PATHS_SPEF=$(WORST_SPEF) PATHS_REPORT=$$@ \
	$(PIN) openroad -exit -no_init -threads 1 -log $(LOGS)/worst_$(1)_$(2).log scripts/worst_paths.tcl
endef
upper = $(shell echo $(1) | tr a-z A-Z)
$(foreach mode,$(WORST_SETUP_MODES),$(eval $(call worst_paths,$(mode),ss,max)))
$(foreach mode,$(MODES),$(eval $(call worst_paths,$(mode),ff,min)))
WORST_PARTS := $(foreach mode,$(WORST_SETUP_MODES),$(REPORTS)/worst_$(mode)_ss.tsv) \
	$(foreach mode,$(MODES),$(REPORTS)/worst_$(mode)_ff.tsv)

$(REPORTS)/worst_paths.tsv: $(WORST_PARTS)
	printf 'mode\tcorner\tcheck\tstartpoint\tendpoint\tslack_ps\tstages\n' | cat - $^ > $@

worst-paths: $(REPORTS)/worst_paths.tsv
	@column -t -s "$$(printf '\t')" $<
.PHONY: worst-paths

# release 1.0's die, rows, macros and signal pins, as release 1.1's commit
# holds them, for the sign-off configuration's [frozen] table (the names are
# set at the top, since make signoff's prerequisites read them)
$(RELEASE_1_0_PINS):
	@mkdir -p $(@D)
	git show $(RELEASE_1_0_COMMIT):signoff/release-1.0-pins.def > $@.part
	head -1 $@.part | grep -q "^# generated by scripts/release_pins.tcl from the final database of release 1.0"
	mv $@.part $@

# a release's die, rows, macros and signal pins, written from its final
# database (release 1.0's is the one above)
RELEASE_ODB ?= $(BUILD)/6_final.odb
release-pins: $(RELEASE_ODB)
	@mkdir -p $(BUILD)
	RELEASE_ODB=$(RELEASE_ODB) PINS_DEF=$(BUILD)/release-1.0-pins.def \
	RELEASE_NAME="the final database of release 1.0 (commit bb98fc9)" \
	$(PIN) openroad -exit -no_init -threads 1 scripts/release_pins.tcl
.PHONY: release-pins
