# --------------------------------------------------------------------------
# repeat.mk
# Stage DEF checksums of two builds of one commit
# --------------------------------------------------------------------------
#
# The rules read the layouts where they stand and never build them.

PYTHON              ?= python3
CHECKSUM_LIST       ?= $(CTT_BUILD)/stage_checksums.txt
CHECKSUM_LEVELS     ?=
CHECKSUM_STAGES     ?=
CHECKSUM_BAD_LEVELS ?= ctt_slice
CHECKSUM_BAD_STAGES ?= floorplan,place
CHECKSUM_BAD_DIR    := $(CTT_BUILD)/stage_checksums_bad

comma := ,

STAGE_CHECKSUMS = $(PYTHON) scripts/stage_checksums.py
WRITE_CHECKSUMS = $(STAGE_CHECKSUMS) write --build $(CTT_BUILD) --out $(CHECKSUM_LIST) \
                    $(if $(CHECKSUM_LEVELS),--levels $(CHECKSUM_LEVELS)) \
                    $(if $(CHECKSUM_STAGES),--stages $(CHECKSUM_STAGES))

# ==========================================================================
# Two builds
# ==========================================================================

.PHONY: stage-checksums compare-builds
stage-checksums:
	$(WRITE_CHECKSUMS)

compare-builds:
	@[ -n "$(OTHER_CHECKSUMS)" ] \
	  || { echo "compare-builds: OTHER_CHECKSUMS must name the stage checksums of the other build"; exit 1; }
	$(WRITE_CHECKSUMS)
	$(STAGE_CHECKSUMS) compare $(CHECKSUM_LIST) $(OTHER_CHECKSUMS)

# ==========================================================================
# Changed input
# ==========================================================================

# A copy of the build whose slice placement has one cell moved. The other DEFs
# are links into the build, so the copy costs one DEF even on a full build.
.PHONY: compare-builds-bad
compare-builds-bad:
	@rm -rf $(CHECKSUM_BAD_DIR)
	@mkdir -p $(CHECKSUM_BAD_DIR)
	$(STAGE_CHECKSUMS) write --build $(CTT_BUILD) --levels $(CHECKSUM_BAD_LEVELS) --stages $(CHECKSUM_BAD_STAGES) \
	  --out $(CHECKSUM_BAD_DIR)/build.txt
	@for level in $(subst $(comma), ,$(CHECKSUM_BAD_LEVELS)); do \
	  for stage in $(subst $(comma), ,$(CHECKSUM_BAD_STAGES)); do \
	    mkdir -p $(CHECKSUM_BAD_DIR)/moved_cell/$$level/$$stage; \
	    ln -s $(abspath $(CTT_BUILD))/$$level/$$stage/$$level.def $(CHECKSUM_BAD_DIR)/moved_cell/$$level/$$stage/; \
	  done; \
	done
	rm -f $(CHECKSUM_BAD_DIR)/moved_cell/ctt_slice/place/ctt_slice.def
	sed -f tests/cases/stage_checksums/moved_cell.sed $(CTT_BUILD)/ctt_slice/place/ctt_slice.def \
	  > $(CHECKSUM_BAD_DIR)/moved_cell/ctt_slice/place/ctt_slice.def
	@grep -q '^    - [^ ]* [^ ]* + PLACED ( 43740 44550 ) FS ;' $(CHECKSUM_BAD_DIR)/moved_cell/ctt_slice/place/ctt_slice.def \
	  || { echo "the moved cell of the bad case is not in the layout"; exit 1; }
	$(STAGE_CHECKSUMS) write --build $(CHECKSUM_BAD_DIR)/moved_cell --levels $(CHECKSUM_BAD_LEVELS) \
	  --stages $(CHECKSUM_BAD_STAGES) --out $(CHECKSUM_BAD_DIR)/moved_cell.txt
	@$(STAGE_CHECKSUMS) compare $(CHECKSUM_BAD_DIR)/build.txt $(CHECKSUM_BAD_DIR)/build.txt \
	    > $(CHECKSUM_BAD_DIR)/same.log 2>&1 \
	  || { cat $(CHECKSUM_BAD_DIR)/same.log; echo "compare failed the build against its own list"; exit 1; }
	@if $(STAGE_CHECKSUMS) compare $(CHECKSUM_BAD_DIR)/build.txt $(CHECKSUM_BAD_DIR)/moved_cell.txt \
	    > $(CHECKSUM_BAD_DIR)/moved_cell.log 2>&1; then \
	  cat $(CHECKSUM_BAD_DIR)/moved_cell.log; echo "compare passed a build with a moved cell"; exit 1; fi
	@cat $(CHECKSUM_BAD_DIR)/moved_cell.log
	@grep -q '^ctt_slice place  *DIFFERENT' $(CHECKSUM_BAD_DIR)/moved_cell.log \
	  && [ "$$(grep -c ' DIFFERENT' $(CHECKSUM_BAD_DIR)/moved_cell.log)" -eq 1 ] \
	  && grep -q '^FAIL compare: 1 of ' $(CHECKSUM_BAD_DIR)/moved_cell.log \
	  || { echo "compare failed the moved cell for another reason"; exit 1; }
	@echo "compare-builds: the build matches its own list, and the moved cell fails at ctt_slice place as it must"
