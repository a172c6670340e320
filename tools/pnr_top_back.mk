# --------------------------------------------------------------------------
# pnr_top_back.mk
# Clock tree, routing, ECO, hand-off and sign-off of the top
# --------------------------------------------------------------------------
#
# Targets: cts-top, route-top, eco-top, final-top, picture-top-route,
# signoff-top, flat-timing. Included after tools/pnr.mk, whose variables and
# stamp macros these rules use. Each stage saves its .odb and DEF under
# build/ctt_top/STAGE and runs again only when the hash of its inputs
# changes. The slice's views and GDS are read by content, never built here:
# run these with -o $(SLICE_DIR)/views/ctt_slice.lef so that make does not
# rebuild the slice on the way to the placed top.

# ==========================================================================
# Tools
# ==========================================================================

SIGNOFF          ?= signoff
TOP_SIGNOFF_JOBS ?= 12
KLAYOUT          ?= klayout
KLAYOUT_PYTHON   ?= $(PYTHON_EXE)
STA              ?= sta

# Flat timing runs in laypnr, which takes sta's commands and reads both
# netlists with their parasitics in seconds where sta takes minutes;
# FLAT_TIMER=$(STA) runs it in sta
FLAT_TIMER   ?= $(PNR)
FLAT_THREADS ?= 4

# laypnr's own options, kept here so that the layout scripts stay on
# OpenROAD's commands: the tree's skew bound in ps, and the router's limit
# in seconds. The limit is only a guard: a route that it cuts keeps its
# markers, and the route stage then fails. The top's route converges in
# under a minute on 8 threads.
# A sink cluster spans at most 30 um: the leaf nets route on the signal
# layers, and a gated branch of five registers over 56 um, detoured on M3
# around the east field, came 164 ps late at the fast corner. The slew aim
# of 40 ps leaves room for the detours of routing: at 50 ps, 33 register
# clock pins of the east field reached over 55 ps on extracted wires.
TOP_CTS_ARGS   ?= -max_skew 25 -max_slew 40 -sink_clustering_max_diameter 30
TOP_ROUTE_ARGS ?= -droute_time_limit 1800
TOP_ECO_ROUTE_ARGS ?= -droute_time_limit 600

# Hold repair pads only the ends that miss the margin (see pnr_back.mk)
TOP_HOLD_ARGS  ?= -hold_missed_only

# The routed stages extract even where the router left markers, which the
# ECO then mends; the hand-off extracts without it
TOP_EXTRACT_ARGS ?= -allow_connection_faults

TOP_HOOKS      := tools/pnr_top_hooks.tcl
TOP_BACK_FLOW  := $(TOP_FLOW) flow/ctt_top/stages.tcl $(TOP_HOOKS)
TOP_SLICE_ALL  := $(SLICE_VIEWS) $(SLICE_DIR)/views/ctt_slice_fast.lib $(SLICE_DIR)/views/ctt_slice_typical.lib

# ==========================================================================
# Clock tree, routing and ECO
# ==========================================================================

.PHONY: cts-top route-top eco-top final-top
cts-top:   $(TOP_DIR)/clock/ctt_top.odb
route-top: $(TOP_DIR)/route/ctt_top.odb
eco-top:   $(TOP_DIR)/eco/ctt_top.odb
final-top: $(TOP_DIR)/final/ctt_top.odb $(TOP_DIR)/final/ctt_top.gds

$(TOP_DIR)/clock/inputs.hash: $(TOP_DIR)/place/ctt_top.odb pnr-always
	$(call pnr_stamp,$@,$< $(TOP_SLICE_ALL) $(TOP_SDC_ALL) $(TOP_BACK_FLOW) flow/ctt_top/clock.tcl,threads=$(PNR_THREADS) cts=$(TOP_CTS_ARGS) hold=$(TOP_HOLD_ARGS))

$(TOP_DIR)/clock/ctt_top.odb: $(TOP_DIR)/clock/inputs.hash
	$(call pnr_run,flow/ctt_top/clock.tcl,$(TOP_DIR)/clock,PNR_CTS_ARGS="$(TOP_CTS_ARGS)" PNR_HOLD_ARGS="$(TOP_HOLD_ARGS)")

$(TOP_DIR)/route/inputs.hash: $(TOP_DIR)/clock/ctt_top.odb pnr-always
	$(call pnr_stamp,$@,$< $(TOP_SLICE_ALL) $(TOP_SDC_ALL) $(TOP_BACK_FLOW) flow/ctt_top/route.tcl,threads=$(PNR_THREADS) route=$(TOP_ROUTE_ARGS) extract=$(TOP_EXTRACT_ARGS) hold=$(TOP_HOLD_ARGS))

$(TOP_DIR)/route/ctt_top.odb: $(TOP_DIR)/route/inputs.hash
	$(call pnr_run,flow/ctt_top/route.tcl,$(TOP_DIR)/route,PNR_ROUTE_ARGS="$(TOP_ROUTE_ARGS)" PNR_HOLD_ARGS="$(TOP_HOLD_ARGS)" PNR_EXTRACT_ARGS="$(TOP_EXTRACT_ARGS)" PNR_TOOL_HOOKS="$(TOP_HOOKS)")

