# --------------------------------------------------------------------------
# pins.mk
# Pin order and routed bus table from the built layouts
# --------------------------------------------------------------------------
#
# Targets: pins-doc, pins-check, pins-check-bad, bus-table, bus-table-check,
# bus-table-check-bad, cell-mix, cell-mix-bad. The rules read the layouts where they stand and never
# build them. DOC_LAYOUTS points them at another build root.

PYTHON        ?= python3
DOC_LAYOUTS   ?= $(CTT_BUILD)
DOC_CHECK_DIR ?= $(CTT_BUILD)/doc_checks

# ==========================================================================
# Pin order
# ==========================================================================

PINS_TOP_DEF   ?= $(DOC_LAYOUTS)/ctt_top/final/ctt_top.def
PINS_SLICE_DEF ?= $(DOC_LAYOUTS)/ctt_slice/final/ctt_slice.def
PINS_DIR       ?= $(DOC_CHECK_DIR)/pins
PINS_BAD_DIR   := $(DOC_CHECK_DIR)/pins_bad

PIN_ORDER = $(PYTHON) scripts/pin_order.py --top $(PINS_TOP_DEF) --slice $(PINS_SLICE_DEF) --spec doc/spec.rst

.PHONY: pins-doc pins-check pins-check-bad
pins-doc:
	$(PIN_ORDER) --out doc/pins.rst

pins-check:
	@mkdir -p $(PINS_DIR)
	$(PIN_ORDER) --out $(PINS_DIR)/pins.rst
	@diff -u doc/pins.rst $(PINS_DIR)/pins.rst \
	  || { echo "FAIL pins-check: doc/pins.rst differs from the layouts, run make pins-doc"; exit 1; }
	@echo "PASS pins-check: doc/pins.rst matches the layouts"

# Two copies of the top's layout: net_valid moved along the west edge, which
# only the comparison with the document sees, and net_ready moved onto the
# north edge, against the datasheet
pins-check-bad:
	@mkdir -p $(PINS_BAD_DIR)
	sed -f tests/cases/pins/moved_pin.sed $(PINS_TOP_DEF) > $(PINS_BAD_DIR)/moved_pin.def
	@grep -A 3 '^ *- net_valid + NET ' $(PINS_BAD_DIR)/moved_pin.def | grep -q '+ PLACED ( [0-9]* 1000 ) N ;' \
	  || { echo "the moved pin of the bad case is not in the layout"; exit 1; }
	@if $(MAKE) --no-print-directory pins-check PINS_TOP_DEF=$(PINS_BAD_DIR)/moved_pin.def \
	    PINS_DIR=$(PINS_BAD_DIR)/moved_pin > $(PINS_BAD_DIR)/moved_pin.log 2>&1; then \
	  echo "pins-check passed a moved pin"; exit 1; fi
	@grep -q '^-net_valid  *in  *M4 ' $(PINS_BAD_DIR)/moved_pin.log \
	  && grep -q '^FAIL pins-check: doc/pins.rst differs' $(PINS_BAD_DIR)/moved_pin.log \
	  || { cat $(PINS_BAD_DIR)/moved_pin.log; echo "pins-check failed the moved pin for another reason"; exit 1; }
	sed -f tests/cases/pins/wrong_edge.sed $(PINS_TOP_DEF) > $(PINS_BAD_DIR)/wrong_edge.def
	@grep -A 3 '^ *- net_ready + NET ' $(PINS_BAD_DIR)/wrong_edge.def | grep -q '+ PLACED ( 20000 113928 ) N ;' \
	  || { echo "the pin of the bad case is not on the north edge"; exit 1; }
	@if $(MAKE) --no-print-directory pins-check PINS_TOP_DEF=$(PINS_BAD_DIR)/wrong_edge.def \
	    PINS_DIR=$(PINS_BAD_DIR)/wrong_edge > $(PINS_BAD_DIR)/wrong_edge.log 2>&1; then \
	  echo "pins-check passed a pin on the wrong edge"; exit 1; fi
	@grep -q '^ctt_top pin net_ready is on the north edge, the datasheet puts it on the west edge$$' \
	    $(PINS_BAD_DIR)/wrong_edge.log \
	  || { cat $(PINS_BAD_DIR)/wrong_edge.log; echo "pins-check failed the wrong edge for another reason"; exit 1; }
	@echo "pins-check: the moved pin and the pin on the wrong edge fail as they must"

# ==========================================================================
# Routed bus table
# ==========================================================================

BUS_ROUTES  ?= $(DOC_LAYOUTS)/ctt_top/buses/routes.txt
BUS_SETUP   ?= $(DOC_LAYOUTS)/flat_timing/func/SS/buses.txt
BUS_HOLD    ?= $(DOC_LAYOUTS)/flat_timing/func/FF/buses.txt
BUS_DIR     ?= $(DOC_CHECK_DIR)/bus_table
BUS_BAD_DIR := $(DOC_CHECK_DIR)/bus_table_bad

BUS_TABLE = $(PYTHON) scripts/bus_table.py --routes $(BUS_ROUTES) --setup $(BUS_SETUP) --hold $(BUS_HOLD) \
              --doc doc/bus_plan.rst

.PHONY: bus-table bus-table-check bus-table-check-bad
bus-table:
	$(BUS_TABLE)

