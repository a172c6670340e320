# --------------------------------------------------------------------------
# own_checks.mk
# Project layout checks beside sign-off
# --------------------------------------------------------------------------
#
# Targets: own-checks, own-checks-bad, scan-shift, xcheck, vt-mix,
# clock-slew, latency, and each of them by level (-slice, -top) and on its
# bad case (-bad). The rules read the layouts where they stand and never
# build them. Summaries go to build/own_checks.

PYTHON  ?= python3
OWN_DIR := build/own_checks
OWN_KIT := $(FLOW_HOME)/platforms/asap7

# ==========================================================================
# Layouts
# ==========================================================================

# The finished slice with the chains of its placement, and the finished top
# once it is routed. Until then the top is read at its clock tree (layout
# checks) and at placement (netlist).
OWN_SLICE_FINAL  := build/ctt_slice/final
OWN_SLICE_CHAINS := build/ctt_slice/place/scan_chains.txt
OWN_TOP_CHAINS   := build/ctt_top/place/scan_chains.txt
OWN_TOP_LAYOUT   ?= $(firstword $(wildcard build/ctt_top/final/ctt_top.def build/ctt_top/clock/ctt_top.def) \
                      build/ctt_top/place/ctt_top.def)
OWN_TOP_NETLIST  ?= $(firstword $(wildcard build/ctt_top/final/ctt_top.v) build/ctt_top/place/ctt_top.v)
OWN_TOP_ROUTED    = $(findstring /final/,$(OWN_TOP_LAYOUT))

