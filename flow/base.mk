# release 1.1's final database, rebuilt from its own commit as the start of
# a metal-only change
BASE_COMMIT := cb1d6572bacf1ee68bfd11a65b47cfd11c527e31
BASE_THREADS := 8
BASE_SUMS := eco/release-1.1.sha256
BASE_DIR := build/base
BASE_TREE := $(BASE_DIR)/tree
export BASE_FLOW := $(BASE_TREE)/build/flow
export BASE_ODB := $(BASE_FLOW)/6_final.odb
export BASE_DEF := $(BASE_FLOW)/6_final.def
export BASE_GDS := $(BASE_FLOW)/6_final.gds
export BASE_NETLIST := $(BASE_FLOW)/6_final.v
export BASE_CHECKED := $(BASE_DIR)/checked

$(BASE_DIR)/stamp: FORCE
	@flow/stamp.sh $@ $(BASE_COMMIT) THREADS=$(BASE_THREADS) "$(OPENROAD_VERSION)" "$(shell yosys -V)" "$(shell klayout -v)"

# The tree is taken again only when the stamp changed, so an interrupted run
# resumes on the inner flow's own stamps. The inner make gets a clean
# environment because this Makefile exports the flow's settings, and the
# thread count stays at release 1.1's, since detailed routing repeats exactly
# only at a fixed count.
$(BASE_DIR)/built: $(BASE_DIR)/stamp
	@if ! cmp -s $< $(BASE_DIR)/tree.stamp; then \
	  echo "base: taking commit $(BASE_COMMIT) into $(BASE_TREE)"; \
	  rm -rf $(BASE_TREE) $(BASE_DIR)/tree.stamp $(BASE_DIR)/tree.tar && mkdir -p $(BASE_TREE) && \
	  git archive --output=$(BASE_DIR)/tree.tar $(BASE_COMMIT) && \
	  tar -xf $(BASE_DIR)/tree.tar -C $(BASE_TREE) && rm $(BASE_DIR)/tree.tar && \
	  cp $< $(BASE_DIR)/tree.stamp || exit 1; \
	fi
	cd $(BASE_TREE) && env -i PATH="$$PATH" HOME="$$HOME" LANG="$$LANG" TERM="$$TERM" \
	  FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE" \
	  make -j4 final THREADS=$(BASE_THREADS) $(if $(CPUS),CPUS=$(CPUS))
	touch $@

# compare a flow folder's final netlist and DEF with a checksum file
define base_compare
for name in 6_final.v 6_final.def; do \
  recorded=$$(awk -v name=$$name '/^[ \t]*#/ { next } { sub(/^\*/, "", $$2) } $$2 == name { print $$1; exit }' $(2)); \
  if [ -z "$$recorded" ]; then echo "base check: $(2) holds no checksum of $$name"; exit 1; fi; \
  if [ ! -f $(1)/$$name ]; then echo "base check: $(1)/$$name is missing"; exit 1; fi; \
  actual=$$(sha256sum < $(1)/$$name | cut -d' ' -f1); \
  if [ "$$actual" != "$$recorded" ]; then \
    echo "base check: $(1)/$$name differs from release 1.1 (sha256 $$actual, recorded $$recorded)"; exit 1; \
  fi; \
  echo "base check: $$name equals release 1.1"; \
done
endef

$(BASE_CHECKED): $(BASE_DIR)/built $(BASE_SUMS)
	@rm -f $@
	@$(call base_compare,$(BASE_FLOW),$(BASE_SUMS))
	@touch $@

$(BASE_ODB) $(BASE_DEF) $(BASE_GDS) $(BASE_NETLIST): $(BASE_CHECKED) ;

base: $(BASE_CHECKED)

# the comparison must stop on a copy of the base with one byte of the DEF
# changed, after passing the unchanged copy
BASE_CHANGED_FROM ?= $(BASE_FLOW)
check-base-changed: $(BASE_CHANGED_FROM)/6_final.v $(BASE_CHANGED_FROM)/6_final.def $(BASE_SUMS)
	rm -rf $(BASE_DIR)/changed && mkdir -p $(BASE_DIR)/changed
	cp $(BASE_CHANGED_FROM)/6_final.v $(BASE_CHANGED_FROM)/6_final.def $(BASE_DIR)/changed/
	@$(call base_compare,$(BASE_DIR)/changed,$(BASE_SUMS))
	$(PYTHON) -c 'import sys; f = open(sys.argv[1], "r+b"); f.seek(4096); old = f.read(1); f.seek(4096); f.write(bytes([old[0] ^ 1]))' \
	  $(BASE_DIR)/changed/6_final.def
	@if ( $(call base_compare,$(BASE_DIR)/changed,$(BASE_SUMS)) ) > $(BASE_DIR)/changed/compare.log 2>&1; then \
	  cat $(BASE_DIR)/changed/compare.log; echo "base check passed a changed DEF"; exit 1; fi
	@cat $(BASE_DIR)/changed/compare.log
	@grep -q "changed/6_final.def differs from release 1.1" $(BASE_DIR)/changed/compare.log

.PHONY: base check-base-changed

# changed masks between two releases' GDS; a change in any layer other than
# metal and via up to M7, or in the placed cells, fails
OLD_GDS ?= $(BASE_GDS)
NEW_GDS ?= $(FINAL).gds
MASK_LIST ?= $(ECO)/mask_list.csv
mask-list: $(OLD_GDS) $(NEW_GDS)
	@mkdir -p $(dir $(MASK_LIST))
	$(PIN) $(PYTHON_EXE) scripts/compare_masks.py $(OLD_GDS) $(NEW_GDS) --table $(MASK_LIST)

# the comparison must fail on a copy of the GDS with one placed cell moved
MASK_CHECK_GDS ?= $(BASE_GDS)
check-masks-moved: $(MASK_CHECK_GDS)
	@mkdir -p build/masks
	$(PIN) $(PYTHON_EXE) tests/masks/edit_gds.py move-cell $(MASK_CHECK_GDS) build/masks/moved.gds
	@$(PIN) $(PYTHON_EXE) scripts/compare_masks.py $(MASK_CHECK_GDS) build/masks/moved.gds > build/masks/moved.log 2>&1; \
	status=$$?; cat build/masks/moved.log; \
	test $$status = 1 && grep -q "^FAIL  placed cells" build/masks/moved.log

.PHONY: mask-list check-masks-moved
