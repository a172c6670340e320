# --------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels and their read-back
# --------------------------------------------------------------------------
#
# Targets: handoff, handoff-readback, handoff-bad (handoff-readback-bad,
# handoff-views-bad, handoff-manifest-bad). Included after tools/pnr.mk,
# tools/pnr_back.mk and tools/pnr_top_back.mk, whose variables and stamp
# macros these rules use. The views come from the rewired layouts under
# $(CTT_BUILD) and go to $(CTT_BUILD)/handoff; each session runs again only
# when the hash of its inputs changes. To use layouts built elsewhere
# without rebuilding them, pass -o for each of HANDOFF_LAYOUTS.

# ==========================================================================
# Tools
# ==========================================================================

PNR            ?= laypnr
PNR_THREADS    ?= 8
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# ==========================================================================
# Files
# ==========================================================================

HANDOFF_DIR     := $(CTT_BUILD)/handoff
HANDOFF_TOP     := $(HANDOFF_DIR)/ctt_top
HANDOFF_SLICE   := $(HANDOFF_DIR)/ctt_slice
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_TECH    := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_CASES   := tests/cases/handoff

# The finished layouts, which make builds from a clean checkout
HANDOFF_LAYOUTS := $(TOP_DIR)/final/ctt_top.odb $(TOP_DIR)/final/ctt_top.gds \
                   $(SLICE_DIR)/final/ctt_slice.odb $(SLICE_DIR)/final/ctt_slice.gds \
                   $(SLICE_DIR)/views/ctt_slice.lef

handoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# Every file of the hand-off, from $(HANDOFF_DIR)
handoff_level_files = $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1).v $(1)/$(1).pg.v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc)
HANDOFF_FILES := $(call handoff_level_files,ctt_top) $(call handoff_level_files,ctt_slice)

# The slice's own views are copied as the slice flow wrote them
HANDOFF_SLICE_COPIES := $(addprefix $(HANDOFF_SLICE)/,ctt_slice.lef \
                          $(foreach corner,$(HANDOFF_CORNERS),ctt_slice_$(corner).lib ctt_slice_$(corner).spef))
HANDOFF_SLICE_SOURCES := $(patsubst $(HANDOFF_SLICE)/%,$(SLICE_DIR)/views/%,$(HANDOFF_SLICE_COPIES))

HANDOFF_TOP_ENV   := PNR_BUILD=$(abspath $(TOP_DIR)) PNR_SLICE_VIEWS=$(abspath $(SLICE_DIR)/views) HANDOFF_STAGE=final
HANDOFF_SLICE_ENV := PNR_BUILD=$(abspath $(SLICE_DIR)) HANDOFF_STAGE=final

# The stamps come from pattern rules and must outlive the run
HANDOFF_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views_$(corner)/inputs.hash) \
                  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/ctt_top_$(mode)/inputs.hash \
                    $(HANDOFF_WORK)/ctt_slice_$(mode)/inputs.hash)
.SECONDARY: $(HANDOFF_STAMPS)

# ==========================================================================
# Top: timing views, parasitics and abstract
# ==========================================================================

# One session a corner; the slow one also writes the abstract

$(HANDOFF_WORK)/views_%/inputs.hash: $(TOP_DIR)/final/ctt_top.odb $(SLICE_DIR)/views/ctt_slice.lef pnr-always
	$(call pnr_stamp,$@,$< $(SLICE_DIR)/views/ctt_slice_$*.lib $(TOP_SDC_ALL) $(TOP_FLOW) \
	  flow/handoff/top_views.tcl,threads=$(PNR_THREADS) corner=$*)

$(HANDOFF_TOP)/ctt_top_%.lib: $(HANDOFF_WORK)/views_%/inputs.hash
	$(call pnr_run,flow/handoff/top_views.tcl,$(HANDOFF_WORK)/views_$*,$(HANDOFF_TOP_ENV) \
	  PNR_CORNER=$(call handoff_corner,$*) HANDOFF_OUT=$(abspath $(HANDOFF_TOP)))

# ==========================================================================
# Both levels: netlists and mode constraints
# ==========================================================================