OWN_MACRO_MODELS := macros/fakeregfile_128x64.sv macros/fakeram7_64x256.sv
OWN_CELL_LEFS    := $(foreach vt,R L SL,$(OWN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ==========================================================================
# Cell models
# ==========================================================================

# The cell models come from the rule in tools/own_checks.mk, which leaves
# out the clock gate: the bench's own model of ICGx1_ASAP7_75t_L stands in
OWN_SHIFT_MODELS = $(OWN_CELLS) tb/cells/ICGx1_ASAP7_75t_L.sv $(OWN_MACRO_MODELS)

# ==========================================================================
# Scan shift
# ==========================================================================

OWN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator "$(OWN_SHIFT_SIM)" --cells $(OWN_SHIFT_MODELS)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(OWN_CELLS)
	$(OWN_SHIFT) --top ctt_slice --netlist $(OWN_SLICE_FINAL)/ctt_slice.v --chains $(OWN_SLICE_CHAINS) \
	  --dir $(OWN_DIR)/scan_shift/ctt_slice --summary $(OWN_DIR)/scan_shift_ctt_slice.txt --label ctt_slice

scan-shift-top: $(OWN_CELLS)
	$(OWN_SHIFT) --top ctt_top --netlist $(OWN_TOP_NETLIST) --chains $(OWN_TOP_CHAINS) \
	  --slice-netlist $(OWN_SLICE_FINAL)/ctt_slice.v --slice-chains $(OWN_SLICE_CHAINS) --slices 4 \
	  --dir $(OWN_DIR)/scan_shift/ctt_top --summary $(OWN_DIR)/scan_shift_ctt_top.txt --label ctt_top

# One flop in the middle of a chain with its scan input tied low
scan-shift-bad: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)/bad/scan_shift
	$(PYTHON) scripts/netlist_rewire.py --netlist $(OWN_SLICE_FINAL)/ctt_slice.v \
	  --edits tests/cases/scan_shift/cut_chain.txt --out $(OWN_DIR)/bad/scan_shift/ctt_slice.v
	@if $(OWN_SHIFT) --top ctt_slice --netlist $(OWN_DIR)/bad/scan_shift/ctt_slice.v --chains $(OWN_SLICE_CHAINS) \
	    --dir $(OWN_DIR)/bad/scan_shift --summary $(OWN_DIR)/bad/scan_shift.txt --label "cut chain"; then \
	  echo "scan-shift passed a cut chain"; exit 1; fi
	@grep -Eq '^ +[0-9]+ +clk_\w+ +[0-9]+ .*FAIL' $(OWN_DIR)/bad/scan_shift.txt \
	  || { echo "scan-shift failed the cut chain for another reason"; exit 1; }
	@echo "scan-shift: the cut chain fails as it must"

# ==========================================================================
# Vt mix
# ==========================================================================

OWN_VT = $(PYTHON) scripts/vt_mix.py --lef $(OWN_CELL_LEFS)

.PHONY: vt-mix vt-mix-slice vt-mix-top vt-mix-bad
vt-mix: vt-mix-slice vt-mix-top

vt-mix-slice:
	$(OWN_VT) --def $(OWN_SLICE_FINAL)/ctt_slice.def --label ctt_slice --summary $(OWN_DIR)/vt_mix_ctt_slice.txt

vt-mix-top:
	$(OWN_VT) --def $(OWN_TOP_LAYOUT) --label ctt_top --summary $(OWN_DIR)/vt_mix_ctt_top.txt

# Ten logic cells, three of them SLVT, among fill that would dilute them
vt-mix-bad:
	@if $(OWN_VT) --def tests/cases/vt_mix/slvt_heavy.def --label "SLVT heavy" --summary $(OWN_DIR)/bad/vt_mix.txt; then \
	  echo "vt-mix passed 30% SLVT"; exit 1; fi
	@grep -q '^FAIL vt-mix SLVT heavy: SLVT 30.0%' $(OWN_DIR)/bad/vt_mix.txt \
	  || { echo "vt-mix failed the heavy case for another reason"; exit 1; }
	@echo "vt-mix: the SLVT-heavy case fails as it must"

# ==========================================================================
# Clock slew, latency and skew
# ==========================================================================

OWN_CLOCK = $(PYTHON) scripts/clock_report.py --jobs 4 --timer "$(OWN_CLOCK_TIMER)"

.PHONY: clock-slew clock-slew-slice clock-slew-top clock-slew-bad
clock-slew: clock-slew-slice clock-slew-top

clock-slew-slice:
	$(OWN_CLOCK) --level ctt_slice --layout $(OWN_SLICE_FINAL)/ctt_slice.def --sdc constraints/ctt_slice_MODE.sdc \
	  --macros fakeregfile_128x64 --spef-dir build/signoff/ctt_slice/parasitics \
	  --dir $(OWN_DIR)/clock/ctt_slice --summary $(OWN_DIR)/clock_slew_ctt_slice.txt

# Before routing the top's wires are estimated from placement
clock-slew-top:
	$(OWN_CLOCK) --level ctt_top --layout $(OWN_TOP_LAYOUT) --sdc constraints/ctt_top_MODE.sdc \
	  --macros fakeregfile_128x64 fakeram7_64x256 --block-lefs build/ctt_slice/views/ctt_slice.lef \
	  --block-libs build/ctt_slice/views/ctt_slice_CORNER.lib \
	  $(if $(OWN_TOP_ROUTED),--spef-dir build/signoff/ctt_top/parasitics,--estimate --rc flow/common/rc.tcl) \
	  --dir $(OWN_DIR)/clock/ctt_top --summary $(OWN_DIR)/clock_slew_ctt_top.txt

# One leaf buffer of the slice's core tree swapped for a BUFx2. Its wires
# no longer meet the new pins, so the flow's extraction of the real layout
# stands in for a new one.
clock-slew-bad:
	@mkdir -p $(OWN_DIR)/bad/clock_slew
	sed -f tests/cases/clock_slew/weak_leaf.sed $(OWN_SLICE_FINAL)/ctt_slice.def > $(OWN_DIR)/bad/clock_slew/ctt_slice.def
	@grep -q ' - clkbuf_leaf_45_clk_core BUFx2_ASAP7_75t_L ' $(OWN_DIR)/bad/clock_slew/ctt_slice.def \
	  || { echo "the leaf buffer of the bad case is not in the layout"; exit 1; }
	@if $(OWN_CLOCK) --level ctt_slice --layout $(OWN_DIR)/bad/clock_slew/ctt_slice.def \
	    --sdc constraints/ctt_slice_MODE.sdc --macros fakeregfile_128x64 \
	    --spef $(OWN_SLICE_FINAL)/ctt_slice.spef --modes func --corners SS \
	    --dir $(OWN_DIR)/bad/clock_slew --summary $(OWN_DIR)/bad/clock_slew.txt; then \
	  echo "clock-slew passed a weak leaf buffer"; exit 1; fi
	@grep -q '^FAIL clock-slew ctt_slice: [1-9][0-9]* clock pins over the limit$$' $(OWN_DIR)/bad/clock_slew.txt \
	  || { echo "clock-slew failed the weak leaf for another reason"; exit 1; }
	@echo "clock-slew: the weak leaf buffer fails as it must"

# A latency log whose slice 2 takes 13 cycles
.PHONY: latency-bad
latency-bad:
	@if $(PYTHON) scripts/latency_figures.py --log tests/cases/latency_figures/unequal.log \
	    --summary $(OWN_DIR)/bad/latency.txt; then echo "latency passed unequal slices"; exit 1; fi
	@grep -q 'the slices differ' $(OWN_DIR)/bad/latency.txt \
	  || { echo "latency failed the unequal log for another reason"; exit 1; }
	@echo "latency: the unequal log fails as it must"

# ==========================================================================
# Floorplan figures
# ==========================================================================

# Utilization, outline and channels, read where the layouts stand
.PHONY: floorplan-figures-slice floorplan-figures-top floorplan-spare-bad
floorplan-figures-slice:
	$(PYTHON) scripts/check_floorplan.py --level slice --floorplan build/ctt_slice/floorplan/ctt_slice.def \
	  --placed build/ctt_slice/place/ctt_slice.def --abstract build/ctt_slice/views/ctt_slice.lef

floorplan-figures-top:
	$(PYTHON) scripts/check_floorplan.py --level top --floorplan build/ctt_top/floorplan/ctt_top.def \
	  --placed build/ctt_top/place/ctt_top.def --lef build/ctt_slice/views/ctt_slice.lef

# A spare scan flop whose scan enable has left its tie net must fail the
# scan item, and only it
floorplan-spare-bad:
	@mkdir -p $(OWN_DIR)/bad/floorplan
	sed -f tests/cases/check_floorplan/spare_scan_loose.sed build/ctt_slice/place/ctt_slice.def \
	  > $(OWN_DIR)/bad/floorplan/ctt_slice.def
	@! cmp -s build/ctt_slice/place/ctt_slice.def $(OWN_DIR)/bad/floorplan/ctt_slice.def \
	  || { echo "the bad case changed nothing"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py --level slice --checks scan --floorplan build/ctt_slice/floorplan/ctt_slice.def \
	    --placed $(OWN_DIR)/bad/floorplan/ctt_slice.def > $(OWN_DIR)/bad/floorplan/check.log 2>&1; then \
	  cat $(OWN_DIR)/bad/floorplan/check.log; echo "check_floorplan passed a loose spare flop"; exit 1; fi
	@grep -q '^FAIL scan .*spare scan flop spare_0_11 has its scan pins off its tie net' $(OWN_DIR)/bad/floorplan/check.log \
	  || { cat $(OWN_DIR)/bad/floorplan/check.log; echo "the bad case failed for another reason"; exit 1; }
	@echo "check_floorplan: the loose spare flop fails the scan item as it must"

# ==========================================================================
# All checks
# ==========================================================================

OWN_CHECKS     := scan-shift-slice scan-shift-top xcheck-slice xcheck-top vt-mix-slice vt-mix-top \
                  clock-slew-slice clock-slew-top latency floorplan-figures-slice floorplan-figures-top \
                  abstract-check drc-whole-slice drc-whole-top
OWN_BAD_CHECKS := scan-shift-bad xcheck-bad vt-mix-bad clock-slew-bad latency-bad floorplan-spare-bad \
                  abstract-check-bad drc-whole-bad

# $(call own_run,TARGETS,SUMMARY) runs each target with its log, lists the
# outcomes and fails when any target failed
define own_run
	@mkdir -p $(OWN_DIR)/logs
	@failed=0; \
	{ echo "own checks, commit $$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet 2>/dev/null || echo ' with changes')"; \
	  echo "top layout $(OWN_TOP_LAYOUT), top netlist $(OWN_TOP_NETLIST)"; } > $(2); \
	for check in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(OWN_DIR)/logs/$$check.log 2>&1; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s  %-24s %4d s  %s\n' $$result $$check $$(( $$(date +%s) - start )) \
	    "$$(grep -h -E '^(PASS|FAIL|check_floorplan|[a-z-]+: the)' $(OWN_DIR)/logs/$$check.log | tail -n 1)" | tee -a $(2); \
	done; \
	echo "$$failed failed" | tee -a $(2); \
	test $$failed -eq 0
endef

.PHONY: own-checks own-checks-bad
own-checks:
	$(call own_run,$(OWN_CHECKS),$(OWN_DIR)/summary.txt)

own-checks-bad:
	$(call own_run,$(OWN_BAD_CHECKS),$(OWN_DIR)/summary_bad.txt)

# ==========================================================================
# DRC over the whole die
# ==========================================================================

# Sign-off's deck runs on a sample of a large die's windows. Here the
# flow's deck from M2 up, and the M1 to M3 spacing by edge length that it
# leaves out (scripts/short_edges.drc), run on every strip of each layout
OWN_DECK     := $(OWN_KIT)/drc/asap7.lydrc
OWN_DRC_JOBS ?= 12
OWN_DRC       = $(PYTHON) scripts/drc_whole.py --deck $(OWN_DECK) --own scripts/short_edges.drc --jobs $(OWN_DRC_JOBS)

# $(call own_drc,LEVEL,STRIPS) checks build/LEVEL/final/LEVEL.gds
define own_drc
	@mkdir -p $(OWN_DIR)
	@$(OWN_DRC) --gds build/$(1)/final/$(1).gds --waive scripts/drc_whole_waived.txt --strips $(2) \
	  --out $(OWN_DIR)/drc_whole/$(1) --label $(1) > $(OWN_DIR)/drc_whole_$(1).txt 2>&1; \
	  status=$$?; cat $(OWN_DIR)/drc_whole_$(1).txt; exit $$status
endef

.PHONY: drc-whole drc-whole-slice drc-whole-top drc-whole-bad
drc-whole: drc-whole-slice drc-whole-top

drc-whole-slice:
	$(call own_drc,ctt_slice,6)

drc-whole-top:
	$(call own_drc,ctt_top,12)

# A layout with each spacing rule of scripts/short_edges.drc broken by a
# nanometre and met exactly, on M1 to M3, and an M5 end gap and a V4 gap
# that the flow's deck finds: the check must fail with each expected count
drc-whole-bad:
	@mkdir -p $(OWN_DIR)/bad/drc_whole
	$(PYTHON) tests/cases/short_edges/make_cases.py $(OWN_DIR)/bad/drc_whole/cases.gds \
	  > $(OWN_DIR)/bad/drc_whole/expected.txt
	@if $(OWN_DRC) --gds $(OWN_DIR)/bad/drc_whole/cases.gds --waive scripts/drc_whole_waived.txt --strips 2 --out $(OWN_DIR)/bad/drc_whole/run \
	    --label cases > $(OWN_DIR)/bad/drc_whole/check.log 2>&1; then \
	  cat $(OWN_DIR)/bad/drc_whole/check.log; echo "drc_whole passed the bad layout"; exit 1; fi
	@while read key count; do \
	  grep -q "FAIL  $$key: $$count at" $(OWN_DIR)/bad/drc_whole/check.log \
	    || { cat $(OWN_DIR)/bad/drc_whole/check.log; echo "drc_whole missed $$count of $$key"; exit 1; }; \
	done < $(OWN_DIR)/bad/drc_whole/expected.txt
	@test $$(grep -c 'FAIL  short_edges:' $(OWN_DIR)/bad/drc_whole/check.log) -eq \
	  $$(grep -c '^short_edges:.* [1-9]' $(OWN_DIR)/bad/drc_whole/expected.txt) \
	  || { cat $(OWN_DIR)/bad/drc_whole/check.log; echo "drc_whole reported a gap that meets its rule"; exit 1; }
	@echo "drc-whole-bad: the bad layout fails with every expected marker, as it must"