$(TOP_DIR)/eco/inputs.hash: $(TOP_DIR)/route/ctt_top.odb pnr-always
	$(call pnr_stamp,$@,$< $(TOP_SLICE_ALL) $(TOP_SDC_ALL) $(TOP_BACK_FLOW) flow/common/eco.tcl flow/ctt_top/eco.tcl \
	  constraints/ctt_slice.sdc $(SLICE_DIR)/final/clock_figures.txt,threads=$(PNR_THREADS) route=$(TOP_ECO_ROUTE_ARGS) extract=$(TOP_EXTRACT_ARGS) hold=$(TOP_HOLD_ARGS))

$(TOP_DIR)/eco/ctt_top.odb: $(TOP_DIR)/eco/inputs.hash
	$(call pnr_run,flow/ctt_top/eco.tcl,$(TOP_DIR)/eco,PNR_ROUTE_ARGS="$(TOP_ECO_ROUTE_ARGS)" PNR_HOLD_ARGS="$(TOP_HOLD_ARGS)" PNR_EXTRACT_ARGS="$(TOP_EXTRACT_ARGS)" PNR_TOOL_HOOKS="$(TOP_HOOKS)")

# ==========================================================================
# Hand-off: database, DEF, netlist and GDS
# ==========================================================================

# The final stage also reads the slice's routed DEF, for the slice's own
# wires at its edges
$(TOP_DIR)/final/inputs.hash: $(TOP_DIR)/eco/ctt_top.odb pnr-always
	$(call pnr_stamp,$@,$< $(TOP_SLICE_ALL) $(SLICE_DIR)/final/ctt_slice.def $(TOP_SDC_ALL) $(TOP_BACK_FLOW) flow/ctt_top/final.tcl,threads=$(PNR_THREADS))

$(TOP_DIR)/final/ctt_top.odb: $(TOP_DIR)/final/inputs.hash
	$(call pnr_run,flow/ctt_top/final.tcl,$(TOP_DIR)/final)

# Every cell stays an instance of the kit's layouts, on the layer map of the
# platform's technology file; the slices are instances of the slice's own
# stream. The memories ship no layout and stay empty cells.
TOP_LEF_FILES := $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PNR_LEF_DIR)/fakeregfile_128x64.lef $(PNR_LEF_DIR)/fakeram7_64x256.lef \
                 $(abspath $(SLICE_DIR)/views/ctt_slice.lef)
TOP_CELL_GDS  := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BLOCK_GDS := $(SLICE_DIR)/final/ctt_slice.gds
TOP_LYT       := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TOP_GDS_EMPTY := fake.*

$(TOP_DIR)/final/gds.hash: $(TOP_DIR)/final/ctt_top.odb $(TOP_BLOCK_GDS) pnr-always
	$(call pnr_stamp,$@,$(TOP_DIR)/final/ctt_top.def $(TOP_LEF_FILES) $(TOP_CELL_GDS) $(TOP_BLOCK_GDS) $(TOP_LYT) \
	  flow/ctt_top/merge_gds.py,empty=$(TOP_GDS_EMPTY))

# $(call top_stream,DIR,LEF_FILES,BLOCK_GDS) streams DIR/ctt_top.def with the
# slices' stream merged in
define top_stream
	@echo "layout: stream $(1)/ctt_top.gds"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_LYT) \
	  --output $(1)/klayout.lyt --lef-files $(2) \
	  --reference-dir $(1) > $(1)/gds.log 2>&1 \
	  || { cat $(1)/gds.log; exit 1; }
	@rm -f $(1)/ctt_top.gds
	@$(KLAYOUT_PYTHON) flow/ctt_top/merge_gds.py --def $(1)/ctt_top.def \
	  --tech $(1)/klayout.lyt --top ctt_top --cells $(TOP_CELL_GDS) \
	  --blocks $(3) --allow-empty '$(TOP_GDS_EMPTY)' --out $(1)/ctt_top.gds >> $(1)/gds.log 2>&1 \
	  || { tail -n 20 $(1)/gds.log; exit 1; }
	@test -s $(1)/ctt_top.gds || { echo "$(1)/ctt_top.gds was not written"; exit 1; }
endef

$(TOP_DIR)/final/ctt_top.gds: $(TOP_DIR)/final/gds.hash
	$(call top_stream,$(TOP_DIR)/final,$(TOP_LEF_FILES),$(TOP_BLOCK_GDS))

# ==========================================================================
# Picture of the routed top
# ==========================================================================

TOP_ROUTE_PICTURE := doc/images/ctt_top_route.png

.PHONY: picture-top-route
picture-top-route: $(TOP_ROUTE_PICTURE)

$(TOP_DIR)/final/picture.hash: $(TOP_DIR)/final/ctt_top.odb pnr-always
	$(call pnr_stamp,$@,$(TOP_DIR)/final/ctt_top.def flow/common/picture_route.tcl,width=2000)

