# --------------------------------------------------------------------------
# pnr_back.mk
# Clock tree, routing, ECO, hand-off and sign-off of the slice
# --------------------------------------------------------------------------
#
# Targets: cts-slice, route-slice, eco-slice, final-slice, views-slice,
# picture-slice-route, signoff-slice. Included after tools/pnr.mk, whose
# variables and stamp macros these rules use. Each stage saves its .odb and
# DEF under build/ctt_slice/STAGE and runs again only when the hash of its
# inputs changes.

# ==========================================================================
# Tools
# ==========================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
# --record in a release run writes the figures to runs/signoff.csv
SIGNOFF_ARGS ?=
KLAYOUT      ?= klayout

# laypnr's own options, kept here so that the layout scripts stay on
# OpenROAD's commands: the tree's skew bound in ps, and the router's limit in
# seconds, only a guard: a route that it cuts keeps its markers, and the
# route stage then fails. The tree aims at
# 35 ps of slew: built to 60, a leaf buffer's input reached 60.5 ps at the
# slow corner on extracted wires, and built to 50, the slice placed for the
# 850 ps bus-input budget got a tree whose long upper nets reached 66.3 ps
# on sign-off's extraction. On that placement a 40 ps aim gave 59.8 ps and
# a 35 ps aim 57.9 ps on the flow's extraction, which read 68.1 ps where
# sign-off's read 66.3.
SLICE_CTS_ARGS   ?= -max_skew 25 -max_slew 35
SLICE_ROUTE_ARGS ?= -droute_time_limit 1800

# Hold repair pads only the ends that miss the margin. By default it also
# padded ends that met the margin narrowly: at margins of 2 and 4 ps the
# slice took 1,223 hold cells without this option and 445 with it.
SLICE_HOLD_ARGS  ?= -hold_missed_only

SLICE_BACK_FLOW := $(SLICE_FLOW) flow/ctt_slice/stages.tcl

# ==========================================================================
# Clock tree, routing and ECO
# ==========================================================================

.PHONY: cts-slice route-slice eco-slice final-slice
cts-slice:   $(SLICE_DIR)/clock/ctt_slice.odb
route-slice: $(SLICE_DIR)/route/ctt_slice.odb
eco-slice:   $(SLICE_DIR)/eco/ctt_slice.odb
final-slice: $(SLICE_DIR)/final/ctt_slice.odb $(SLICE_DIR)/final/ctt_slice.gds

$(SLICE_DIR)/clock/inputs.hash: $(SLICE_DIR)/place/ctt_slice.odb pnr-always
	$(call pnr_stamp,$@,$< $(SLICE_SDC_ALL) $(SLICE_BACK_FLOW) flow/ctt_slice/clock.tcl,threads=$(PNR_THREADS) cts=$(SLICE_CTS_ARGS) hold=$(SLICE_HOLD_ARGS))

$(SLICE_DIR)/clock/ctt_slice.odb: $(SLICE_DIR)/clock/inputs.hash
	$(call pnr_run,flow/ctt_slice/clock.tcl,$(SLICE_DIR)/clock,PNR_CTS_ARGS="$(SLICE_CTS_ARGS)" PNR_HOLD_ARGS="$(SLICE_HOLD_ARGS)")

$(SLICE_DIR)/route/inputs.hash: $(SLICE_DIR)/clock/ctt_slice.odb pnr-always
	$(call pnr_stamp,$@,$< $(SLICE_SDC_ALL) $(SLICE_BACK_FLOW) flow/ctt_slice/route.tcl,threads=$(PNR_THREADS) route=$(SLICE_ROUTE_ARGS) hold=$(SLICE_HOLD_ARGS))

$(SLICE_DIR)/route/ctt_slice.odb: $(SLICE_DIR)/route/inputs.hash
	$(call pnr_run,flow/ctt_slice/route.tcl,$(SLICE_DIR)/route,PNR_ROUTE_ARGS="$(SLICE_ROUTE_ARGS)" PNR_HOLD_ARGS="$(SLICE_HOLD_ARGS)")

