# --------------------------------------------------------------------------
# checks.mk
# Test entry point, sign-off sequence and configuration checks
# --------------------------------------------------------------------------

.PHONY: test
test:
	scripts/test.sh

# Every level from its sources to GDS, the sign-off command at both levels,
# then the project's own checks and the hand-off views. Every step runs,
# also after one that fails, and the sequence fails at its end if any did;
# build/signoff_steps.txt lists the outcome of each.
SIGNOFF_STEPS := signoff-slice check-reserved-tracks signoff-top supply-points-check \
                 flat-timing slice-budgets budget-table-check-bad buses-top \
                 bus-table-check pins-check cell-mix-bad spare-reach-bad own-checks handoff

.PHONY: signoff
signoff:
	@mkdir -p $(CTT_BUILD)
	@: > $(CTT_BUILD)/signoff_steps.txt
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %-4s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(CTT_BUILD)/signoff_steps.txt; \
	done; \
	cat $(CTT_BUILD)/signoff_steps.txt; exit $$failed

# ==========================================================================
# Supply feed points
# ==========================================================================

# The top's supply feed points follow its M9 straps, which the floorplan
# draws; the sign-off configuration takes them from there
SUPPLY_FLOORPLAN ?= $(CTT_BUILD)/ctt_top/floorplan/supply_points.toml
SUPPLY_CONFIG    := signoff/ctt_top_common.toml
SUPPLY_BAD_DIR   := $(CTT_BUILD)/checks/supply_points

.PHONY: supply-points supply-points-check supply-points-check-bad
supply-points: $(CTT_BUILD)/ctt_top/floorplan/ctt_top.odb
	$(PYTHON) scripts/supply_points.py $(SUPPLY_FLOORPLAN) $(SUPPLY_CONFIG)

# Reads the floorplan's points where they stand and never builds them
supply-points-check:
	$(PYTHON) scripts/supply_points.py --check $(SUPPLY_FLOORPLAN) $(SUPPLY_CONFIG)

# The committed points stand in for the floorplan's, against a copy of the
# configuration with one point moved
supply-points-check-bad:
	@mkdir -p $(SUPPLY_BAD_DIR)
	sed -n '/^# Begin of the feed points/,/^# End of the feed points/{//!p}' $(SUPPLY_CONFIG) \
	  > $(SUPPLY_BAD_DIR)/supply_points.toml
	sed -f tests/cases/supply_points/moved_point.sed $(SUPPLY_CONFIG) > $(SUPPLY_BAD_DIR)/ctt_top.toml
	@if cmp -s $(SUPPLY_CONFIG) $(SUPPLY_BAD_DIR)/ctt_top.toml; then echo "the bad case moves no point"; exit 1; fi
	@if $(PYTHON) scripts/supply_points.py --check $(SUPPLY_BAD_DIR)/supply_points.toml \
	    $(SUPPLY_BAD_DIR)/ctt_top.toml > $(SUPPLY_BAD_DIR)/check.txt; then \
	  cat $(SUPPLY_BAD_DIR)/check.txt; echo "supply-points-check passed a moved point"; exit 1; fi
	@cat $(SUPPLY_BAD_DIR)/check.txt
	@grep -qF '  VDD: M9 at (41.740, 9.450) missing' $(SUPPLY_BAD_DIR)/check.txt \
	  || { echo "supply-points-check failed the moved point for another reason"; exit 1; }
	@echo "supply-points-check: the moved point fails as it must"

# ==========================================================================
# Slice port budgets
# ==========================================================================

# The slice's port budgets at each of its four places, from the figures
# that make flat-timing leaves in FLAT_DIR; run it after flat-timing
SLICE_BUDGET_SDC := constraints/ctt_slice.sdc
SLICE_PLACES     := u_slice0 u_slice1 u_slice2 u_slice3
SLICE_BUDGETS     = $(PYTHON) scripts/slice_budgets.py --flat $(FLAT_DIR) --slices $(SLICE_PLACES)

.PHONY: slice-budgets slice-budgets-bad
slice-budgets:
	$(SLICE_BUDGETS) --sdc $(SLICE_BUDGET_SDC) --summary $(FLAT_DIR)/slice_budgets.txt \
	  --rst $(FLAT_DIR)/slice_budgets.rst

# The datasheet's budget table (section 2.3) is the one that
# slice-budgets wrote; budget-table writes it there
BUDGET_TABLE     = $(PYTHON) scripts/budget_table.py
BUDGET_TABLE_BAD := $(FLAT_DIR)/bad_table

.PHONY: budget-table budget-table-check budget-table-check-bad
budget-table:
	$(BUDGET_TABLE) $(FLAT_DIR)/slice_budgets.rst doc/spec.rst

budget-table-check:
	$(BUDGET_TABLE) --check $(FLAT_DIR)/slice_budgets.rst doc/spec.rst

# One latest arrival changed in a copy of the datasheet must fail
budget-table-check-bad: budget-table-check
	@mkdir -p $(BUDGET_TABLE_BAD)
	sed -f tests/cases/budget_table/changed_slack.sed doc/spec.rst > $(BUDGET_TABLE_BAD)/spec.rst
	@grep -q '^``u_slice0``  ``west_in``        clk_core  850       999.9 ' $(BUDGET_TABLE_BAD)/spec.rst \
	  || { echo "the changed row of the bad case is not in the copy"; exit 1; }
	@if $(BUDGET_TABLE) --check $(FLAT_DIR)/slice_budgets.rst $(BUDGET_TABLE_BAD)/spec.rst \
	    > $(BUDGET_TABLE_BAD)/check.log 2>&1; then \
	  cat $(BUDGET_TABLE_BAD)/check.log; echo "budget-table-check passed a changed row"; exit 1; fi
	@grep -q '^FAIL budget-table: 1 rows' $(BUDGET_TABLE_BAD)/check.log \
	  || { cat $(BUDGET_TABLE_BAD)/check.log; echo "budget-table-check failed for another reason"; exit 1; }
	@echo "budget-table-check: the changed row fails as it must"

# The ring budget cut from 1600 to 100 ps, which every ring input breaks
slice-budgets-bad:
	@mkdir -p $(FLAT_DIR)/bad
	sed -f tests/cases/slice_budgets/tight_ring.sed $(SLICE_BUDGET_SDC) > $(FLAT_DIR)/bad/ctt_slice.sdc
	@grep -q '^  set ring_max  *100$$' $(FLAT_DIR)/bad/ctt_slice.sdc \
	  || { echo "the tightened ring budget is not in the SDC"; exit 1; }
	@if $(SLICE_BUDGETS) --sdc $(FLAT_DIR)/bad/ctt_slice.sdc --summary $(FLAT_DIR)/bad/slice_budgets.txt \
	    --label "tight ring" > /dev/null; then echo "slice-budgets passed a tightened ring budget"; exit 1; fi
	@for slice in $(SLICE_PLACES); do \
	  grep -Eq "^FAIL func $$slice ring_in: latest [0-9.]+ ps \(ring_in_\w+\[?[0-9]*\]?\) over the maximum 100$$" \
	    $(FLAT_DIR)/bad/slice_budgets.txt || { echo "slice-budgets failed the tightened ring budget for another reason"; exit 1; }; \
	done
	@echo "slice-budgets: the tightened ring budget fails as it must"