$(TOP_ROUTE_PICTURE): $(TOP_DIR)/final/picture.hash
	@mkdir -p $(dir $@)
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/final/ctt_top.def \
	  PICTURE_LEFS="$(PNR_LEF_DIR)/fakeregfile_128x64.lef $(PNR_LEF_DIR)/fakeram7_64x256.lef $(abspath $(SLICE_DIR)/views/ctt_slice.lef)" \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=2000 \
	  timeout 300 $(PNR_GUI) -gui -no_splash -no_settings flow/common/picture_route.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
	@magick $@ -colors 32 -set comment "Generated by flow/common/picture_route.tcl through tools/pnr_top_back.mk" PNG8:$@ && rm -f $@.log
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# M6 wire of the routed top alone, which shows the buses over the slices;
# TOP_M6_STAGE names the stage of the picture
TOP_M6_STAGE   ?= final
TOP_M6_PICTURE := doc/images/ctt_top_route_m6.png

.PHONY: picture-top-m6
picture-top-m6:
	@mkdir -p $(dir $(TOP_M6_PICTURE))
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/$(TOP_M6_STAGE)/ctt_top.def PICTURE_LAYER=M6 \
	  PICTURE_LEFS="$(PNR_LEF_DIR)/fakeregfile_128x64.lef $(PNR_LEF_DIR)/fakeram7_64x256.lef $(abspath $(SLICE_DIR)/views/ctt_slice.lef)" \
	  PICTURE_PNG=$(abspath $(TOP_M6_PICTURE)) PICTURE_WIDTH=2000 \
	  timeout 300 $(PNR_GUI) -gui -no_splash -no_settings flow/common/picture_layer.tcl > $(TOP_M6_PICTURE).log 2>&1 \
	  || { tail -n 20 $(TOP_M6_PICTURE).log; exit 1; }
	@magick $(TOP_M6_PICTURE) -colors 16 -set comment "Generated by flow/common/picture_layer.tcl through tools/pnr_top_back.mk" PNG8:$(TOP_M6_PICTURE) && rm -f $(TOP_M6_PICTURE).log
	@test -s $(TOP_M6_PICTURE) || { echo "$(TOP_M6_PICTURE) was not written"; exit 1; }

# ==========================================================================
# Bus figures of the routed top
# ==========================================================================

# Length by layer, repeaters and far ends of each bus in doc/bus_plan.rst;
# the slacks come from flat timing
.PHONY: buses-top
buses-top: $(TOP_DIR)/buses/routes.txt

$(TOP_DIR)/buses/routes.txt: $(TOP_DIR)/final/ctt_top.odb flow/ctt_top/buses.tcl flow/ctt_top/bus_list.tcl
	$(call pnr_run,flow/ctt_top/buses.tcl,$(TOP_DIR)/buses,PNR_BUSES_FROM=final PNR_SLICE_VIEWS=$(abspath $(SLICE_DIR)/views))
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# ==========================================================================
# Sign-off
# ==========================================================================

# The whole run, tens of minutes; its report is build/signoff/ctt_top. The
# check of the levels reads the slice's own passing run.
.PHONY: signoff-top
signoff-top: final-top
	$(SIGNOFF) run signoff/ctt_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# ==========================================================================
# Flat timing
# ==========================================================================

# Both levels flat, on the netlists and parasitics of their sign-off runs,
# one session for each mode and corner; fails on any path group with
# negative slack. Each session also writes the figures of every slice port
# (budgets.txt), which make slice-budgets reads.
FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= SS TT FF
FLAT_DIR       ?= $(CTT_BUILD)/flat_timing
FLAT_SLICE_OUT ?= build/signoff/ctt_slice
FLAT_TOP_OUT   ?= build/signoff/ctt_top

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat timing: $$mode $$corner"; \
	  env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR) FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) \
	    FLAT_TOP_OUT=$(FLAT_TOP_OUT) $(FLAT_TIMER) -no_init -threads $(FLAT_THREADS) -exit \
	    scripts/flat_timing.tcl > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 || status=1; \
	  grep '^flat:' $(FLAT_DIR)/$$mode.$$corner.log || tail -n 5 $(FLAT_DIR)/$$mode.$$corner.log; \
	done; done; exit $$status

# The core clock's reference register of the flat constraints and the five
# registers nearest the mean arrival, in mode func at SS, on the inputs of
# flat-timing
.PHONY: flat-reference
flat-reference:
	@mkdir -p $(FLAT_DIR)
	env FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_DIR) FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) \
	  FLAT_TOP_OUT=$(FLAT_TOP_OUT) $(FLAT_TIMER) -no_init -threads $(FLAT_THREADS) -exit \
	  scripts/flat_reference.tcl > $(FLAT_DIR)/reference.log 2>&1 \
	  || { tail -n 5 $(FLAT_DIR)/reference.log; exit 1; }
	@cat $(FLAT_DIR)/func/SS/reference_clk_core.txt