$(SLICE_DIR)/eco/inputs.hash: $(SLICE_DIR)/route/ctt_slice.odb pnr-always
	$(call pnr_stamp,$@,$< $(SLICE_SDC_ALL) $(SLICE_BACK_FLOW) flow/common/eco.tcl flow/ctt_slice/eco.tcl,threads=$(PNR_THREADS) route=$(SLICE_ROUTE_ARGS) hold=$(SLICE_HOLD_ARGS))

$(SLICE_DIR)/eco/ctt_slice.odb: $(SLICE_DIR)/eco/inputs.hash
	$(call pnr_run,flow/ctt_slice/eco.tcl,$(SLICE_DIR)/eco,PNR_ROUTE_ARGS="$(SLICE_ROUTE_ARGS)" PNR_HOLD_ARGS="$(SLICE_HOLD_ARGS)")

# ==========================================================================
# Hand-off: database, DEF, netlist and GDS
# ==========================================================================

$(SLICE_DIR)/final/inputs.hash: $(SLICE_DIR)/eco/ctt_slice.odb pnr-always
	$(call pnr_stamp,$@,$< $(SLICE_SDC_ALL) $(SLICE_BACK_FLOW) flow/ctt_slice/final.tcl,threads=$(PNR_THREADS))

$(SLICE_DIR)/final/ctt_slice.odb: $(SLICE_DIR)/final/inputs.hash
	$(call pnr_run,flow/ctt_slice/final.tcl,$(SLICE_DIR)/final)

# The stream keeps every cell as an instance of the kit's layouts and takes
# the layer map of the platform's technology file. The register files ship
# no layout and stay empty cells, black boxes to the decks.
SLICE_LEF_FILES  := $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(PNR_LEF_DIR)/fakeregfile_128x64.lef
SLICE_CELL_GDS   := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LYT        := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
SLICE_GDS_EMPTY  := fake.*

$(SLICE_DIR)/final/gds.hash: $(SLICE_DIR)/final/ctt_slice.odb pnr-always
	$(call pnr_stamp,$@,$(SLICE_DIR)/final/ctt_slice.def $(SLICE_LEF_FILES) $(SLICE_CELL_GDS) $(SLICE_LYT) \
	  $(FLOW_HOME)/util/def2stream.py,empty=$(SLICE_GDS_EMPTY))

# $(call slice_stream,DIR) streams DIR/ctt_slice.def to DIR/ctt_slice.gds
define slice_stream
	@echo "layout: stream $(1)/ctt_slice.gds"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_LYT) \
	  --output $(1)/klayout.lyt --lef-files $(SLICE_LEF_FILES) \
	  --reference-dir $(1) > $(1)/gds.log 2>&1 \
	  || { cat $(1)/gds.log; exit 1; }
	@rm -f $(1)/ctt_slice.gds
	@env GDS_ALLOW_EMPTY='$(SLICE_GDS_EMPTY)' $(KLAYOUT) -zz -rd design_name=ctt_slice \
	  -rd in_def=$(1)/ctt_slice.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(1)/ctt_slice.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(1)/gds.log 2>&1 \
	  || { tail -n 20 $(1)/gds.log; exit 1; }
	@test -s $(1)/ctt_slice.gds || { echo "$(1)/ctt_slice.gds was not written"; exit 1; }
endef

$(SLICE_DIR)/final/ctt_slice.gds: $(SLICE_DIR)/final/gds.hash
	$(call slice_stream,$(SLICE_DIR)/final)

# ==========================================================================
# Views for the top
# ==========================================================================

# One session a corner, on the finished layout; the slow one also writes the
# abstract. This recipe takes the place of the one for the placed slice in
# tools/pnr.mk.
$(SLICE_DIR)/views/final.hash: $(SLICE_DIR)/final/ctt_slice.odb pnr-always
	$(call pnr_stamp,$@,$< $(SLICE_SDC_ALL) $(SLICE_FLOW) flow/ctt_slice/views.tcl,threads=$(PNR_THREADS) from=final)

