# --------------------------------------------------------------------------
# model.mk
# Murphi model checks of command life and slice pipeline
# --------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_LIMIT   := 300
MODEL_THREADS := 4

RUMUR       := rumur
RUMUR_FLAGS := --pack-state off --deadlock-detection off
MODEL_CC    := cc -O2 -mcx16

# Checks that must pass
MODEL_PASS := command_life slice_pipeline

# Copies with one change that must fail, and the message each must give
MODEL_FAULTS := command_life-late_capsule \
                slice_pipeline-no_tag_one \
                slice_pipeline-no_tag_two \
                slice_pipeline-no_context \
                slice_pipeline-far_first \
                slice_pipeline-pop_in_s1

EDIT_command_life-late_capsule   := s/^  LATE_CAPSULE : false;/  LATE_CAPSULE : true;/
EDIT_slice_pipeline-no_tag_one   := s/^  FORWARD_TAG_ONE : true;/  FORWARD_TAG_ONE : false;/
EDIT_slice_pipeline-no_tag_two   := s/^  FORWARD_TAG_TWO : true;/  FORWARD_TAG_TWO : false;/
EDIT_slice_pipeline-no_context   := s/^  FORWARD_CONTEXT : true;/  FORWARD_CONTEXT : false;/
EDIT_slice_pipeline-far_first    := s/^  NEAREST_FIRST   : true;/  NEAREST_FIRST   : false;/
EDIT_slice_pipeline-pop_in_s1    := s/^  POP_IN_S1       : false;/  POP_IN_S1       : true;/

EXPECT_command_life-late_capsule := invariant "live command belongs to an open use" failed
EXPECT_slice_pipeline-no_tag_one := outcome differs from the reference
EXPECT_slice_pipeline-no_tag_two := outcome differs from the reference
EXPECT_slice_pipeline-no_context := read of undefined value in x.length
EXPECT_slice_pipeline-far_first  := outcome differs from the reference
EXPECT_slice_pipeline-pop_in_s1  := outcome differs from the reference

MODEL_NAMES := $(MODEL_PASS) $(MODEL_FAULTS)

.PHONY: model model-always
.SECONDARY: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.m) \
            $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) \
            $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.fail)
	@echo "model: $(words $(MODEL_PASS)) checks passed, $(words $(MODEL_FAULTS)) faults caught"

$(MODEL_BUILD):
	mkdir -p $@

# Every run generates the checkers again, so that a missing tool fails.
model-always:

# Faulty copies
$(MODEL_BUILD)/command_life-%.m: $(MODEL_SOURCE)/command_life.m mk/model.mk | $(MODEL_BUILD)
	sed -e '$(EDIT_command_life-$*)' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/slice_pipeline-%.m: $(MODEL_SOURCE)/slice_pipeline.m mk/model.mk | $(MODEL_BUILD)
	sed -e '$(EDIT_slice_pipeline-$*)' $< > $@
	! cmp -s $< $@

# Checkers
# Fault copies run on one thread, so that each gives the same shortest trace.
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m model-always | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m model-always
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Runs
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status, see $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@grep "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: pass, /'
	@touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@status=0; timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF '$(EXPECT_$*)' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL, the expected error was not found (exit $$status)"; \
	  exit 1; \
	fi
	@echo 'model $*: fault caught, $(EXPECT_$*)'
	@touch $@
