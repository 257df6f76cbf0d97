# release 1.2: the new RTL's change made with spare cells and metal alone on
# release 1.1's final database
ECO := build/eco
PATCH_BASE ?= $(basename $(BASE_ODB))
PATCH_BASE_CHECKED ?= $(BASE_CHECKED)
export FINAL := $(ECO)/7_final

# the registers whose next state differs between the base's final netlist
# and the new RTL's, from an equivalence run that is expected to fail
$(STAMPS)/changed_points: $(PATCH_BASE_CHECKED) $(BUILD)/1_synth.v FORCE
	@flow/stamp.sh $@ $(PATCH_BASE).odb $(BUILD)/1_synth.v signoff/qrd.toml signoff/qrd.limits.toml design.json \
	  "$(shell signoff --version 2>&1 | head -1)"

$(ECO)/changed_points.txt: $(STAMPS)/changed_points $(MACRO_POWER_VIEWS) eco/changed_points.py
	@mkdir -p $(ECO)
	-$(PIN) signoff run signoff/qrd.toml --only equiv -D final=$(PATCH_BASE) --out $(ECO)/equiv -j 1 \
	  > $(ECO)/equiv.log 2>&1
	$(PYTHON) eco/changed_points.py $(ECO)/equiv > $@
	cat $@

# the patch: spare cells rewired on a copy of the base, patched nets unrouted
PATCH_INPUTS := eco/patch.py eco/logic.py scripts/spare_naming.py flow/spare_names.txt "$(LIBS_SS)" \
	$(call settings,SPARE_CELLS SPARE_TIE)
$(STAMPS)/patch: $(ECO)/changed_points.txt FORCE
	@flow/stamp.sh $@ $(PATCH_BASE).odb $(BUILD)/1_synth.v $(ECO)/changed_points.txt $(PATCH_INPUTS) "$(OPENROAD_VERSION)"

$(ECO)/7_1_patch.odb: $(STAMPS)/patch $(LIBS_SS)
	@mkdir -p $(LOGS)
	$(PIN) openroad -python -exit eco/patch.py $(PATCH_BASE).odb $(BUILD)/1_synth.v $(ECO)/changed_points.txt \
	  $@ $(ECO)/spares_used.tsv $(ECO)/patched_nets.txt > $(LOGS)/7_1_patch.log 2>&1 || { tail $(LOGS)/7_1_patch.log; exit 1; }
	grep "^patch:" $(LOGS)/7_1_patch.log

$(ECO)/spares_used.tsv $(ECO)/patched_nets.txt $(ECO)/7_1_patch.def: $(ECO)/7_1_patch.odb ;