$(SLICE_DIR)/views/ctt_slice.banded.lef: $(SLICE_DIR)/views/final.hash
	$(call pnr_run,flow/ctt_slice/views.tcl,$(SLICE_DIR)/views/slow,PNR_CORNER=SS PNR_VIEWS_FROM=final)
	$(call pnr_run,flow/ctt_slice/views.tcl,$(SLICE_DIR)/views/typical,PNR_CORNER=TT PNR_VIEWS_FROM=final)
	$(call pnr_run,flow/ctt_slice/views.tcl,$(SLICE_DIR)/views/fast,PNR_CORNER=FF PNR_VIEWS_FROM=final)

# The abstract as the top reads it: the layout's own shapes fill the bands
# at the pinned edges and the cut layers (flow/ctt_slice/abstract_exact.py)
SLICE_ABSTRACT_INPUTS := $(SLICE_DIR)/views/ctt_slice.banded.lef $(SLICE_DIR)/final/ctt_slice.gds \
                         flow/ctt_slice/abstract_exact.py

$(SLICE_DIR)/views/abstract.hash: $(SLICE_DIR)/views/ctt_slice.banded.lef $(SLICE_DIR)/final/ctt_slice.gds pnr-always
	$(call pnr_stamp,$@,$(SLICE_ABSTRACT_INPUTS),abstract)

$(SLICE_DIR)/views/ctt_slice.lef: $(SLICE_DIR)/views/abstract.hash
	@echo "layout: abstract $@"
	@$(PYTHON) flow/ctt_slice/abstract_exact.py --lef $(SLICE_DIR)/views/ctt_slice.banded.lef \
	  --gds $(SLICE_DIR)/final/ctt_slice.gds --out $@ > $(SLICE_DIR)/views/abstract.log 2>&1 \
	  || { cat $(SLICE_DIR)/views/abstract.log; rm -f $@; exit 1; }
	@grep 'obstruction rectangles added' $(SLICE_DIR)/views/abstract.log

# The finished abstract leaves no shape of the layout out; the banded one,
# which the top read up to release 1.5, does
.PHONY: abstract-check abstract-check-bad
abstract-check: $(SLICE_DIR)/views/ctt_slice.lef
	$(PYTHON) flow/ctt_slice/abstract_exact.py --check --lef $< --gds $(SLICE_DIR)/final/ctt_slice.gds

abstract-check-bad: $(SLICE_DIR)/views/ctt_slice.lef
	@if $(PYTHON) flow/ctt_slice/abstract_exact.py --check --lef $(SLICE_DIR)/views/ctt_slice.banded.lef \
	    --gds $(SLICE_DIR)/final/ctt_slice.gds > $(SLICE_DIR)/views/abstract_bad.log 2>&1; then \
	  cat $(SLICE_DIR)/views/abstract_bad.log; echo "abstract-check-bad: the banded abstract passed"; exit 1; fi
	@grep 'FAIL' $(SLICE_DIR)/views/abstract_bad.log
	@echo "abstract-check-bad: the banded abstract fails, as it must"

# ==========================================================================
# Slice timing as sign-off reads it
# ==========================================================================

# A saved stage and a SPEF are read where they stand, at one corner, with
# the timer settings and output budgets of sign-off, and the reports go to
# this build (TIMING_MATCH_DB and TIMING_MATCH_SPEF may name another)
TIMING_MATCH_DB    ?= $(SLICE_DIR)/final/ctt_slice.odb
TIMING_MATCH_SPEF  ?= $(SLICE_DIR)/final/ctt_slice.spef
TIMING_MATCH_DIR   ?= build/ctt_slice/signoff_timing
TIMING_MATCH_HOOKS := tools/signoff_match_hooks.tcl

.PHONY: timing-match-slice
timing-match-slice:
	$(call pnr_run,flow/ctt_slice/signoff_timing.tcl,$(TIMING_MATCH_DIR),PNR_TIMING_DB=$(abspath $(TIMING_MATCH_DB)) \
	  PNR_TIMING_SPEF=$(abspath $(TIMING_MATCH_SPEF)) PNR_TIMING_OUT=$(abspath $(TIMING_MATCH_DIR)) \
	  PNR_TOOL_HOOKS=$(TIMING_MATCH_HOOKS))
	@cat $(TIMING_MATCH_DIR)/summary.txt

