# --------------------------------------------------------------------------
# bench.mk
# Testbench builds, runs and generated cases
# --------------------------------------------------------------------------

RTL_FILES    ?= rtl/ctt_pkg.sv $(filter-out rtl/ctt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS ?= $(sort $(wildcard macros/*.sv))

BENCH_DIR     := build/bench
BENCH_TOP     := ctt_tb
BENCH_FILES   := tb/ctt_tb.sv tb/cells/ICGx1_ASAP7_75t_L.sv
BENCH_PERIOD  := 1.205
BENCH_RUNS    := workload latency resets tags segments completions timeouts ring contention \
                 random:1 random:2 duplicates saturation_1 saturation_2 stale_latency stale_rate \
                 abort_bound stale_abort stale_burst stale_edges
BENCH_SOURCES  = $(BENCH_FILES) $(filter %_pkg.sv,$(RTL_FILES)) \
                 $(filter-out %_pkg.sv,$(RTL_FILES)) $(filter-out $(RTL_FILES),$(MACRO_MODELS))

VERILATOR       ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -j 4 --build-jobs 4

ifndef SIM_RUN
include tools/sim.mk
endif

.PHONY: bench bench-verilator bench-sim bench-corrupt bench-abort-tight cases cases-check cases-bad

bench: bench-verilator bench-sim

# Every run goes from the project root with the core period last.  A run
# passes when its last line of its own is BENCH PASS and no line says
# BENCH FAIL; the lines that a simulator adds after the finish are skipped.
define bench_runs
mkdir -p $(BENCH_DIR)/$(1); failed=0; total=0; \
for run in $(BENCH_RUNS); do \
  test=$${run%%:*}; args="+test=$$test"; name=$$test; \
  case $$run in *:*) args="$$args +seed=$${run#*:}"; name=$$test-$${run#*:};; esac; \
  log=$(BENCH_DIR)/$(1)/$$name.log; \
  start=$$(date +%s%N); code=0; \
  $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || code=$$?; \
  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + elapsed)); \
  last=$$(grep -v -e '^- ' -e '^$(SIM_NAME):' -e '^\s*$$' $$log | tail -n 1 || true); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
    result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
  printf '%-8s %-14s %-4s %6d ms  exit %d  %s\n' $(1) $$name $$result $$elapsed $$code \
    "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
done; \
printf '%-8s %-14s %d failed  %6d ms in all\n' $(1) all $$failed $$total; \
test $$failed -eq 0
endef

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@$(call bench_runs,verilator,$<)

$(BENCH_DIR)/sim/files.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/sim
	printf '%s\n' $(BENCH_SOURCES) > $@

bench-sim: $(BENCH_DIR)/sim/files.f
	@$(call bench_runs,sim,$(SIM_RUN) -f $(BENCH_DIR)/sim/files.f --top $(BENCH_TOP))

# One run with one expected completion entry changed on purpose: the bench
# must fail it, so this target fails when the checker works
bench-corrupt: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	mkdir -p $(BENCH_DIR)/verilator
	$< +test=latency +corrupt_cpl=5 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/verilator/corrupt.log 2>&1 || true
	grep -m 1 'BENCH FAIL' $(BENCH_DIR)/verilator/corrupt.log || true
	if grep -q -x 'BENCH PASS' $(BENCH_DIR)/verilator/corrupt.log; then \
	  echo 'the bench passed a changed expectation'; else exit 1; fi

# The abort_bound run with the latest abort time one cycle short of its
# measured worst case must fail on that bound
bench-abort-tight: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	mkdir -p $(BENCH_DIR)/verilator
	$< +test=abort_bound +abort_late_c=30 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/verilator/abort_tight.log 2>&1 || true
	grep -m 1 'BENCH FAIL.*later than' $(BENCH_DIR)/verilator/abort_tight.log
	if grep -q -x 'BENCH PASS' $(BENCH_DIR)/verilator/abort_tight.log; then \
	  echo 'the bench passed an abort bound one cycle short'; exit 1; fi

# ==========================================================================
# Generated cases
# ==========================================================================

CASE_DIR   := $(BENCH_DIR)/cases
CASE_NAMES := $(subst :,_,$(BENCH_RUNS))
CASE_JOBS  := 6

cases:
	$(PYTHON) model/gen_cases.py

# Every case folder is written again, one process per folder, and must
# equal the committed one
$(CASE_DIR)/generated: $(wildcard model/*.py)
	rm -rf $(CASE_DIR)
	mkdir -p $(CASE_DIR)
	$(PYTHON) model/ctt_model.py
	printf '%s\n' $(CASE_NAMES) | xargs -P $(CASE_JOBS) -I NAME \
	  $(PYTHON) model/gen_cases.py --out $(CASE_DIR) --only NAME > $(CASE_DIR)/generate.log
	test "$$($(PYTHON) model/gen_cases.py --names)" = "$(CASE_NAMES)"
	touch $@

cases-check: $(CASE_DIR)/generated
	$(PYTHON) model/gen_cases.py --compare $(CASE_DIR)

# A copy of the committed cases with one expected response changed must
# fail the comparison on that file alone
cases-bad: $(CASE_DIR)/generated
	rm -rf $(CASE_DIR)_bad
	mkdir -p $(CASE_DIR)_bad
	cp -r $(CASE_NAMES:%=tests/cases/%) $(CASE_DIR)_bad/
	sed -i '3y/0123456789abcdef/123456789abcdef0/' $(CASE_DIR)_bad/duplicates/rsp.hex
	! cmp -s tests/cases/duplicates/rsp.hex $(CASE_DIR)_bad/duplicates/rsp.hex
	if $(PYTHON) model/gen_cases.py --compare $(CASE_DIR) --against $(CASE_DIR)_bad \
	    > $(CASE_DIR)_bad/compare.log; then \
	  cat $(CASE_DIR)_bad/compare.log; echo 'cases-check passed a changed case'; exit 1; fi
	grep -x 'cases-check: [0-9]* case folders, 1 files differ' $(CASE_DIR)_bad/compare.log
	grep -F 'duplicates/rsp.hex' $(CASE_DIR)_bad/compare.log