# the patched nets routed in a scratch database where every other net's
# wiring is fixed, then their wires copied into the patched database, which
# must keep every other net's wires as they were; last the router's rule
# check around the patched nets of the spliced database, which must find no
# violation between a patched net and another; the router's thread count is
# pinned, since its result depends on it
PATCH_THREADS := 8
$(STAMPS)/patch_route: $(ECO)/7_1_patch.odb FORCE
	@flow/stamp.sh $@ $(ECO)/7_1_patch.odb $(ECO)/patched_nets.txt eco/route.py eco/splice.py eco/wires.py \
	  eco/drc_check.py "$(OPENROAD_VERSION)" "$(LEF_FILES)" THREADS=$(PATCH_THREADS) \
	  $(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(ECO)/7_2_route.odb: $(STAMPS)/patch_route
	rm -f $@ $(ECO)/route_drc.rpt
	THREADS=$(PATCH_THREADS) $(PIN) openroad -python -exit eco/route.py $(ECO)/7_1_patch.odb $(ECO)/patched_nets.txt \
	  $(ECO)/7_2_scratch.odb $(ECO)/route_drc.rpt > $(LOGS)/7_2_route.log 2>&1 || { tail $(LOGS)/7_2_route.log; exit 1; }
	grep "^route:\|DRT-0199" $(LOGS)/7_2_route.log | tail -4
	@grep "DRT-0199" $(LOGS)/7_2_route.log | tail -1 | grep -q "Number of violations = 0\.$$" || \
	  { echo "the router did not end with 0 violations: $(ECO)/route_drc.rpt"; exit 1; }
	$(PIN) openroad -python -exit eco/splice.py $(ECO)/7_1_patch.odb $(ECO)/patched_nets.txt $(ECO)/7_2_scratch.odb \
	  $(ECO)/7_2_splice.odb > $(LOGS)/7_2_splice.log 2>&1 || { tail $(LOGS)/7_2_splice.log; exit 1; }
	grep "^splice:" $(LOGS)/7_2_splice.log
	THREADS=$(PATCH_THREADS) $(PIN) openroad -python -exit eco/drc_check.py $(ECO)/7_2_splice.odb $(ECO)/patched_nets.txt \
	  $(ECO)/route_check $(ECO)/route_violations.txt > $(LOGS)/7_2_check.log 2>&1 || { tail $(LOGS)/7_2_check.log; exit 1; }
	grep "^drc_check:" $(LOGS)/7_2_check.log
	@if [ "$$(grep -vc '^units ' $(ECO)/route_violations.txt)" != 0 ]; then \
	  cat $(ECO)/route_violations.txt; echo "violations at patched nets in the spliced database"; exit 1; fi
	mv $(ECO)/7_2_splice.odb $@
# the rule check was seen to fail once: on the spliced database of release
# 1.2's rehearsal (runs/patch-trial.rst) it found the 10 corner spacings
# that sign-off's routing check found there

# the final database, DEF and netlist, without new fill or repair
$(STAMPS)/patch_final: $(ECO)/7_2_route.odb FORCE
	@flow/stamp.sh $@ $(ECO)/7_2_route.odb eco/final.tcl flow/common.tcl "$(OPENROAD_VERSION)" $(call settings,FILL_CELLS)

$(FINAL).odb: $(STAMPS)/patch_final $(LIBS_SS) $(LIBS_FF)
	STAGE_IN=$(ECO)/7_2_route.odb STAGE_OUT=$(FINAL) $(OPENROAD) -log $(LOGS)/7_final.log eco/final.tcl

$(FINAL).v $(FINAL).def: $(FINAL).odb ;

# the technology file gives the LEFs relative to the DEF's own folder
$(ECO)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(abspath $(ECO))

$(FINAL).gds: $(FINAL).odb $(ECO)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile.*' $(PIN) klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL).def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/7_gds.log 2>&1 || { tail $(LOGS)/7_gds.log; exit 1; }
	tail -3 $(LOGS)/7_gds.log

patch: $(FINAL).odb $(FINAL).gds
.PHONY: patch

# slack of the worst path through each patched net: setup at SS in the modes
# at speed, hold at FF in every mode
PATCH_TIMING_SPEF ?= $(VIEWS)/$(TOP).spef
define patch_timing
$(ECO)/timing_$(1)_$(2).tsv: $(FINAL).odb $(PATCH_TIMING_SPEF) $(ECO)/patched_nets.txt eco/patch_timing.tcl flow/common.tcl \
	$(call mode_sdc,$(1)) $(LIBS_$(call upper,$(2)))
	PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_ODB=$(FINAL).odb PATHS_SPEF=$(PATCH_TIMING_SPEF) PATHS_REPORT=$$@ \
	PATCHED_NETS=$(ECO)/patched_nets.txt \
	$(PIN) openroad -exit -no_init -threads 1 -log $(LOGS)/patch_timing_$(1)_$(2).log eco/patch_timing.tcl
endef
$(foreach mode,$(WORST_SETUP_MODES),$(eval $(call patch_timing,$(mode),ss)))
$(foreach mode,$(MODES),$(eval $(call patch_timing,$(mode),ff)))
PATCH_TIMING_PARTS := $(foreach mode,$(WORST_SETUP_MODES),$(ECO)/timing_$(mode)_ss.tsv) \
	$(foreach mode,$(MODES),$(ECO)/timing_$(mode)_ff.tsv)

$(ECO)/patch_timing.tsv: $(PATCH_TIMING_PARTS)
	printf 'mode\tcorner\tcheck\tnet\tstartpoint\tendpoint\tslack_ps\tslew_ps\n' | cat - $^ > $@

patch-timing: $(ECO)/patch_timing.tsv
	@column -t -s "$$(printf '\t')" $<
.PHONY: patch-timing