# ==========================================================================
# Picture of the routed slice
# ==========================================================================

SLICE_ROUTE_PICTURE := doc/images/ctt_slice_route.png

.PHONY: picture-slice-route
picture-slice-route: $(SLICE_ROUTE_PICTURE)

$(SLICE_DIR)/final/picture.hash: $(SLICE_DIR)/final/ctt_slice.odb pnr-always
	$(call pnr_stamp,$@,$(SLICE_DIR)/final/ctt_slice.def flow/common/picture_route.tcl,width=1000)

$(SLICE_ROUTE_PICTURE): $(SLICE_DIR)/final/picture.hash
	@mkdir -p $(dir $@)
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_DIR)/final/ctt_slice.def \
	  PICTURE_LEFS="$(PNR_LEF_DIR)/fakeregfile_128x64.lef" PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1000 \
	  timeout 300 $(PNR_GUI) -gui -no_splash -no_settings flow/common/picture_route.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	@magick $@ -colors 32 -set comment "Generated by flow/common/picture_route.tcl through tools/pnr_back.mk" PNG8:$@ && rm -f $@.log
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# ==========================================================================
# Sign-off
# ==========================================================================

# The whole run, tens of minutes; its report is build/signoff/ctt_slice
.PHONY: signoff-slice
signoff-slice: final-slice $(SLICE_DIR)/views/ctt_slice.lef
	$(SIGNOFF) run signoff/ctt_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# ==========================================================================
# Reserved tracks of the abstract
# ==========================================================================

# Test nets between two pins either side of the slice must each cross it
# on one reserved M6 track; the bad case takes the spacing width off the
# abstract's M6 strips, which closes the tracks again
TRACK_CHECK_DIR := $(CTT_BUILD)/track_check

.PHONY: check-reserved-tracks check-reserved-tracks-bad
check-reserved-tracks: $(SLICE_DIR)/views/ctt_slice.lef
	@mkdir -p $(TRACK_CHECK_DIR)/good
	env TRACK_LEF=$< TRACK_OUT=$(TRACK_CHECK_DIR)/good PNR_THREADS=$(PNR_THREADS) \
	  timeout 900 $(PNR) -threads $(PNR_THREADS) -exit flow/ctt_slice/track_check.tcl \
	  > $(TRACK_CHECK_DIR)/good/check.log 2>&1 || { tail -n 5 $(TRACK_CHECK_DIR)/good/check.log; exit 1; }
	@grep '^tracks:' $(TRACK_CHECK_DIR)/good/check.log

check-reserved-tracks-bad: $(SLICE_DIR)/views/ctt_slice.lef
	@mkdir -p $(TRACK_CHECK_DIR)/bad
	sed -f tests/cases/reserved_tracks/no_rule_width.sed $< > $(TRACK_CHECK_DIR)/bad/ctt_slice.lef
	@! grep -q DESIGNRULEWIDTH $(TRACK_CHECK_DIR)/bad/ctt_slice.lef || { echo "the bad abstract still has its spacing width"; exit 1; }
	@if env TRACK_LEF=$(TRACK_CHECK_DIR)/bad/ctt_slice.lef TRACK_OUT=$(TRACK_CHECK_DIR)/bad PNR_THREADS=$(PNR_THREADS) \
	    timeout 900 $(PNR) -threads $(PNR_THREADS) -exit flow/ctt_slice/track_check.tcl \
	    > $(TRACK_CHECK_DIR)/bad/check.log 2>&1; then \
	  echo "the reserved-track check passed on the bad abstract"; exit 1; fi
	@grep -q '^tracks: FAIL' $(TRACK_CHECK_DIR)/bad/check.log || { tail -n 5 $(TRACK_CHECK_DIR)/bad/check.log; exit 1; }
	@grep '^tracks:' $(TRACK_CHECK_DIR)/bad/check.log
