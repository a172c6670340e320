# --------------------------------------------------------------------------
# eco_bench.mk
# Bench, cases and mutants of the release 1.2 change
# --------------------------------------------------------------------------

ECO_BENCH_DIR  := $(CTT_BUILD)/eco/bench
ECO_CASES      := $(CTT_BUILD)/eco/cases
ECO_MUTANT_DIR := $(CTT_BUILD)/eco/mutants
ECO_BENCH_RUNS := $(BENCH_RUNS) duplicates
ECO_CASE_NAMES := workload latency resets tags segments completions timeouts ring contention \
                  random_1 random_2 duplicates
ECO_CASE_JOBS  := 4

# The patch adds no file, so the copy holds the same names as rtl/ and tb/
ECO_RTL_FILES  = $(filter-out %_pkg.sv,$(RTL_FILES))
ECO_BENCH_SRC  = $(BENCH_FILES:%=$(ECO_SRC)/%) $(filter %_pkg.sv,$(RTL_FILES:%=$(ECO_SRC)/%)) \
                 $(ECO_RTL_FILES:%=$(ECO_SRC)/%) \
                 $(patsubst %,$(ECO_SRC)/%,$(filter-out $(RTL_FILES),$(MACRO_MODELS)))

.PHONY: eco-bench eco-bench-verilator eco-bench-sim eco-cases-check eco-cases-bad eco-mutants

# ==========================================================================
# Bench of the patched sources in both simulators
# ==========================================================================

eco-bench: eco-bench-verilator eco-bench-sim

eco-bench-verilator eco-bench-sim: BENCH_DIR  := $(ECO_BENCH_DIR)
eco-bench-verilator eco-bench-sim: BENCH_RUNS := $(ECO_BENCH_RUNS)

$(ECO_BENCH_DIR)/verilator/V$(BENCH_TOP): $(ECO_SRC)/applied
	mkdir -p $(dir $@)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(dir $@) $(ECO_BENCH_SRC) \
	  > $(dir $@)build.log 2>&1 || { tail -n 30 $(dir $@)build.log; exit 1; }

eco-bench-verilator: $(ECO_BENCH_DIR)/verilator/V$(BENCH_TOP)
	@$(call bench_runs,verilator,$<)

$(ECO_BENCH_DIR)/sim/files.f: $(ECO_SRC)/applied
	mkdir -p $(dir $@)
	printf '%s\n' $(ECO_BENCH_SRC) > $@

eco-bench-sim: $(ECO_BENCH_DIR)/sim/files.f
	@$(call bench_runs,sim,$(SIM_RUN) -f $< --top $(BENCH_TOP))

# ==========================================================================
# Cases of the patched generator
# ==========================================================================

