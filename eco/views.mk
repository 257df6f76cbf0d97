# views that must stay as in release 1.1: the LEF, the pins, the pin orders,
# the chain tables and the unused entries of the spare table
COMPARED_VIEWS := $(TOP).lef $(TOP)_pins.csv $(notdir $(PIN_ORDERS)) $(notdir $(SCAN_TABLES)) $(notdir $(SPARE_TABLE))
BASE_VIEWS := $(BASE_TREE)/build/views
COMPARE_REPORT := $(VIEWS)/compare_release_1.1.txt

# release 1.1's own scripts write its views from its final database, with the
# same clean environment and thread count as the base's build, so that none
# of the base's stages is taken as changed
base-views: $(BASE_CHECKED)
	cd $(BASE_TREE) && env -i PATH="$$PATH" HOME="$$HOME" LANG="$$LANG" TERM="$$TERM" \
	  FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE" \
	  make -j4 $(addprefix build/views/,$(COMPARED_VIEWS)) THREADS=$(BASE_THREADS) $(if $(CPUS),CPUS=$(CPUS))

$(addprefix $(BASE_VIEWS)/,$(COMPARED_VIEWS)): base-views ;

compare-views: $(addprefix $(BASE_VIEWS)/,$(COMPARED_VIEWS)) $(addprefix $(VIEWS)/,$(COMPARED_VIEWS)) $(VIEWS_SPARES_USED)
	$(PIN) $(PYTHON) scripts/compare_views.py $(BASE_VIEWS) $(VIEWS) $(COMPARED_VIEWS) \
	  --used $(VIEWS_SPARES_USED) --report $(COMPARE_REPORT)

# the comparison must fail on a copy of the views with one pin moved, after
# passing the unchanged copy
VIEWS_MOVED_FROM ?= $(BASE_VIEWS)
VIEWS_MOVED := build/views_moved
check-views-moved: $(addprefix $(VIEWS_MOVED_FROM)/,$(COMPARED_VIEWS))
	rm -rf $(VIEWS_MOVED) && mkdir -p $(VIEWS_MOVED)
	cp $^ $(VIEWS_MOVED)/
	$(PIN) $(PYTHON) scripts/compare_views.py $(VIEWS_MOVED_FROM) $(VIEWS_MOVED) $(COMPARED_VIEWS)
	awk -F, -v OFS=, 'NR == 2 { $$5 = sprintf("%.3f", $$5 + 0.672) } 1' $(VIEWS_MOVED_FROM)/$(TOP)_pins.csv \
	  > $(VIEWS_MOVED)/$(TOP)_pins.csv
	@if $(PIN) $(PYTHON) scripts/compare_views.py $(VIEWS_MOVED_FROM) $(VIEWS_MOVED) $(COMPARED_VIEWS) \
	    --report $(VIEWS_MOVED)/compare.txt; then echo "view comparison passed a moved pin"; exit 1; fi
	@grep -q "^FAIL  $(TOP)_pins.csv: differs at line 2" $(VIEWS_MOVED)/compare.txt

.PHONY: base-views compare-views check-views-moved
