# database, modes and corners
VIEWS := build/views
VIEWS_ODB ?= $(BUILD)/6_final.odb
VIEWS_TIMING_MODES ?= func
VIEWS_CORNERS := ss ff
VIEWS_SDC := $(VIEWS)/sdc
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_STAMPS := $(VIEWS)/stamps
VIEW_INPUTS = $(VIEWS_ODB) flow/views.tcl "$(OPENROAD_VERSION)" "$(LEF_FILES)" \
	$(call settings,MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER)

# name, view, corners, constraints read, output, further inputs, mode
define view_rule
$(VIEWS_STAMPS)/$(1): $(VIEWS_ODB) FORCE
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

# constraints of every mode as the tool resolves them, and as written
$(foreach mode,$(MODES),$(eval $(call view_rule,sdc_$(mode),sdc,ss ff,$(call mode_sdc,$(mode)),\
	$(VIEWS_SDC)/$(TOP)_$(mode).sdc,,$(mode))))

$(VIEWS_SDC)/source/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

VIEW_FILES := $(VIEWS)/$(TOP).lef \
	$(foreach mode,$(VIEWS_TIMING_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib)) \
	$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP)_pins.csv \
	$(foreach mode,$(MODES),$(VIEWS_SDC)/$(TOP)_$(mode).sdc) \
	$(foreach file,$(MODES) $(basename $(notdir $(SDC_SHARED))),$(VIEWS_SDC)/source/$(file).sdc)

views: $(VIEW_FILES)
	@ls -l $^

.PHONY: views
