# --------------------------------------------------------------------------
# mutants.mk
# Mutants of the DUPLICATES and timer wheel logic against the bench
# --------------------------------------------------------------------------

MUTANT_DIR   := build/mutants
MUTANT_JOBS  := 8
MUTANT_FLAGS := --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -j 2 --build-jobs 2

REGS  := rtl/ctt_slice_regs.sv
SLICE := rtl/ctt_slice.sv
NODE  := rtl/ctt_ring_node.sv
WHEEL := rtl/ctt_timer_wheel.sv

# ==========================================================================
# Mutants
# ==========================================================================

# Each mutant is one sed edit of one RTL file. It is built once, and every
# run in its RUNS_ list (duplicates unless given) must fail. Every message
# of its EXPECT_ list, separated by semicolons, must be among the failures.
MUTANTS := saturate_capsules saturate_completions clear_capsules clear_completions \
           clear_late core_reset ring_reset read_halves read_late count_capsule_status \
           count_completion_status clear_on_read clear_other_writes \
           swap_write_bits capsules_on_bit_1 completions_on_bit_17 no_clear_on_zero \
           clear_on_any_write capsule_clear_stops_completions \
           completion_clear_stops_capsules ring_reset_keeps_core_side \
           ring_reset_keeps_ring_side never_not_ready \
           scan_unmasked buffer_keeps_released release_keeps_slot release_writes_tick \
           release_writes_next arm_slot_not_written

# Release 1.2 logic
FILE_saturate_capsules       := $(REGS)
EDIT_saturate_capsules       := s/dup_capsule_seen \&\& dup_capsules != 16.hFFFF/dup_capsule_seen/
RUNS_saturate_capsules       := duplicates saturation_1
EXPECT_saturate_capsules     := (command 0x82): data 0xfffe0002, expected 0xfffeffff;(command 0x22): data 0xfffe0002, expected 0xfffeffff

FILE_saturate_completions    := $(REGS)
EDIT_saturate_completions    := s/dup_completion_seen \&\& dup_completions != 16.hFFFF/dup_completion_seen/
RUNS_saturate_completions    := duplicates saturation_2
EXPECT_saturate_completions  := (command 0x82): data 0x0002ffff, expected 0xffffffff;(command 0x62): data 0x0002ffff, expected 0xffffffff

FILE_clear_capsules          := $(REGS)
EDIT_clear_capsules          := s/if (!rst_n || dup_clear_capsules)/if (!rst_n || dup_clear_capsules \&\& !dup_capsule_seen)/
EXPECT_clear_capsules        := sweep half 0: 0 pairs lost

FILE_clear_completions       := $(REGS)
EDIT_clear_completions       := s/if (!rst_n || dup_clear_completions)/if (!rst_n || dup_clear_completions \&\& !dup_completion_seen)/
EXPECT_clear_completions     := sweep half 1: 0 pairs lost

FILE_clear_late              := $(REGS)
EDIT_clear_late              := s/^  assign dup_write             = \(.*\)/  always_ff @(posedge clk) dup_write <= \1/
EXPECT_clear_late            := sweep half 0: 2 pairs lost

FILE_core_reset              := $(REGS)
EDIT_core_reset              := s/if (!rst_n || dup_clear_/if (dup_clear_/
EXPECT_core_reset            := expected 0x00000000;ring frame 1385 (command 0x22): data 0x0007000a, expected 0x00000000

FILE_ring_reset              := $(SLICE)
EDIT_ring_reset              := s/^    .rst_n     (rst_core_n),/    .rst_n     (rst_core_n \&\& rst_ring_core_n),/
EXPECT_ring_reset            := (command 0x22): data 0x002c002c, expected 0x004b004b;ring frame 949 (command 0x22): data 0x00000000, expected 0x00020004;outcomes of frames 949 to 1339 are 1111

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

# Release 1.3 logic
FILE_swap_write_bits         := $(REGS)
EDIT_swap_write_bits         := s/(reg_wdata\[0\] || !reg_wdata\[16\])/(reg_wdata[16] || !reg_wdata[0])/; t; s/(reg_wdata\[16\] || !reg_wdata\[0\])/(reg_wdata[0] || !reg_wdata[16])/
EXPECT_swap_write_bits       := ring frame 456 (command 0x22): data 0x00000004, expected 0x00030000

FILE_capsules_on_bit_1       := $(REGS)
EDIT_capsules_on_bit_1       := s/(reg_wdata\[0\] || !reg_wdata\[16\])/(reg_wdata[1] || !reg_wdata[16])/
EXPECT_capsules_on_bit_1     := ring frame 462 (command 0x42): data 0x00000000, expected 0x00000002

FILE_completions_on_bit_17   := $(REGS)
EDIT_completions_on_bit_17   := s/(reg_wdata\[16\] || !reg_wdata\[0\])/(reg_wdata[17] || !reg_wdata[0])/
EXPECT_completions_on_bit_17 := ring frame 456 (command 0x22): data 0x00000000, expected 0x00030000

FILE_no_clear_on_zero        := $(REGS)
EDIT_no_clear_on_zero        := s/ || !reg_wdata\[16\])/)/; s/ || !reg_wdata\[0\])/)/
EXPECT_no_clear_on_zero      := ring frame 474 (command 0x82): data 0x00030003, expected 0x00000000;sweep half 1: first read without the response at pair -1