# One session a mode; the func one also writes the netlists
$(HANDOFF_WORK)/ctt_top_%/inputs.hash: $(TOP_DIR)/final/ctt_top.odb $(SLICE_DIR)/views/ctt_slice.lef pnr-always
	$(call pnr_stamp,$@,$< $(SLICE_DIR)/views/ctt_slice_slow.lib constraints/ctt_top_$*.sdc $(TOP_SDC_ALL) \
	  $(TOP_FLOW) flow/handoff/modes.tcl,threads=$(PNR_THREADS) mode=$*)

$(HANDOFF_TOP)/ctt_top_%.sdc: $(HANDOFF_WORK)/ctt_top_%/inputs.hash
	$(call pnr_run,flow/handoff/modes.tcl,$(HANDOFF_WORK)/ctt_top_$*,$(HANDOFF_TOP_ENV) \
	  HANDOFF_LEVEL=ctt_top HANDOFF_MODE=$* HANDOFF_OUT=$(abspath $(HANDOFF_TOP)))

$(HANDOFF_WORK)/ctt_slice_%/inputs.hash: $(SLICE_DIR)/final/ctt_slice.odb pnr-always
	$(call pnr_stamp,$@,$< constraints/ctt_slice_$*.sdc $(SLICE_SDC_ALL) $(SLICE_FLOW) \
	  flow/handoff/modes.tcl,threads=$(PNR_THREADS) mode=$*)

$(HANDOFF_SLICE)/ctt_slice_%.sdc: $(HANDOFF_WORK)/ctt_slice_%/inputs.hash
	$(call pnr_run,flow/handoff/modes.tcl,$(HANDOFF_WORK)/ctt_slice_$*,$(HANDOFF_SLICE_ENV) \
	  HANDOFF_LEVEL=ctt_slice HANDOFF_MODE=$* HANDOFF_OUT=$(abspath $(HANDOFF_SLICE)))

# ==========================================================================
# Copies: streams and the slice's views
# ==========================================================================

# The top's stream already holds the slice's own layout; the read-back
# checks that
$(HANDOFF_WORK)/copies/inputs.hash: $(HANDOFF_LAYOUTS) pnr-always
	$(call pnr_stamp,$@,$(TOP_DIR)/final/ctt_top.gds $(SLICE_DIR)/final/ctt_slice.gds $(HANDOFF_SLICE_SOURCES),copies)

$(HANDOFF_TOP)/ctt_top.gds: $(HANDOFF_WORK)/copies/inputs.hash
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/final/ctt_top.gds $@

$(HANDOFF_SLICE)/ctt_slice.gds: $(HANDOFF_WORK)/copies/inputs.hash
	@mkdir -p $(dir $@)
	cp $(SLICE_DIR)/final/ctt_slice.gds $@

$(HANDOFF_SLICE_COPIES): $(HANDOFF_SLICE)/%: $(HANDOFF_WORK)/copies/inputs.hash
	@mkdir -p $(dir $@)
	cp $(SLICE_DIR)/views/$* $@

# ==========================================================================
# Manifest
# ==========================================================================

HANDOFF_BUILT := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ctt_top_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/ctt_top_$(mode).sdc $(HANDOFF_SLICE)/ctt_slice_$(mode).sdc) \
                 $(HANDOFF_TOP)/ctt_top.gds $(HANDOFF_SLICE)/ctt_slice.gds $(HANDOFF_SLICE_COPIES)

# Fails on a file that is missing, empty or not in the list
$(HANDOFF_DIR)/manifest.toml: $(HANDOFF_BUILT) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_DIR) --folders ctt_top ctt_slice \
	  --out $@ $(HANDOFF_FILES)

# ==========================================================================
# Read-back
# ==========================================================================

# $(call handoff_timing,LEF,LIB,SDC,DIR) reads the tracker's abstract and
# slow view into a session of their own, around one instance
handoff_timing = env PNR_THREADS=$(PNR_THREADS) HANDOFF_LEF=$(abspath $(1)) HANDOFF_LIB=$(abspath $(2)) \
                   HANDOFF_WRAPPER=$(abspath $(HANDOFF_CASES)/wrapper.v) HANDOFF_WRAPPER_SDC=$(abspath $(3)) \
                   HANDOFF_OUT=$(abspath $(4)) $(PNR) -threads $(PNR_THREADS) -exit flow/handoff/readback.tcl \
                   > $(4)/stage.log 2>&1

