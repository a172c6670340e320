# --------------------------------------------------------------------------
# eco.mk
# Sources of the release 1.2 change
# --------------------------------------------------------------------------
#
# rtl/, tb/ and model/ stay as release 1.1 froze them, so that the 1.1
# layouts rebuild. The change stands as patches in eco/, which this rule
# applies, in name order, to a copy under build/eco/src.

ECO_SRC     := $(CTT_BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl tb model macros
ECO_FILES    = $(sort $(shell find $(ECO_TREES) -type f -not -name '*.pyc'))

.PHONY: eco-sources eco-always
eco-sources: $(ECO_SRC)/applied

eco-always:

# The copy is made again only when a source or a patch changes its content
$(ECO_SRC)/inputs.hash: eco-always
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_FILES) $(ECO_PATCHES) mk/eco.mk > $@.inputs
	@sha256sum < $@.inputs | cut -c1-16 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.hash
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r --parents $(ECO_FILES) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC).new --no-backup-if-mismatch -r - < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cp $< $(ECO_SRC).new/inputs.hash
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

# ==========================================================================
# Release 1.1
# ==========================================================================

# The 1.1 layouts, from which the patch stages start, build from the
# checkout as before; compare-1.1 holds their stage DEFs to the checksums
# of the release in runs/stage_checksums_1_1.txt
RELEASE_1_1_STAGES := floorplan,place,clock,route,eco,final

.PHONY: layouts-1.1 compare-1.1
layouts-1.1: final-top

compare-1.1:
	$(PYTHON) scripts/stage_checksums.py write --build $(CTT_BUILD) --stages $(RELEASE_1_1_STAGES) \
	  --out $(CTT_BUILD)/stage_checksums_1_1.txt
	$(PYTHON) scripts/stage_checksums.py compare $(CTT_BUILD)/stage_checksums_1_1.txt runs/stage_checksums_1_1.txt

# ==========================================================================
# Frozen table of the patched slice
# ==========================================================================

# The cells that the patch removes stand in the frozen table's except list
# of the slice's ECO configuration. frozen-except writes them there;
# frozen-except-check fails where they differ, and must fail on a list
# with one cell more.
FROZEN_REMOVED := $(CTT_BUILD)/ctt_slice/patch/removed.txt
FROZEN_CONFIG  := signoff/ctt_slice_eco.toml
FROZEN_BAD_DIR := $(CTT_BUILD)/checks/frozen_except

.PHONY: frozen-except frozen-except-check frozen-except-bad
frozen-except:
	$(PYTHON) scripts/frozen_except.py $(FROZEN_REMOVED) $(FROZEN_CONFIG)

frozen-except-check:
	$(PYTHON) scripts/frozen_except.py --check $(FROZEN_REMOVED) $(FROZEN_CONFIG)

frozen-except-bad: frozen-except-check
	@mkdir -p $(FROZEN_BAD_DIR)
	sed -f tests/cases/frozen_except/extra_cell.sed $(FROZEN_REMOVED) > $(FROZEN_BAD_DIR)/removed.txt
	@if $(PYTHON) scripts/frozen_except.py --check $(FROZEN_BAD_DIR)/removed.txt $(FROZEN_CONFIG) \
	    > $(FROZEN_BAD_DIR)/check.log 2>&1; then \
	  cat $(FROZEN_BAD_DIR)/check.log; echo "frozen-except-check passed an unlisted cell"; exit 1; fi
	@grep -q '^  u_ring_node._999_: removed by the patch, not listed$$' $(FROZEN_BAD_DIR)/check.log \
	  || { cat $(FROZEN_BAD_DIR)/check.log; echo "frozen-except-check failed for another reason"; exit 1; }
	@echo "frozen-except-check: the unlisted cell fails as it must"

# ==========================================================================
# Patch of the slice
# ==========================================================================

# The patch only adds state: a new netlist that drops a register of the
# layout must stop it
ECO_PATCH_BAD := $(CTT_BUILD)/checks/eco_patch
ECO_PATCH_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: eco-patch-bad
eco-patch-bad:
	@mkdir -p $(ECO_PATCH_BAD)
	sed -f tests/cases/eco_patch/dropped_register.sed $(CTT_BUILD)/ctt_slice/resynth/ctt_slice.v > $(ECO_PATCH_BAD)/ctt_slice.v
	@! grep -q 'read_hold\[5\]' $(ECO_PATCH_BAD)/ctt_slice.v || { echo "the register of the bad case is still there"; exit 1; }
	@if $(PYTHON) scripts/eco_patch.py --new $(ECO_PATCH_BAD)/ctt_slice.v --layout $(CTT_BUILD)/ctt_slice/final/ctt_slice.v \
	    --lef $(ECO_PATCH_LEFS) --out $(ECO_PATCH_BAD)/patch.txt --summary $(ECO_PATCH_BAD)/summary.txt \
	    > $(ECO_PATCH_BAD)/patch.log 2>&1; then \
	  echo "the patch passed a netlist that drops a register"; exit 1; fi
	@grep -q 'eco_patch: the new netlist drops 1 registers, such as u_ring_node.read_hold\\\[5\\\]' $(ECO_PATCH_BAD)/patch.log \
	  || { cat $(ECO_PATCH_BAD)/patch.log; echo "the patch failed the dropped register for another reason"; exit 1; }
	@echo "eco-patch: the dropped register stops the patch as it must"