FILE_clear_on_any_write      := $(REGS)
EDIT_clear_on_any_write      := s/dup_write \&\& (reg_wdata\[[0-9]*\] || !reg_wdata\[[0-9]*\])/dup_write/
EXPECT_clear_on_any_write    := ring frame 456 (command 0x22): data 0x00000000, expected 0x00030000;sweep half 1 pair 0: 0 after a clear of the other half

FILE_capsule_clear_stops_completions := $(REGS)
EDIT_capsule_clear_stops_completions := s/else if (dup_completion_seen \&\&/else if (dup_completion_seen \&\& !dup_clear_capsules \&\&/
EXPECT_capsule_clear_stops_completions := sweep half 1 pair 4: 0 after a clear of the other half

FILE_completion_clear_stops_capsules := $(REGS)
EDIT_completion_clear_stops_capsules := s/else if (dup_capsule_seen \&\&/else if (dup_capsule_seen \&\& !dup_clear_completions \&\&/
EXPECT_completion_clear_stops_capsules := sweep half 0 pair 5: 0 after a clear of the other half

# Handshake of the ring node under a ring reset, and its not-ready answer
FILE_ring_reset_keeps_core_side := $(NODE)
EDIT_ring_reset_keeps_core_side := s/assign core_hs_rst_n = rst_core_n \&\& rst_ring_core_n;/assign core_hs_rst_n = rst_core_n;/
EXPECT_ring_reset_keeps_core_side := ring frame 1358 (command 0x22): data 0x00020000, expected 0x00020004

FILE_ring_reset_keeps_ring_side := $(NODE)
EDIT_ring_reset_keeps_ring_side := s/assign ring_hs_rst_n = rst_ring_n \&\& rst_core_ring_n;/assign ring_hs_rst_n = rst_core_ring_n;/
EXPECT_ring_reset_keeps_ring_side := outcomes of frames 949 to 1339 are 00000000010101

FILE_never_not_ready         := $(NODE)
EDIT_never_not_ready         := s/status <= RING_STATUS_NOT_READY;/status <= RING_STATUS_DONE;/
EXPECT_never_not_ready       := outcomes of frames 1383 to 1934 are 1111

# Row buffer and slot table of the timer wheel
FILE_scan_unmasked           := $(WHEEL)
EDIT_scan_unmasked           := s/ \& group_armed\[k\] \& / \& /
RUNS_scan_unmasked           := stale_burst
EXPECT_scan_unmasked         := latency_slice0_cycles 161 (least 11): 10 of 72 lone completions;latency_slice3_cycles

FILE_buffer_keeps_released   := $(WHEEL)
EDIT_buffer_keeps_released   := s/^    assign drop      = released \&\& buffered;/    assign drop      = 0;/
RUNS_buffer_keeps_released   := stale_burst
EXPECT_buffer_keeps_released := latency_slice0_cycles 25 (least 11): 5 of 72 lone completions not presented exactly 11 cycles after acceptance, the first 103 cycles

FILE_release_keeps_slot      := $(WHEEL)
EDIT_release_keeps_slot      := s/arm_release_q\[k\] ? (tick - 6.d1) : arm_slot_q\[k\]/arm_slot_q[k]/
RUNS_release_keeps_slot      := stale_edges stale_abort
EXPECT_release_keeps_slot    := latency_slice0_cycles 29 (least 11): 40 of 48 lone completions;presented 16181 cycles after its capsule, later than 63 x 256 + 0 aborts + 32

FILE_release_writes_tick     := $(WHEEL)
EDIT_release_writes_tick     := s/(tick - 6.d1)/tick/
RUNS_release_writes_tick     := stale_edges
EXPECT_release_writes_tick   := latency_slice0_cycles 19 (least 11): 16 of 48 lone completions;latency_slice3_cycles 19

FILE_release_writes_next     := $(WHEEL)
EDIT_release_writes_next     := s/(tick - 6.d1)/(tick + 1)/
RUNS_release_writes_next     := stale_edges
EXPECT_release_writes_next   := latency_slice0_cycles 29 (least 11): 40 of 48 lone completions;latency_slice3_cycles 29

FILE_arm_slot_not_written    := $(WHEEL)
EDIT_arm_slot_not_written    := s/if (arm_valid_q\[k\] \&\& arm_bit\[entry\])/if (arm_valid_q[k] \&\& arm_release_q[k] \&\& arm_bit[entry])/
RUNS_arm_slot_not_written    := timeouts
EXPECT_arm_slot_not_written  := no abort within 20000 cycles to mark a tick

# A listed miss survives every run that the datasheet supports so far. It
# is built and run like the others and reported with its reason. A listed
# miss that is caught fails the target, so that the list is kept true.
MISSES :=

# ==========================================================================
# Builds and runs
# ==========================================================================

.PHONY: mutants mutant-results
.SECONDARY: $(MUTANTS:%=$(MUTANT_DIR)/%/V$(BENCH_TOP))

mutants:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(MUTANT_JOBS) mutant-results || failed=1; \
	echo "mutants: $$(ls $(MUTANT_DIR)/*.caught 2> /dev/null | wc -l) of $(words $(MUTANTS)) caught, $$(ls $(MUTANT_DIR)/*.missed 2> /dev/null | wc -l) listed misses ($(MISSES)) in $$(( $$(date +%s) - start )) s"; \
	test -z "$$failed"

mutant-results: $(MUTANTS:%=$(MUTANT_DIR)/%.caught)

# Each mutant builds from its own copy of rtl/
$(MUTANT_DIR)/%/V$(BENCH_TOP): $(BENCH_SOURCES) mk/mutants.mk
	@rm -rf $(MUTANT_DIR)/$* $(MUTANT_DIR)/$*.caught
	@mkdir -p $(MUTANT_DIR)/$*/rtl
	@cp rtl/*.sv $(MUTANT_DIR)/$*/rtl/
	@sed -e '$(EDIT_$*)' $(FILE_$*) > $(MUTANT_DIR)/$*/$(FILE_$*)
	@cmp -s $(FILE_$*) $(MUTANT_DIR)/$*/$(FILE_$*) && { echo "mutant $*: the edit changed nothing"; exit 1; } || true
	@$(VERILATOR) $(MUTANT_FLAGS) -Mdir $(MUTANT_DIR)/$*/obj \
	  $(patsubst rtl/%,$(MUTANT_DIR)/$*/rtl/%,$(BENCH_SOURCES)) \
	  > $(MUTANT_DIR)/$*/build.log 2>&1 || { tail -n 30 $(MUTANT_DIR)/$*/build.log; exit 1; }
	@cp $(MUTANT_DIR)/$*/obj/V$(BENCH_TOP) $@

# Every listed run must fail, and each expected message must be found
$(MUTANT_DIR)/%.caught: $(MUTANT_DIR)/%/V$(BENCH_TOP) $(wildcard tests/cases/*/*.hex)
	@rm -f $@ $(MUTANT_DIR)/$*.log $(MUTANT_DIR)/$*.missed
	@for run in $(or $(RUNS_$*),duplicates); do \
	  $< +test=$$run +max_errors=1000 +period_ns=$(BENCH_PERIOD) > $(MUTANT_DIR)/$*.$$run.log 2>&1 || true; \
	  if grep -q -x 'BENCH PASS' $(MUTANT_DIR)/$*.$$run.log || ! grep -q 'BENCH FAIL' $(MUTANT_DIR)/$*.$$run.log; then \
	    if [ -n "$(filter $*,$(MISSES))" ]; then \
	      echo "mutant $*: listed miss, the $$run run passed ($(REASON_$*))"; touch $(MUTANT_DIR)/$*.missed; exit 0; fi; \
	    echo "mutant $*: SURVIVED, the $$run run passed"; exit 1; fi; \
	  cat $(MUTANT_DIR)/$*.$$run.log >> $(MUTANT_DIR)/$*.log; \
	done; \
	if [ -n "$(filter $*,$(MISSES))" ]; then \
	  echo "mutant $*: listed as a miss but caught, take it off the list"; exit 1; fi
	@test -f $(MUTANT_DIR)/$*.missed || { \
	  messages='$(EXPECT_$*)'; IFS=';'; for message in $$messages; do \
	    if ! grep -qF "$$message" $(MUTANT_DIR)/$*.log; then \
	      echo "mutant $*: FAIL, caught but without '$$message':"; \
	      grep -m 3 'BENCH FAIL' $(MUTANT_DIR)/$*.log; exit 1; fi; \
	  done; \
	  first='$(EXPECT_$*)'; \
	  echo "mutant $*: caught, $$(grep -m 1 -F "$${first%%;*}" $(MUTANT_DIR)/$*.log | cut -c 1-110)"; \
	  touch $@; }