# $(call handoff_stream,GDS,LEF,CELL,ARGS) checks a stream against its abstract
handoff_stream = $(KLAYOUT_PYTHON) scripts/handoff_readback.py --gds $(1) --lef $(2) --cell $(3) \
                   --tech $(HANDOFF_TECH) $(4)

HANDOFF_READBACK := $(HANDOFF_WORK)/readback

.PHONY: handoff handoff-readback
handoff: handoff-readback

handoff-readback: $(HANDOFF_DIR)/manifest.toml
	@mkdir -p $(HANDOFF_READBACK)/timing
	@echo "handoff: timing read-back of the tracker"
	@$(call handoff_timing,$(HANDOFF_TOP)/ctt_top.lef,$(HANDOFF_TOP)/ctt_top_slow.lib,$(HANDOFF_CASES)/wrapper.sdc,\
	  $(HANDOFF_READBACK)/timing) \
	  || { grep -E '^(FAIL|\[ERROR)' $(HANDOFF_READBACK)/timing/stage.log || tail -n 20 $(HANDOFF_READBACK)/timing/stage.log; exit 1; }
	@grep -E '^(PASS|readback:)' $(HANDOFF_READBACK)/timing/stage.log
	@echo "handoff: stream read-back of the tracker"
	@$(call handoff_stream,$(HANDOFF_TOP)/ctt_top.gds,$(HANDOFF_TOP)/ctt_top.lef,ctt_top,\
	  --block ctt_slice --block-gds $(HANDOFF_SLICE)/ctt_slice.gds) | tee $(HANDOFF_READBACK)/stream_ctt_top.log
	@echo "handoff: stream read-back of the slice"
	@$(call handoff_stream,$(HANDOFF_SLICE)/ctt_slice.gds,$(HANDOFF_SLICE)/ctt_slice.lef,ctt_slice) \
	  | tee $(HANDOFF_READBACK)/stream_ctt_slice.log

# ==========================================================================
# Bad cases
# ==========================================================================

HANDOFF_BAD := $(HANDOFF_WORK)/bad

.PHONY: handoff-bad handoff-readback-bad handoff-views-bad handoff-manifest-bad
handoff-bad: handoff-readback-bad handoff-views-bad handoff-manifest-bad

# $(call handoff_timing_bad,LEF,LIB,SDC,NAME,FAILURE) runs the timing
# read-back on one bad input, which must fail with the given line
define handoff_timing_bad
	@mkdir -p $(HANDOFF_BAD)/$(4)
	@if $(call handoff_timing,$(1),$(2),$(3),$(HANDOFF_BAD)/$(4)); then \
	  echo "the timing read-back passed the bad case $(4)"; exit 1; fi
	@grep -q '^$(5)$$' $(HANDOFF_BAD)/$(4)/stage.log \
	  || { tail -n 20 $(HANDOFF_BAD)/$(4)/stage.log; echo "the bad case $(4) failed for another reason"; exit 1; }
	@echo "$(4): $(5)"
endef

