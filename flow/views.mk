# database, modes and corners
VIEWS ?= build/views
VIEWS_ODB ?= $(FINAL).odb
VIEWS_TIMING_MODES ?= func shift capture
VIEWS_CORNERS := ss ff
VIEWS_SDC := $(VIEWS)/sdc
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_STAMPS := $(VIEWS)/stamps
VIEW_INPUTS = $(VIEWS_ODB) flow/views.tcl "$(OPENROAD_VERSION)" "$(LEF_FILES)" \
	$(call settings,MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER)

# name, view, corners, constraints read, output, further inputs, mode
define view_rule
$(VIEWS_STAMPS)/$(1): $(VIEWS_ODB) $(6) FORCE
	@flow/stamp.sh $$@ $(VIEW_INPUTS) $(2) "$(3)" $(4) $(6)

$(5): $(VIEWS_STAMPS)/$(1) $(LIBS_SS) $(LIBS_FF) $(6)
	@mkdir -p $(VIEWS_LOGS)
	VIEW=$(2) VIEW_CORNERS="$(3)" VIEW_SDC_FILES="$(4)" VIEW_MODE=$(7) \
	VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS)/$(TOP).spef VIEW_DIR=$$(@D) \
	$(PIN) openroad -exit -no_init -threads 4 -log $(VIEWS_LOGS)/$(1).log flow/views.tcl
endef

$(eval $(call view_rule,lef,lef,ss ff,,$(VIEWS)/$(TOP).lef))
$(eval $(call view_rule,netlist,netlist,ss ff,,$(VIEWS)/$(TOP).v))
$(eval $(call view_rule,spef,spef,ss,,$(VIEWS)/$(TOP).spef))
$(eval $(call view_rule,pins,pins,ss ff,,$(VIEWS)/$(TOP)_pins.csv))

# timing views, each corner in a session of its own
timing_view = $(call view_rule,liberty_$(1)_$(2),liberty,$(2),constraints/$(1).sdc constraints/views.sdc,\
	$(VIEWS)/$(TOP)_$(1)_$(2).lib,$(VIEWS)/$(TOP).spef $(SDC_SHARED),$(1))
