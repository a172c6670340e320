# --------------------------------------------------------------------------
# eco.mk
# Earlier releases, frozen tables and patch checks
# --------------------------------------------------------------------------

# rtl/, tb/ and model/ hold the sources of the newest release. The layouts
# of earlier releases rebuild from rtl/ with the frozen copies, under
# releases/, of the files that later releases changed; the design files
# of their sign-off configurations name them.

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
# Release 1.2
# ==========================================================================

# The patch stages of 1.2, from which the metal-only stage of 1.3 starts,
# against the checksums of the 1.2 clean run in runs/stage_checksums_1_2.txt
RELEASE_1_2_STAGES := patch

.PHONY: layouts-1.2 compare-1.2
layouts-1.2: patch-top

compare-1.2:
	$(PYTHON) scripts/stage_checksums.py write --build $(CTT_BUILD) --stages $(RELEASE_1_2_STAGES) \
	  --out $(CTT_BUILD)/stage_checksums_1_2.txt
	$(PYTHON) scripts/stage_checksums.py compare $(CTT_BUILD)/stage_checksums_1_2.txt runs/stage_checksums_1_2.txt

# ==========================================================================
# Release 1.3
# ==========================================================================

# The metal stages of 1.3, against the checksums of its clean run in
# runs/stage_checksums_1_3.txt: the base of the next release's change
RELEASE_1_3_STAGES := metal

.PHONY: compare-1.3
compare-1.3:
	$(PYTHON) scripts/stage_checksums.py write --build $(CTT_BUILD) --stages $(RELEASE_1_3_STAGES) \
	  --out $(CTT_BUILD)/stage_checksums_1_3.txt
	$(PYTHON) scripts/stage_checksums.py compare $(CTT_BUILD)/stage_checksums_1_3.txt runs/stage_checksums_1_3.txt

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

# ==========================================================================
# Change list of the metal-only ECO
# ==========================================================================

# The list in eco/ is written from the 1.2 patched slice. The nets it
# starts from are the old clear of DUPLICATES (core reset or a write), its
# inverse and the inverted core reset, as the 1.2 patch named them.
METAL_LIST     := eco/duplicates_halves.txt
METAL_LAYOUT   := $(CTT_BUILD)/ctt_slice/patch
METAL_CHECKS   := $(CTT_BUILD)/checks/metal_change
METAL_ANCHORS  := --clear eco_net_50 --keep eco_net_51 --reset-inverted eco_net_4 \
                  --low-bit 'u_ring_node.data[0]' --high-bit 'u_ring_node.data[16]' \
                  --low-half u_regs.dup_capsules --high-half u_regs.dup_completions
METAL_WRITE     = $(PYTHON) scripts/metal_change.py write --netlist $(METAL_LAYOUT)/ctt_slice.v \
                  --def $(METAL_LAYOUT)/ctt_slice.def $(METAL_ANCHORS)

.PHONY: metal-change metal-change-check metal-change-bad
metal-change:
	$(METAL_WRITE) --out $(METAL_LIST)

# The committed list is the one the generator writes, and it fits the layout
metal-change-check:
	@mkdir -p $(METAL_CHECKS)
	$(METAL_WRITE) --out $(METAL_CHECKS)/written.txt
	@diff -u $(METAL_LIST) $(METAL_CHECKS)/written.txt \
	  || { echo "$(METAL_LIST) differs from what scripts/metal_change.py writes"; exit 1; }
	$(PYTHON) scripts/metal_change.py check --netlist $(METAL_LAYOUT)/ctt_slice.v --list $(METAL_LIST)

# A list whose moved pin is not on the net it names must be refused
metal-change-bad: metal-change-check
	sed -f tests/cases/metal_change/wrong_net.sed $(METAL_LIST) > $(METAL_CHECKS)/wrong_net.txt
	@! cmp -s $(METAL_LIST) $(METAL_CHECKS)/wrong_net.txt || { echo "the bad case changed nothing"; exit 1; }
	@if $(PYTHON) scripts/metal_change.py check --netlist $(METAL_LAYOUT)/ctt_slice.v \
	    --list $(METAL_CHECKS)/wrong_net.txt > $(METAL_CHECKS)/wrong_net.log 2>&1; then \
	  echo "the change list check passed a pin on the wrong net"; exit 1; fi
	@grep -q 'eco_37/C is on eco_net_50, not on eco_net_51' $(METAL_CHECKS)/wrong_net.log \
	  || { cat $(METAL_CHECKS)/wrong_net.log; echo "the change list check failed for another reason"; exit 1; }
	@echo "metal-change: the pin on the wrong net is refused as it must be"

# ==========================================================================
# Top of release 1.3
# ==========================================================================

# The metal-only change stays inside the slice, so the 1.3 top's DEF must
# be the 1.2 top's. The same comparison on the slice, which did change,
# must fail.
TOP_SAME_DIR := $(CTT_BUILD)/checks/top_same

.PHONY: compare-1.3-top compare-1.3-top-bad
define same_as_1_2
grep '^$(1) metal ' $(TOP_SAME_DIR)/metal.txt | sed 's/ metal / patch /' > $(TOP_SAME_DIR)/$(1)_metal.txt; \
grep '^$(1) patch ' runs/stage_checksums_1_2.txt > $(TOP_SAME_DIR)/$(1)_1_2.txt; \
test -s $(TOP_SAME_DIR)/$(1)_metal.txt && test -s $(TOP_SAME_DIR)/$(1)_1_2.txt && \
$(PYTHON) scripts/stage_checksums.py compare $(TOP_SAME_DIR)/$(1)_metal.txt $(TOP_SAME_DIR)/$(1)_1_2.txt
endef

compare-1.3-top:
	@mkdir -p $(TOP_SAME_DIR)
	$(PYTHON) scripts/stage_checksums.py write --build $(CTT_BUILD) --stages metal --out $(TOP_SAME_DIR)/metal.txt
	@$(call same_as_1_2,ctt_top)

compare-1.3-top-bad: compare-1.3-top
	@if ( $(call same_as_1_2,ctt_slice) ) > $(TOP_SAME_DIR)/slice.log 2>&1; then \
	  cat $(TOP_SAME_DIR)/slice.log; echo "the comparison passed the rewired slice"; exit 1; fi
	@grep -q '^FAIL compare' $(TOP_SAME_DIR)/slice.log \
	  || { cat $(TOP_SAME_DIR)/slice.log; echo "the comparison failed the slice for another reason"; exit 1; }
	@echo "compare-1.3-top: the rewired slice differs from 1.2, as it must"