bus-table-check:
	@mkdir -p $(BUS_DIR)
	$(BUS_TABLE) --out $(BUS_DIR)/bus_plan.rst
	@diff -u doc/bus_plan.rst $(BUS_DIR)/bus_plan.rst \
	  || { echo "FAIL bus-table-check: the routed table of doc/bus_plan.rst differs from the build, run make bus-table"; exit 1; }
	@echo "PASS bus-table-check: the routed table of doc/bus_plan.rst matches the build"

# The setup slack of the network bus changed in a copy of the flat timing
bus-table-check-bad:
	@mkdir -p $(BUS_BAD_DIR)
	sed -E -f tests/cases/bus_table/changed_slack.sed $(BUS_SETUP) > $(BUS_BAD_DIR)/buses.txt
	@grep -Eq '^func +SS +network +-999\.9 ' $(BUS_BAD_DIR)/buses.txt \
	  || { echo "the changed slack of the bad case is not in the flat timing"; exit 1; }
	@if $(MAKE) --no-print-directory bus-table-check BUS_SETUP=$(BUS_BAD_DIR)/buses.txt \
	    BUS_DIR=$(BUS_BAD_DIR) > $(BUS_BAD_DIR)/check.log 2>&1; then \
	  echo "bus-table-check passed a changed slack"; exit 1; fi
	@grep -Eq '^\+network +.* -999\.9 ' $(BUS_BAD_DIR)/check.log \
	  && grep -q '^FAIL bus-table-check: the routed table' $(BUS_BAD_DIR)/check.log \
	  || { cat $(BUS_BAD_DIR)/check.log; echo "bus-table-check failed the changed slack for another reason"; exit 1; }
	@echo "bus-table-check: the changed slack fails as it must"

# ==========================================================================
# Cells by stage of the flow
# ==========================================================================

CELL_MIX_DIR := $(DOC_CHECK_DIR)/cell_mix
CELL_MIX_BAD := $(CELL_MIX_DIR)/bad

.PHONY: cell-mix cell-mix-bad
cell-mix:
	@mkdir -p $(CELL_MIX_DIR)
	$(PYTHON) scripts/cell_mix.py --slice $(PINS_SLICE_DEF) --top $(PINS_TOP_DEF) --out $(CELL_MIX_DIR)/cells.txt

# The layouts themselves pass first. Then a slice with one component lost,
# a top whose first hold buffer carries a name of no stage, and a slice with
# a spare that drives a net must each stop the count.
cell-mix-bad: cell-mix
	@mkdir -p $(CELL_MIX_BAD)
	sed -f tests/cases/cell_mix/lost_component.sed $(PINS_SLICE_DEF) > $(CELL_MIX_BAD)/ctt_slice.def
	@if $(PYTHON) scripts/cell_mix.py --slice $(CELL_MIX_BAD)/ctt_slice.def --top $(PINS_TOP_DEF) \
	    --out $(CELL_MIX_BAD)/lost_component.txt > $(CELL_MIX_BAD)/lost_component.log 2>&1; then \
	  echo "the cell count passed a layout with a lost component"; exit 1; fi
	@grep 'cell-mix: .*read [0-9]* components of [0-9]*' $(CELL_MIX_BAD)/lost_component.log \
	  || { cat $(CELL_MIX_BAD)/lost_component.log; echo "the cell count failed the lost component for another reason"; exit 1; }
	sed -f tests/cases/cell_mix/unknown_buffer.sed $(PINS_TOP_DEF) > $(CELL_MIX_BAD)/ctt_top.def
	@grep -q '^    - mystery_1 ' $(CELL_MIX_BAD)/ctt_top.def \
	  || { echo "the renamed buffer of the bad case is not in the layout"; exit 1; }
	@if $(PYTHON) scripts/cell_mix.py --slice $(PINS_SLICE_DEF) --top $(CELL_MIX_BAD)/ctt_top.def \
	    --out $(CELL_MIX_BAD)/unknown_buffer.txt > $(CELL_MIX_BAD)/unknown_buffer.log 2>&1; then \
	  echo "the cell count passed a buffer of no stage"; exit 1; fi
	@grep 'cell-mix: .*buffer mystery_1 .*matches no stage' $(CELL_MIX_BAD)/unknown_buffer.log \
	  || { cat $(CELL_MIX_BAD)/unknown_buffer.log; echo "the cell count failed the renamed buffer for another reason"; exit 1; }
	sed -f tests/cases/cell_mix/used_spare.sed $(PINS_SLICE_DEF) > $(CELL_MIX_BAD)/used_spare.def
	@grep -q '( spare_0_tie L ) ( spare_0_1 Y )' $(CELL_MIX_BAD)/used_spare.def \
	  || { echo "the used spare of the bad case is not in the layout"; exit 1; }
	@if $(PYTHON) scripts/cell_mix.py --slice $(CELL_MIX_BAD)/used_spare.def --top $(PINS_TOP_DEF) \
	    --out $(CELL_MIX_BAD)/used_spare.txt > $(CELL_MIX_BAD)/used_spare.log 2>&1; then \
	  echo "the cell count passed a spare that drives a net"; exit 1; fi
	@grep 'cell-mix: .*spare spare_0_1 drives net spare_0_low' $(CELL_MIX_BAD)/used_spare.log \
	  || { cat $(CELL_MIX_BAD)/used_spare.log; echo "the cell count failed the used spare for another reason"; exit 1; }
	@echo "cell-mix: the lost component, the buffer of no stage and the used spare fail as they must"
