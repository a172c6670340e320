# --------------------------------------------------------------------------
# own_checks.mk
# Tool rules and commands of the own checks
# --------------------------------------------------------------------------
#
# Targets: xcheck, xcheck-slice, xcheck-top, xcheck-bad, latency, and the
# cell models of the scan shift. Included ahead of mk/own_checks.mk, which
# holds the other checks and the variables of the layouts; recipes expand
# them when they run.

OWN_POPPY := poppy sim --threads 4 --build-threads 4 -nospecify

# Builder of the scan shift's bench (scripts/scan_shift.py), which takes
# Verilator's options
OWN_SHIFT_SIM := poppy verilate

# Timer of the clock slew check (scripts/clock_report.py), one thread a
# session
OWN_CLOCK_TIMER := $(PNR) -no_splash -no_init -threads 1 -exit

# ==========================================================================
# Cell models of the scan shift
# ==========================================================================

# From the kit's typical Liberty. gatesyn writes no model of a clock gate
# (UTIL-014), so the scan shift takes the bench's own.
OWN_CELL_DIR  := build/own_checks/cells
OWN_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
                   AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                   OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib \
                   SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
OWN_CELLS     := $(OWN_CELL_DIR)/cells.v

$(OWN_CELLS): $(OWN_CELL_LIBS)
	@mkdir -p $(dir $@)
	$(SYNTH) models $(addprefix --lib ,$^) -o $@.tmp > $(dir $@)/models.log 2>&1 \
	  || { tail -n 20 $(dir $@)/models.log; exit 1; }
	@mv $@.tmp $@

# ==========================================================================
# Kit cell models
# ==========================================================================

# The kit ships behavioural models of its RVT cells alone. The LVT and SLVT
# copies differ only in the name, so they are made by renaming, and the
# primitives they share are guarded by the models' own defines.
OWN_KIT_MODEL_DIR := build/own_checks/kit_models
OWN_KIT_SOURCES   := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
OWN_KIT_MODELS    := $(foreach vt,R L SL,$(foreach file,$(notdir $(OWN_KIT_SOURCES)),$(OWN_KIT_MODEL_DIR)/$(subst _RVT_,_$(vt)_,$(file))))

$(OWN_KIT_MODEL_DIR)/stamp: $(OWN_KIT_SOURCES)
	@test -n "$(OWN_KIT_SOURCES)" || { echo "no cell models in the kit"; exit 1; }
	@mkdir -p $(OWN_KIT_MODEL_DIR)
	@for file in $(OWN_KIT_SOURCES); do for vt in R L SL; do \
	  name=$$(basename $$file); \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(OWN_KIT_MODEL_DIR)/$${name/_RVT_/_$${vt}_}; \
	done; done
	@touch $@

# ==========================================================================
# Unknown outputs after reset
# ==========================================================================

# $(call own_xcheck,TOP,NETLISTS,DIR,SUMMARY,LABEL) runs the bench of TOP on
# the kit's models from X; the last netlist holds TOP
define own_xcheck
	@mkdir -p $(3)
	$(PYTHON) scripts/xcheck.py bench --top $(1) --netlist $(lastword $(2)) --out $(3)/xcheck_tb.sv
	@printf '%s\n' $(OWN_KIT_MODELS) $(OWN_MACRO_MODELS) $(2) $(3)/xcheck_tb.sv > $(3)/files.f
	timeout 600 $(OWN_POPPY) -f $(3)/files.f --top xcheck_tb > $(3)/sim.log 2>&1 || true
	$(PYTHON) scripts/xcheck.py verdict --top $(1) --netlist $(lastword $(2)) --log $(3)/sim.log \
	  --summary $(4) --label "$(5)"
endef

.PHONY: xcheck xcheck-slice xcheck-top xcheck-bad
xcheck: xcheck-slice xcheck-top

xcheck-slice: $(OWN_KIT_MODEL_DIR)/stamp
	$(call own_xcheck,ctt_slice,$(OWN_SLICE_FINAL)/ctt_slice.v,$(OWN_DIR)/xcheck/ctt_slice,$(OWN_DIR)/xcheck_ctt_slice.txt,ctt_slice)

xcheck-top: $(OWN_KIT_MODEL_DIR)/stamp
	$(call own_xcheck,ctt_top,$(OWN_SLICE_FINAL)/ctt_slice.v $(OWN_TOP_NETLIST),$(OWN_DIR)/xcheck/ctt_top,$(OWN_DIR)/xcheck_ctt_top.txt,ctt_top)

# The cell that drives net_credit with its input left open
xcheck-bad: $(OWN_KIT_MODEL_DIR)/stamp
	@mkdir -p $(OWN_DIR)/bad/xcheck
	$(PYTHON) scripts/netlist_rewire.py --netlist $(OWN_SLICE_FINAL)/ctt_slice.v \
	  --edits tests/cases/xcheck/open_credit.txt --out $(OWN_DIR)/bad/xcheck/ctt_slice.v
	@if $(MAKE) --no-print-directory own-xcheck-bad-run; then echo "xcheck passed an open credit"; exit 1; fi
	@grep -q '^first unknown: net_credit' $(OWN_DIR)/bad/xcheck.txt \
	  || { echo "xcheck failed the open credit for another reason"; exit 1; }
	@echo "xcheck: the open credit fails as it must"

.PHONY: own-xcheck-bad-run
own-xcheck-bad-run:
	$(call own_xcheck,ctt_slice,$(OWN_DIR)/bad/xcheck/ctt_slice.v,$(OWN_DIR)/bad/xcheck,$(OWN_DIR)/bad/xcheck.txt,open credit)

# ==========================================================================
# Latency by slice
# ==========================================================================

# One latency run of the bench, whose figures are then judged
.PHONY: latency
latency:
	@mkdir -p $(OWN_DIR)/latency
	@printf '%s\n' $(BENCH_SOURCES) > $(OWN_DIR)/latency/files.f
	timeout 600 poppy sim --threads 4 --build-threads 4 -f $(OWN_DIR)/latency/files.f --top $(BENCH_TOP) \
	  +test=latency +period_ns=$(BENCH_PERIOD) > $(OWN_DIR)/latency/latency.log 2>&1 || true
	$(PYTHON) scripts/latency_figures.py --log $(OWN_DIR)/latency/latency.log --summary $(OWN_DIR)/latency.txt
