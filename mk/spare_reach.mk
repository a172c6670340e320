# --------------------------------------------------------------------------
# spare_reach.mk
# Reach of the spare cells at both levels
# --------------------------------------------------------------------------

PYTHON          ?= python3
CTT_BUILD       ?= build
SPARE_REACH_DIR ?= build/checks/spare_reach
SPARE_LEF_DIR   := $(FLOW_HOME)/platforms/asap7/lef

SPARE_SLICE_DEF := $(CTT_BUILD)/ctt_slice/final/ctt_slice.def
SPARE_TOP_DEF   := $(CTT_BUILD)/ctt_top/final/ctt_top.def
SPARE_LEFS      := $(SPARE_LEF_DIR)/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(SPARE_LEF_DIR)/fakeregfile_128x64.lef $(SPARE_LEF_DIR)/fakeram7_64x256.lef \
                   $(CTT_BUILD)/ctt_slice/views/ctt_slice.lef
SPARE_REACH     := $(PYTHON) scripts/spare_reach.py --lef $(SPARE_LEFS)

# The layouts are read where they stand and never built, so that CTT_BUILD
# can name a read-only build
.PHONY: spare-reach spare-reach-bad
spare-reach:
	@mkdir -p $(SPARE_REACH_DIR)
	$(SPARE_REACH) --def $(SPARE_SLICE_DEF) --out $(SPARE_REACH_DIR)/ctt_slice.txt
	$(SPARE_REACH) --def $(SPARE_TOP_DEF) --out $(SPARE_REACH_DIR)/ctt_top.txt

# A slice whose spares are renamed out of their clusters must stop the count
spare-reach-bad: spare-reach
	@mkdir -p $(SPARE_REACH_DIR)/bad
	sed -f tests/cases/spare_reach/no_spares.sed $(SPARE_SLICE_DEF) > $(SPARE_REACH_DIR)/bad/ctt_slice.def
	@if sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(SPARE_REACH_DIR)/bad/ctt_slice.def | grep -q '^    - spare_'; then \
	  echo "the bad case left a spare in the layout"; exit 1; fi
	@if $(SPARE_REACH) --def $(SPARE_REACH_DIR)/bad/ctt_slice.def \
	    > $(SPARE_REACH_DIR)/bad/no_spares.log 2>&1; then \
	  cat $(SPARE_REACH_DIR)/bad/no_spares.log; echo "spare-reach passed a layout without spares"; exit 1; fi
	@grep 'spare-reach: .*no spare cells' $(SPARE_REACH_DIR)/bad/no_spares.log \
	  || { cat $(SPARE_REACH_DIR)/bad/no_spares.log; echo "spare-reach failed the layout for another reason"; exit 1; }
	@echo "spare-reach: the layout without spares fails as it must"
