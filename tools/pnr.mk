# --------------------------------------------------------------------------
# pnr.mk
# Floorplan and placement rules of both levels
# --------------------------------------------------------------------------
#
# Targets: floorplan-slice, place-slice, views-slice, floorplan-top,
# place-top, picture-slice, picture-top, check-floorplan,
# check-floorplan-bad, check-floorplan-top-bad. Paths count from the
# project's root.

# ==========================================================================
# Tools
# ==========================================================================

PNR         ?= laypnr
PNR_GUI     ?= openroad
PNR_THREADS ?= 8
PYTHON      ?= python3
CTT_BUILD   ?= build

PNR_COMMON  := $(sort $(wildcard flow/common/*.tcl))
PNR_SDC_ALL := constraints/ctt_margins.sdc constraints/ctt_crossings.sdc /opt/signoff/sdc.tcl
PNR_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

# $(call pnr_stamp,FILE,INPUTS,WORDS) writes the hash of the tool version,
# the words and the inputs' contents to FILE, and touches FILE only when
# the hash changes, so that a stage runs again only on new content.
define pnr_stamp
	@mkdir -p $(dir $(1))
	@{ $(PNR) --version && echo '$(3)' && sha256sum $(2); } > $(1).inputs || { rm -f $(1).inputs; exit 1; }
	@sha256sum < $(1).inputs | cut -c1-16 > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# $(call pnr_run,SCRIPT,DIR,ENV) runs one stage and keeps its log in DIR
define pnr_run
	@mkdir -p $(2)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	  env PNR_THREADS=$(PNR_THREADS) $(3) $(PNR) -threads $(PNR_THREADS) -exit $(1) > $(2)/stage.log 2>&1 \
	  || { tail -n 30 $(2)/stage.log; exit 1; }; \
	  echo "layout: $(1) took $$(( $$(date +%s) - start )) s" | tee $(2)/stage.time
endef

.PHONY: pnr-always
pnr-always:

# ==========================================================================
# Slice
# ==========================================================================

SLICE_DIR      := $(CTT_BUILD)/ctt_slice
SLICE_SYNTH_V  := $(SLICE_DIR)/synth/ctt_slice.v
SLICE_SDC_ALL  := constraints/ctt_slice_func.sdc constraints/ctt_slice.sdc $(PNR_SDC_ALL)
SLICE_FLOW     := $(PNR_COMMON) flow/ctt_slice/setup.tcl

.PHONY: floorplan-slice place-slice views-slice
floorplan-slice: $(SLICE_DIR)/floorplan/ctt_slice.odb
place-slice:     $(SLICE_DIR)/place/ctt_slice.odb
views-slice:  $(SLICE_DIR)/views/ctt_slice.lef

$(SLICE_DIR)/floorplan/inputs.hash: $(SLICE_SYNTH_V) pnr-always
	$(call pnr_stamp,$@,$(SLICE_SYNTH_V) $(SLICE_SDC_ALL) $(SLICE_FLOW) flow/ctt_slice/floorplan.tcl,threads=$(PNR_THREADS))

$(SLICE_DIR)/floorplan/ctt_slice.odb: $(SLICE_DIR)/floorplan/inputs.hash
	$(call pnr_run,flow/ctt_slice/floorplan.tcl,$(SLICE_DIR)/floorplan)

$(SLICE_DIR)/place/inputs.hash: $(SLICE_DIR)/floorplan/ctt_slice.odb pnr-always
	$(call pnr_stamp,$@,$< $(SLICE_SDC_ALL) $(SLICE_FLOW) flow/ctt_slice/place.tcl,threads=$(PNR_THREADS))

$(SLICE_DIR)/place/ctt_slice.odb: $(SLICE_DIR)/place/inputs.hash
	$(call pnr_run,flow/ctt_slice/place.tcl,$(SLICE_DIR)/place)

# One session a corner; the slow one also writes the abstract
# The slice's views come from its routed layout (tools/pnr_back.mk)

# ==========================================================================
# Top
# ==========================================================================

TOP_DIR      := $(CTT_BUILD)/ctt_top
TOP_SYNTH_V  := $(TOP_DIR)/synth/ctt_top.v
TOP_SDC_ALL  := constraints/ctt_top_func.sdc constraints/ctt_top.sdc $(PNR_SDC_ALL)
TOP_FLOW     := $(PNR_COMMON) flow/ctt_top/setup.tcl
SLICE_VIEWS  := $(SLICE_DIR)/views/ctt_slice.lef $(SLICE_DIR)/views/ctt_slice_slow.lib

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_DIR)/floorplan/ctt_top.odb
place-top:     $(TOP_DIR)/place/ctt_top.odb

$(TOP_DIR)/floorplan/inputs.hash: $(TOP_SYNTH_V) $(SLICE_DIR)/views/ctt_slice.lef doc/pins.rst pnr-always
	$(call pnr_stamp,$@,$(TOP_SYNTH_V) $(SLICE_VIEWS) $(TOP_SDC_ALL) $(TOP_FLOW) flow/ctt_top/floorplan.tcl doc/pins.rst,threads=$(PNR_THREADS))

$(TOP_DIR)/floorplan/ctt_top.odb: $(TOP_DIR)/floorplan/inputs.hash
	$(call pnr_run,flow/ctt_top/floorplan.tcl,$(TOP_DIR)/floorplan)

$(TOP_DIR)/place/inputs.hash: $(TOP_DIR)/floorplan/ctt_top.odb pnr-always
	$(call pnr_stamp,$@,$< $(SLICE_VIEWS) $(TOP_SDC_ALL) $(TOP_FLOW) flow/ctt_top/place.tcl,threads=$(PNR_THREADS))

$(TOP_DIR)/place/ctt_top.odb: $(TOP_DIR)/place/inputs.hash
	$(call pnr_run,flow/ctt_top/place.tcl,$(TOP_DIR)/place)

# ==========================================================================
# Pictures
# ==========================================================================

# $(call pnr_picture,DEF,LEFS,PNG,WIDTH) draws a saved stage offscreen
define pnr_picture
	@mkdir -p $(dir $(3))
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE_PNG=$(abspath $(3)) \
	  PICTURE_WIDTH=$(4) timeout 300 $(PNR_GUI) -gui -no_splash -no_settings flow/common/picture.tcl \
	  > $(3).log 2>&1 || { tail -n 20 $(3).log; exit 1; }
	@magick $(3) -colors 16 -set comment "Generated by flow/common/picture.tcl through tools/pnr.mk" PNG8:$(3) && rm -f $(3).log
	@test -s $(3) || { echo "$(3) was not written"; exit 1; }
endef

SLICE_PICTURE := doc/images/ctt_slice_place.png
TOP_PICTURE   := $(TOP_DIR)/place/ctt_top.png

.PHONY: picture-slice picture-top
picture-slice: $(SLICE_PICTURE)
picture-top:   $(TOP_PICTURE)

$(SLICE_DIR)/place/picture.hash: $(SLICE_DIR)/place/ctt_slice.odb pnr-always
	$(call pnr_stamp,$@,$(SLICE_DIR)/place/ctt_slice.def flow/common/picture.tcl,width=900)

$(SLICE_PICTURE): $(SLICE_DIR)/place/picture.hash
	$(call pnr_picture,$(SLICE_DIR)/place/ctt_slice.def,$(PNR_LEF_DIR)/fakeregfile_128x64.lef,$@,900)

$(TOP_DIR)/place/picture.hash: $(TOP_DIR)/place/ctt_top.odb pnr-always
	$(call pnr_stamp,$@,$(TOP_DIR)/place/ctt_top.def flow/common/picture.tcl,width=2400)

$(TOP_PICTURE): $(TOP_DIR)/place/picture.hash
	$(call pnr_picture,$(TOP_DIR)/place/ctt_top.def,$(PNR_LEF_DIR)/fakeregfile_128x64.lef \
	  $(PNR_LEF_DIR)/fakeram7_64x256.lef $(abspath $(SLICE_DIR)/views/ctt_slice.lef),$@,2400)

# ==========================================================================
# Checks
# ==========================================================================

CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad
check-floorplan: check-floorplan-slice check-floorplan-top check-floorplan-bad check-floorplan-top-bad

check-floorplan-slice: $(SLICE_DIR)/place/ctt_slice.odb $(SLICE_DIR)/views/ctt_slice.lef
	$(CHECK_FLOORPLAN) --level slice \
	  --floorplan $(SLICE_DIR)/floorplan/ctt_slice.def --placed $(SLICE_DIR)/place/ctt_slice.def \
	  --abstract $(SLICE_DIR)/views/ctt_slice.lef

check-floorplan-top: $(TOP_DIR)/place/ctt_top.odb
	$(CHECK_FLOORPLAN) --level top \
	  --floorplan $(TOP_DIR)/floorplan/ctt_top.def --placed $(TOP_DIR)/place/ctt_top.def \
	  --lef $(SLICE_DIR)/views/ctt_slice.lef

# A top floorplan spread to 6:1 with a 14 um channel west of slice 3, and
# the north wheel bank of the west column moved onto the south one, must
# fail the outline, the channel and the block spacing, and the real one
# must pass them
TOP_BAD_DIR := $(CTT_BUILD)/check_floorplan/top_bad
.PHONY: check-floorplan-top-bad
check-floorplan-top-bad: $(TOP_DIR)/floorplan/ctt_top.odb
	@mkdir -p $(TOP_BAD_DIR)
	@awk '/^DIEAREA/ { $$7 = 6 * $$8 } /^ *- u_slice3 / { $$7 += 4000 } \
	  /^ *- u_timer_wheel.u_wheel_bank2.u_macro / { $$8 -= 720 } { print }' \
	  $(TOP_DIR)/floorplan/ctt_top.def > $(TOP_BAD_DIR)/ctt_top.def
	@if $(CHECK_FLOORPLAN) --level top --checks outline,macros --floorplan $(TOP_BAD_DIR)/ctt_top.def \
	    --lef $(SLICE_DIR)/views/ctt_slice.lef > $(TOP_BAD_DIR)/check.log 2>&1; then \
	  cat $(TOP_BAD_DIR)/check.log; echo "check_floorplan passed the bad top"; exit 1; fi
	@grep -q "^FAIL outline" $(TOP_BAD_DIR)/check.log && grep -q "^FAIL macros .*channel west of u_slice3" $(TOP_BAD_DIR)/check.log \
	  && grep -q "^FAIL macros .*u_wheel_bank0.u_macro and .*u_wheel_bank2.u_macro stand less than" $(TOP_BAD_DIR)/check.log \
	  || { cat $(TOP_BAD_DIR)/check.log; echo "the bad top failed for other reasons"; exit 1; }
	@$(CHECK_FLOORPLAN) --level top --checks outline,macros --floorplan $(TOP_DIR)/floorplan/ctt_top.def \
	  --lef $(SLICE_DIR)/views/ctt_slice.lef > $(TOP_BAD_DIR)/good.log 2>&1 \
	  || { cat $(TOP_BAD_DIR)/good.log; echo "check_floorplan failed the real top"; exit 1; }
	@cat $(TOP_BAD_DIR)/check.log
	@echo "check_floorplan: the bad top fails on outline and channel, the real one passes"

# The bad case must fail, and for the reasons it was made with
check-floorplan-bad:
	@mkdir -p $(CTT_BUILD)/check_floorplan
	@if $(CHECK_FLOORPLAN) --level slice --checks macros,pins \
	    --floorplan tests/cases/check_floorplan/slice_bad.def \
	    > $(CTT_BUILD)/check_floorplan/slice_bad.log 2>&1; then \
	  cat $(CTT_BUILD)/check_floorplan/slice_bad.log; \
	  echo "check_floorplan passed the bad case"; exit 1; fi
	@grep -q "^FAIL macros" $(CTT_BUILD)/check_floorplan/slice_bad.log \
	  && grep -q "^FAIL pins" $(CTT_BUILD)/check_floorplan/slice_bad.log \
	  || { cat $(CTT_BUILD)/check_floorplan/slice_bad.log; echo "the bad case failed for other reasons"; exit 1; }
	@$(CHECK_FLOORPLAN) --level slice --checks macros,pins \
	  --floorplan tests/cases/check_floorplan/slice_good.def > $(CTT_BUILD)/check_floorplan/slice_good.log 2>&1 \
	  || { cat $(CTT_BUILD)/check_floorplan/slice_good.log; echo "check_floorplan failed the good case"; exit 1; }
	@echo "check_floorplan: the bad case fails on macros and pins, the good case passes"

# Placed slice: constraints that match nothing, unconstrained endpoints,
# illegal macros and open supplies fail the flow
.PHONY: check-place-slice check-place-slice-bad
check-place-slice: $(SLICE_DIR)/place/ctt_slice.odb
	$(call pnr_run,flow/ctt_slice/check.tcl,$(SLICE_DIR)/check,)
	@cat $(SLICE_DIR)/check/summary.txt

# The same checks on constraints with one name that matches nothing: must fail
check-place-slice-bad: $(SLICE_DIR)/place/ctt_slice.odb
	@mkdir -p $(CTT_BUILD)/check_place_bad
	@if env PNR_SDC=$(abspath tests/cases/place_checks/unmatched.sdc) PNR_THREADS=$(PNR_THREADS) \
	    $(PNR) -threads $(PNR_THREADS) -exit flow/ctt_slice/check.tcl > $(CTT_BUILD)/check_place_bad/stage.log 2>&1; then \
	  echo "the placement checks passed constraints that match nothing"; exit 1; fi
	@grep -q "^FAIL constraints" $(CTT_BUILD)/check_place_bad/stage.log \
	  || { tail -n 20 $(CTT_BUILD)/check_place_bad/stage.log; echo "the bad case failed for another reason"; exit 1; }
	@echo "placement checks: the bad constraints fail as they must"