$(foreach mode,$(VIEWS_TIMING_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# constraints of every mode as the tool resolves them on the extracted layout,
# with the slack they give beside them
$(foreach mode,$(MODES),$(eval $(call view_rule,sdc_$(mode),sdc,ss ff,$(call mode_sdc,$(mode)),\
	$(VIEWS_SDC)/$(TOP)_$(mode).sdc,$(VIEWS)/$(TOP).spef scripts/slack_summary.tcl,$(mode))))

# pin orders for the register file, the detection slot and the chip
PIN_ORDERS := $(foreach table,regfile detect,$(VIEWS)/$(TOP)_pins_$(table).csv $(VIEWS)/$(TOP)_pins_$(table).tcl) \
	$(VIEWS)/$(TOP)_pins_chip.csv
$(VIEWS_STAMPS)/pin_order: $(VIEWS_ODB) FORCE
	@flow/stamp.sh $@ $(VIEWS_ODB) scripts/pin_order.py "$(OPENROAD_VERSION)"

$(firstword $(PIN_ORDERS)): $(VIEWS_STAMPS)/pin_order
	@mkdir -p $(VIEWS_LOGS)
	$(PIN) openroad -python -exit scripts/pin_order.py $(VIEWS_ODB) $(VIEWS)/$(TOP)_pins > $(VIEWS_LOGS)/pin_order.log 2>&1 \
	  || { tail $(VIEWS_LOGS)/pin_order.log; exit 1; }
	@tail -3 $(VIEWS_LOGS)/pin_order.log

$(wordlist 2,$(words $(PIN_ORDERS)),$(PIN_ORDERS)): $(firstword $(PIN_ORDERS)) ;

# scan chains as the chain check traces them
SCAN_TABLES := $(VIEWS)/$(TOP)_scan_chains.csv $(VIEWS)/$(TOP)_scan_segments.csv
$(VIEWS_STAMPS)/scan_tables: $(VIEWS_ODB) FORCE
	@flow/stamp.sh $@ $(VIEWS_ODB) scripts/check_scan.py scripts/check_report.py flow/clock_branch.tcl "$(OPENROAD_VERSION)"

$(firstword $(SCAN_TABLES)): $(VIEWS_STAMPS)/scan_tables
	@mkdir -p $(VIEWS_LOGS)
	$(PIN) openroad -python -exit scripts/check_scan.py $(VIEWS_ODB) --chains $@ --segments $(lastword $(SCAN_TABLES)) \
	  > $(VIEWS_LOGS)/scan_tables.log 2>&1 || { grep -E '^(FAIL|[0-9]+ passed)' $(VIEWS_LOGS)/scan_tables.log; exit 1; }
	@tail -1 $(VIEWS_LOGS)/scan_tables.log

$(lastword $(SCAN_TABLES)): $(firstword $(SCAN_TABLES)) ;

# spare islands with their cells, as the spare check finds them
SPARE_TABLE := $(VIEWS)/$(TOP)_spares.csv
# a metal-only release names its patch's list of used spares
VIEWS_SPARES_USED ?=
$(VIEWS_STAMPS)/spares: $(VIEWS_ODB) $(VIEWS_SPARES_USED) FORCE
	@flow/stamp.sh $@ $(VIEWS_ODB) $(VIEWS_SPARES_USED) scripts/check_spares.py scripts/check_report.py \
	  scripts/spare_naming.py flow/spare_names.txt "$(OPENROAD_VERSION)" $(call settings,SPARE_CELLS SPARE_TIE SPARE_REACH)

$(SPARE_TABLE): $(VIEWS_STAMPS)/spares
	@mkdir -p $(VIEWS_LOGS)
	$(PIN) openroad -python -exit scripts/check_spares.py $(VIEWS_ODB) --table $@ $(if $(VIEWS_SPARES_USED),--used $(VIEWS_SPARES_USED)) \
	  > $(VIEWS_LOGS)/spares.log 2>&1 || { grep -E '^(FAIL|[0-9]+ passed)' $(VIEWS_LOGS)/spares.log; exit 1; }
	@tail -1 $(VIEWS_LOGS)/spares.log

TIMING_VIEWS := $(foreach mode,$(VIEWS_TIMING_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEWS)/$(TOP).lef $(TIMING_VIEWS) \
	$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP)_pins.csv \
	$(foreach mode,$(MODES),$(VIEWS_SDC)/$(TOP)_$(mode).sdc) \
	$(PIN_ORDERS) $(SCAN_TABLES) $(SPARE_TABLE)

views: $(VIEW_FILES)
	@ls -l $^

# the written constraints read back beside nothing but the views, each mode in
# a session of its own, and must give the slack of the session that wrote them
$(VIEWS_SDC)/$(TOP)_%.slack: $(VIEWS_SDC)/$(TOP)_%.sdc ;

$(VIEWS_SDC)/$(TOP)_%.readback: $(VIEWS_SDC)/$(TOP)_%.slack $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef \
	  scripts/check_sdc.tcl scripts/slack_summary.tcl $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(VIEWS_LOGS)
	VIEW_CORNERS="$(VIEWS_CORNERS)" VIEW_MODE=$* VIEW_DIR=$(VIEWS) \
	$(PIN) openroad -exit -no_init -threads 4 -log $(VIEWS_LOGS)/readback_$*.log scripts/check_sdc.tcl \
	  > /dev/null 2>&1 || { tail $(VIEWS_LOGS)/readback_$*.log; exit 1; }
	@! grep -E "$(SDC_UNMATCHED)" $(VIEWS_LOGS)/readback_$*.log
	@grep -E "^(ok|FAIL)" $@

check-sdc: $(foreach mode,$(MODES),$(VIEWS_SDC)/$(TOP)_$(mode).readback)

check-pin-order: $(VIEWS)/$(TOP).lef $(PIN_ORDERS)
	$(PYTHON) scripts/check_pin_order.py $(VIEWS)/$(TOP).lef $(filter %.csv,$(PIN_ORDERS))

# arcs on every signal port of every timing model, except on the ports with a
# written reason to have none in that mode
check-liberty: $(VIEWS)/$(TOP).lef $(TIMING_VIEWS)
	$(PYTHON) scripts/check_liberty.py constraints $^

# and the check must fail on a capture model written with the hold from rst_n
# cut, as the port constraints once cut it in every mode
VIEWS_CUT := $(VIEWS)/hold_cut
$(eval $(call view_rule,liberty_capture_ff_hold_cut,liberty,ff,\
	constraints/capture.sdc constraints/views.sdc tests/reset/hold_cut.sdc,$(VIEWS_CUT)/$(TOP)_capture_ff.lib,\
	$(VIEWS)/$(TOP).spef $(SDC_SHARED) tests/reset/hold_cut.sdc,capture))

check-liberty-hold-cut: $(VIEWS)/$(TOP).lef $(VIEWS_CUT)/$(TOP)_capture_ff.lib
	@if $(PYTHON) scripts/check_liberty.py constraints $^ > $(VIEWS_CUT)/check.log; then \
	  cat $(VIEWS_CUT)/check.log; echo "the arc check passed a model without a hold arc on rst_n"; exit 1; fi
	@grep -E "^(FAIL|[0-9]+ passed)" $(VIEWS_CUT)/check.log
	@grep -q "^FAIL  $(TOP)_capture_ff.lib: every input with a setup arc has a hold arc.*without: rst_n" $(VIEWS_CUT)/check.log

check-views: check-sdc check-pin-order check-liberty check-liberty-hold-cut

.PHONY: views check-sdc check-pin-order check-liberty check-liberty-hold-cut check-views
