# --------------------------------------------------------------------------
# checks.mk
# Project test entry point
# --------------------------------------------------------------------------

.PHONY: test
test:
	scripts/test.sh

# Every level from its sources to GDS, then the sign-off command and the
# project's own checks; stops at the first that fails, so its failures
# are the next work
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory signoff-slice
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory buses-top
	$(MAKE) --no-print-directory own-checks

# The top's supply feed points follow its M9 straps, which the floorplan
# draws; the sign-off configuration takes them from there
.PHONY: supply-points
supply-points: build/ctt_top/floorplan/ctt_top.odb
	$(PYTHON) scripts/supply_points.py build/ctt_top/floorplan/supply_points.toml signoff/ctt_top.toml