# The timing read-back on an abstract that does not parse, a view whose
# cell has another name and constraints that leave no path; the stream's
# on an abstract with a moved pin and a wider outline, beside a slice
# stream without its M6
handoff-readback-bad: $(HANDOFF_DIR)/manifest.toml
	@mkdir -p $(HANDOFF_BAD)
	sed -f $(HANDOFF_CASES)/broken_abstract.sed $(HANDOFF_TOP)/ctt_top.lef > $(HANDOFF_BAD)/broken.lef
	$(call handoff_timing_bad,$(HANDOFF_BAD)/broken.lef,$(HANDOFF_TOP)/ctt_top_slow.lib,\
	  $(HANDOFF_CASES)/wrapper.sdc,broken_abstract,FAIL read: the abstract was not read: ODB-0292)
	sed -f $(HANDOFF_CASES)/renamed_cell.sed $(HANDOFF_TOP)/ctt_top_slow.lib > $(HANDOFF_BAD)/renamed.lib
	$(call handoff_timing_bad,$(HANDOFF_TOP)/ctt_top.lef,$(HANDOFF_BAD)/renamed.lib,\
	  $(HANDOFF_CASES)/wrapper.sdc,renamed_cell,FAIL link: 1 of 1 instances have no timing cell: u_tracker)
	$(call handoff_timing_bad,$(HANDOFF_TOP)/ctt_top.lef,$(HANDOFF_TOP)/ctt_top_slow.lib,\
	  $(HANDOFF_CASES)/no_paths.sdc,no_paths,FAIL paths: a side of u_tracker reports no path)
	sed -f $(HANDOFF_CASES)/bad_abstract.sed $(HANDOFF_TOP)/ctt_top.lef > $(HANDOFF_BAD)/ctt_top.lef
	$(KLAYOUT_PYTHON) $(HANDOFF_CASES)/strip_layer.py $(HANDOFF_SLICE)/ctt_slice.gds $(HANDOFF_BAD)/ctt_slice.gds ctt_slice 60 0
	@if $(call handoff_stream,$(HANDOFF_TOP)/ctt_top.gds,$(HANDOFF_BAD)/ctt_top.lef,ctt_top,\
	    --block ctt_slice --block-gds $(HANDOFF_BAD)/ctt_slice.gds) > $(HANDOFF_BAD)/stream.log 2>&1; then \
	  cat $(HANDOFF_BAD)/stream.log; echo "the stream read-back passed the bad abstract"; exit 1; fi
	@grep -q '^FAIL size' $(HANDOFF_BAD)/stream.log && grep -q '^  unmatched abort_data\[0\] on M4' $(HANDOFF_BAD)/stream.log \
	  && grep -q '^FAIL merge' $(HANDOFF_BAD)/stream.log \
	  || { cat $(HANDOFF_BAD)/stream.log; echo "the stream read-back failed for other reasons"; exit 1; }
	@cat $(HANDOFF_BAD)/stream.log
	@echo "handoff read-back: the bad view, abstract and stream fail as they must"

# The top's constraints read with their drivers, and one more on the clock,
# must stop the views
handoff-views-bad: $(TOP_DIR)/final/ctt_top.odb $(SLICE_DIR)/views/ctt_slice.lef
	@mkdir -p $(HANDOFF_BAD)/views
	@if env $(HANDOFF_TOP_ENV) PNR_SDC=$(abspath $(HANDOFF_CASES)/driven.sdc) \
	    HANDOFF_OUT=$(abspath $(HANDOFF_BAD)/views) PNR_THREADS=$(PNR_THREADS) \
	    $(PNR) -threads $(PNR_THREADS) -exit flow/handoff/top_views.tcl > $(HANDOFF_BAD)/views/stage.log 2>&1; then \
	  echo "the views passed constraints with input drivers"; exit 1; fi
	@grep '^FAIL views: the constraints of the view hold [1-9][0-9]* input drivers$$' $(HANDOFF_BAD)/views/stage.log \
	  || { tail -n 20 $(HANDOFF_BAD)/views/stage.log; echo "the views failed for another reason"; exit 1; }
	@echo "handoff views: constraints with drivers fail as they must"

# A list with an empty file and a missing one, in a folder with a file
# that the list leaves out
handoff-manifest-bad:
	@mkdir -p $(HANDOFF_BAD)
	@if $(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_CASES) --folders manifest \
	    --out $(HANDOFF_BAD)/manifest.toml manifest/present.txt manifest/empty.txt manifest/missing.txt \
	    > $(HANDOFF_BAD)/manifest.log 2>&1; then \
	  cat $(HANDOFF_BAD)/manifest.log; echo "the manifest passed a bad list"; exit 1; fi
	@grep -q '^FAIL manifest: missing manifest/missing.txt$$' $(HANDOFF_BAD)/manifest.log \
	  && grep -q '^FAIL manifest: empty manifest/empty.txt$$' $(HANDOFF_BAD)/manifest.log \
	  && grep -q '^FAIL manifest: unexpected manifest/extra.txt$$' $(HANDOFF_BAD)/manifest.log \
	  || { cat $(HANDOFF_BAD)/manifest.log; echo "the manifest failed for other reasons"; exit 1; }
	@cat $(HANDOFF_BAD)/manifest.log
	@echo "handoff manifest: the bad list fails as it must"