# Every case folder that the patched generator writes must equal the
# committed one: the 1.1 runs unchanged, and the duplicates run
define eco_compare
folders=0; failed=0; \
for dir in $(ECO_CASES)/*/; do \
  name=$$(basename $$dir); folders=$$((folders + 1)); \
  if ! diff -rq $$dir $(1)/$$name > /dev/null 2>&1; then \
    echo "eco cases: $$name differs from $(1)/$$name"; failed=$$((failed + 1)); fi; \
done; \
echo "eco cases: $$folders folders, $$failed differ"; \
test $$folders -eq $(words $(ECO_CASE_NAMES)) && test $$failed -eq 0
endef

$(ECO_CASES)/generated: $(ECO_SRC)/applied
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)
	$(PYTHON) $(ECO_SRC)/model/ctt_model.py
	printf '%s\n' $(ECO_CASE_NAMES) | xargs -P $(ECO_CASE_JOBS) -I NAME \
	  $(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES) --only NAME
	touch $@

eco-cases-check: $(ECO_CASES)/generated
	@$(call eco_compare,tests/cases)

# A committed copy with one expected response changed must differ
eco-cases-bad: $(ECO_CASES)/generated
	rm -rf $(ECO_CASES)_bad
	cp -r tests/cases $(ECO_CASES)_bad
	sed -i '3y/0123456789abcdef/123456789abcdef0/' $(ECO_CASES)_bad/duplicates/rsp.hex
	! cmp -s tests/cases/duplicates/rsp.hex $(ECO_CASES)_bad/duplicates/rsp.hex
	if ( $(call eco_compare,$(ECO_CASES)_bad) ); then \
	  echo 'eco cases: a changed case passed'; exit 1; fi

# ==========================================================================
# Mutants of the DUPLICATES logic
# ==========================================================================

# Each mutant is one edit of the patched RTL. The duplicates run must fail
# on it with the named message, so the target fails when a mutant passes.
ECO_MUTANTS := saturate_capsules saturate_completions clear_capsules clear_completions \
               clear_late core_reset ring_reset read_halves read_late count_capsule_status \
               count_completion_status clear_on_read clear_other_writes

REGS  := rtl/ctt_slice_regs.sv
SLICE := rtl/ctt_slice.sv

FILE_saturate_capsules       := $(REGS)
EDIT_saturate_capsules       := s/dup_capsule_seen \&\& dup_capsules != 16.hFFFF/dup_capsule_seen/
EXPECT_saturate_capsules     := (command 0x82): data 0xfffe0002, expected 0xfffeffff

FILE_saturate_completions    := $(REGS)
EDIT_saturate_completions    := s/dup_completion_seen \&\& dup_completions != 16.hFFFF/dup_completion_seen/
EXPECT_saturate_completions  := (command 0x82): data 0x0002ffff, expected 0xffffffff

FILE_clear_capsules          := $(REGS)
EDIT_clear_capsules          := s/if (!rst_n || dup_clear)/if (!rst_n || dup_clear \&\& !dup_capsule_seen)/
EXPECT_clear_capsules        := sweep half 0: 0 pairs lost

FILE_clear_completions       := $(REGS)
EDIT_clear_completions       := s/if (!rst_n || dup_clear)/if (!rst_n || dup_clear \&\& !dup_completion_seen)/
EXPECT_clear_completions     := sweep half 1: 0 pairs lost

FILE_clear_late              := $(REGS)
EDIT_clear_late              := s/^  assign dup_clear           = \(.*\)/  always_ff @(posedge clk) dup_clear <= \1/
EXPECT_clear_late            := sweep half 0: 2 pairs lost

FILE_core_reset              := $(REGS)
EDIT_core_reset              := s/if (!rst_n || dup_clear)/if (dup_clear)/
EXPECT_core_reset            := expected 0x00000000

FILE_ring_reset              := $(SLICE)
EDIT_ring_reset              := s/^    .rst_n     (rst_core_n),/    .rst_n     (rst_core_n \&\& rst_ring_core_n),/
EXPECT_ring_reset            := (command 0x22): data 0x002c002c, expected 0x004b004b

FILE_read_halves             := $(REGS)
EDIT_read_halves             := s/{dup_completions, dup_capsules}/{dup_capsules, dup_completions}/
EXPECT_read_halves           := (command 0x22): data

FILE_read_late               := $(REGS)
EDIT_read_late               := s/^  always_comb begin/  logic [15:0] dup_completions_late;\n  always_ff @(posedge clk) dup_completions_late <= dup_completions;\n\n  always_comb begin/; s/{dup_completions, dup_capsules}/{dup_completions_late, dup_capsules}/
EXPECT_read_late             := sweep half 1: 2 pairs lost

FILE_count_capsule_status    := $(REGS)
EDIT_count_capsule_status    := s/rsp_status == STATUS_DUP_CAPSULE/rsp_status[0]/
EXPECT_count_capsule_status  := is no prefix of 1 and 1

FILE_count_completion_status := $(REGS)
EDIT_count_completion_status := s/rsp_status == STATUS_DUP_COMPLETION/rsp_status[1]/
EXPECT_count_completion_status := is no prefix of 1 and 1

FILE_clear_on_read           := $(REGS)
EDIT_clear_on_read           := s/reg_valid \&\& reg_write \&\& reg_addr == ADDR_DUPLICATES/reg_valid \&\& reg_addr == ADDR_DUPLICATES/
EXPECT_clear_on_read         := (command 0x22): data 0x00000000

FILE_clear_other_writes      := $(REGS)
EDIT_clear_other_writes      := s/reg_valid \&\& reg_write \&\& reg_addr == ADDR_DUPLICATES/reg_valid \&\& reg_write/
EXPECT_clear_other_writes    := data 0x00000000, expected

.SECONDARY: $(ECO_MUTANTS:%=$(ECO_MUTANT_DIR)/%/V$(BENCH_TOP))

eco-mutants: $(ECO_MUTANTS:%=$(ECO_MUTANT_DIR)/%.caught)
	@echo "eco mutants: $(words $(ECO_MUTANTS)) of $(words $(ECO_MUTANTS)) caught"

# Each mutant builds from its own copy of the patched RTL
$(ECO_MUTANT_DIR)/%/V$(BENCH_TOP): $(ECO_SRC)/applied mk/eco_bench.mk
	rm -rf $(ECO_MUTANT_DIR)/$*
	mkdir -p $(ECO_MUTANT_DIR)/$*/rtl
	cp $(ECO_SRC)/rtl/*.sv $(ECO_MUTANT_DIR)/$*/rtl/
	sed -e '$(EDIT_$*)' $(ECO_SRC)/$(FILE_$*) > $(ECO_MUTANT_DIR)/$*/$(FILE_$*)
	! cmp -s $(ECO_SRC)/$(FILE_$*) $(ECO_MUTANT_DIR)/$*/$(FILE_$*)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(ECO_MUTANT_DIR)/$*/obj \
	  $(subst $(ECO_SRC)/rtl/,$(ECO_MUTANT_DIR)/$*/rtl/,$(ECO_BENCH_SRC)) \
	  > $(ECO_MUTANT_DIR)/$*/build.log 2>&1 || { tail -n 30 $(ECO_MUTANT_DIR)/$*/build.log; exit 1; }
	cp $(ECO_MUTANT_DIR)/$*/obj/V$(BENCH_TOP) $@

$(ECO_MUTANT_DIR)/%.caught: $(ECO_MUTANT_DIR)/%/V$(BENCH_TOP)
	@rm -f $@
	@$< +test=duplicates +max_errors=1000 +period_ns=$(BENCH_PERIOD) > $(ECO_MUTANT_DIR)/$*.log 2>&1 || true
	@if grep -q -x 'BENCH PASS' $(ECO_MUTANT_DIR)/$*.log || ! grep -q 'BENCH FAIL' $(ECO_MUTANT_DIR)/$*.log; then \
	  echo "eco mutant $*: FAIL, the duplicates run passed"; exit 1; fi
	@if ! grep -qF '$(EXPECT_$*)' $(ECO_MUTANT_DIR)/$*.log; then \
	  echo "eco mutant $*: FAIL, caught but without '$(EXPECT_$*)':"; \
	  grep -m 3 'BENCH FAIL' $(ECO_MUTANT_DIR)/$*.log; exit 1; fi
	@echo "eco mutant $*: caught, $$(grep -m 1 -F '$(EXPECT_$*)' $(ECO_MUTANT_DIR)/$*.log | cut -c 1-110)"
	@touch $@
