# --------------------------------------------------------------------------
# tools.mk
# Tool commands, synthesis and equivalence rules
# --------------------------------------------------------------------------
#
# Targets: synth-slice, synth-top, synth-sizes, eqcheck-slice,
# eqcheck-slice-place, eqcheck-slice-fault, eqcheck-top, eqcheck-top-fault. Paths count from the project's
# root, where make runs.

# ==========================================================================
# Tools
# ==========================================================================

SYNTH        ?= gatesyn
EQCHECK      ?= eqcheck
PYTHON       ?= python3
TOOL_THREADS := 4

CTT_BUILD ?= build
CTT_RUNS  ?= runs

# ==========================================================================
# Libraries
# ==========================================================================

# Slow corner; LVT first, since the first library sets the units
CTT_LIB_DIR     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ctt_vt_libs      = $(CTT_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                   $(CTT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                   $(CTT_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                   $(CTT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
                   $(CTT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
CTT_CELL_LIBS   ?= $(call ctt_vt_libs,LVT) $(call ctt_vt_libs,SLVT)
CTT_MACRO_LIBS  ?= $(CTT_LIB_DIR)/fakeregfile_128x64.lib $(CTT_LIB_DIR)/fakeram7_64x256.lib

# The equivalence check also knows RVT, which the layout may bring in
CTT_EQ_LIBS     ?= $(CTT_CELL_LIBS) $(call ctt_vt_libs,RVT) $(CTT_MACRO_LIBS)

ctt_lib_words    = $(addprefix lib=,$(CTT_CELL_LIBS)) $(addprefix macro_lib=,$(CTT_MACRO_LIBS))

# ==========================================================================
# Sources
# ==========================================================================

# The design files of sign-off give the RTL; the lists stand in without them
ctt_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

CTT_SLICE_RTL ?= $(if $(wildcard designs/ctt_slice.json),$(call ctt_design_files,designs/ctt_slice.json),\
                   rtl/ctt_pkg.sv $(sort $(wildcard rtl/ctt_slice*.sv) rtl/ctt_ring_node.sv rtl/ctt_fifo.sv \
                   rtl/ctt_sram_2p.sv rtl/ctt_clock_gate.sv rtl/ctt_sync.sv))
CTT_TOP_RTL   ?= $(if $(wildcard designs/ctt_top.json),$(call ctt_design_files,designs/ctt_top.json),\
                   rtl/ctt_pkg.sv $(filter-out rtl/ctt_pkg.sv,$(sort $(wildcard rtl/*.sv))))

CTT_SDC_SHARED := constraints/ctt_margins.sdc constraints/ctt_crossings.sdc /opt/signoff/sdc.tcl
CTT_SLICE_SDC  ?= constraints/ctt_slice_func.sdc
CTT_TOP_SDC    ?= constraints/ctt_top_func.sdc

# Timing view of the placed slice for the top, once there is one
CTT_SLICE_VIEW ?=

# ==========================================================================
# Rebuild on content
# ==========================================================================

# $(call ctt_stamp,FILE,INPUTS,WORDS) writes the hash of the tool version,
# the words and the inputs' contents to FILE, and touches FILE only when the
# hash changes, so that what depends on FILE is rebuilt only then.
define ctt_stamp
	@mkdir -p $(dir $(1))
	@{ $(SYNTH) --version && echo '$(3)' && sha256sum $(2); } > $(1).inputs || { rm -f $(1).inputs; exit 1; }
	@sha256sum < $(1).inputs | cut -c1-16 > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: ctt-always
ctt-always:

# $(call ctt_synth,TOP,DIR,SDC,RTL,WORDS,UNITS) runs one synthesis into DIR
# and records its cell counts. With UNITS=1 a second run into DIR/units
# keeps the module borders, for the counts by unit.
define ctt_synth
	@rm -f $(2)/$(1).v
	@mkdir -p $(2)
	@printf '%s\n' $(4) > $(2)/files.txt
	@echo "synthesis of $(1) in $(2)"
	@$(SYNTH) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) files=$(2)/files.txt \
	  threads=$(TOOL_THREADS) $(ctt_lib_words) $(5) > $(2)/synth.log 2>&1 \
	  || { tail -n 20 $(2)/synth.log; exit 1; }
	@test -s $(2)/$(1).v || { echo "$(2)/$(1).v was not written"; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(2)/synth.log || true
	$(if $(6),@mkdir -p $(2)/units && $(SYNTH) tools/synth.tcl top=$(1) out=$(2)/units sdc=$(3) files=$(2)/files.txt \
	  threads=$(TOOL_THREADS) $(ctt_lib_words) $(filter-out stages=%,$(5)) stages=0 apart=1 \
	  > $(2)/units/synth.log 2>&1 || { tail -n 20 $(2)/units/synth.log; exit 1; })
	@mkdir -p $(CTT_RUNS)
	@$(PYTHON) tools/cell_counts.py --dir $(2) --top $(1) --inputs $$(cat $(2)/inputs.hash) \
	  $(if $(findstring SEGMENTS=,$(5)),--segments $(patsubst param=SEGMENTS=%,%,$(filter param=SEGMENTS=%,$(5)))) \
	  $(if $(6),--units-dir $(2)/units --units $(CTT_RUNS)/synthesis_units.csv) \
	  --levels $(CTT_RUNS)/synthesis_levels.csv
endef

# ==========================================================================
# Slice
# ==========================================================================

SLICE_SYNTH   := $(CTT_BUILD)/ctt_slice/synth
SLICE_NETLIST := $(SLICE_SYNTH)/ctt_slice.v
SLICE_INPUTS   = $(CTT_SLICE_RTL) $(CTT_SLICE_SDC) constraints/ctt_slice.sdc $(CTT_SDC_SHARED) \
                 tools/synth.tcl tools/cell_counts.py

.PHONY: synth-slice
synth-slice: $(SLICE_NETLIST)

$(SLICE_SYNTH)/inputs.hash: ctt-always
	$(call ctt_stamp,$@,$(SLICE_INPUTS),ctt_slice $(CTT_SLICE_SDC) $(CTT_CELL_LIBS) $(CTT_MACRO_LIBS))

$(SLICE_NETLIST): $(SLICE_SYNTH)/inputs.hash
	$(call ctt_synth,ctt_slice,$(SLICE_SYNTH),$(CTT_SLICE_SDC),$(CTT_SLICE_RTL),stages=1,1)

# Slice sizes for the study of SEGMENTS, outside CI
SLICE_SIZES ?= 2 3 4 6 8

.PHONY: synth-sizes
synth-sizes: $(foreach size,$(SLICE_SIZES),$(SLICE_SYNTH)/segments_$(size)/ctt_slice.v)

# The stamps stay, or every call would start the sizes afresh
.PRECIOUS: $(SLICE_SYNTH)/segments_%/inputs.hash
$(SLICE_SYNTH)/segments_%/inputs.hash: ctt-always
	$(call ctt_stamp,$@,$(SLICE_INPUTS),ctt_slice SEGMENTS=$* $(CTT_SLICE_SDC) $(CTT_CELL_LIBS) $(CTT_MACRO_LIBS))

$(SLICE_SYNTH)/segments_%/ctt_slice.v: $(SLICE_SYNTH)/segments_%/inputs.hash
	$(call ctt_synth,ctt_slice,$(SLICE_SYNTH)/segments_$*,$(CTT_SLICE_SDC),$(CTT_SLICE_RTL),param=SEGMENTS=$* stages=0)

# ==========================================================================
# Top
# ==========================================================================

# The slice is a partition of its own, so the top keeps it as a black box.
# The top turns register enables into clock gates; the slice keeps its own
# gates of the RTL only.
TOP_CLOCK_GATE ?= ICGx1_ASAP7_75t_L
TOP_SYNTH   := $(CTT_BUILD)/ctt_top/synth
TOP_NETLIST := $(TOP_SYNTH)/ctt_top.v
TOP_INPUTS   = $(CTT_TOP_RTL) $(CTT_TOP_SDC) constraints/ctt_top.sdc $(CTT_SDC_SHARED) \
               tools/synth.tcl tools/cell_counts.py $(CTT_SLICE_VIEW)

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

$(TOP_SYNTH)/inputs.hash: ctt-always
	$(call ctt_stamp,$@,$(TOP_INPUTS),ctt_top $(CTT_TOP_SDC) $(CTT_CELL_LIBS) $(CTT_MACRO_LIBS) $(CTT_SLICE_VIEW) $(TOP_CLOCK_GATE))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.hash
	$(call ctt_synth,ctt_top,$(TOP_SYNTH),$(CTT_TOP_SDC),$(CTT_TOP_RTL),box=ctt_slice stages=1 \
	  $(addprefix clock_gate=,$(TOP_CLOCK_GATE)) $(addprefix macro_lib=,$(CTT_SLICE_VIEW)),1)

# ==========================================================================
# Equivalence
# ==========================================================================

# The synthesized netlist by default; after scan insertion give the placed
# one with SLICE_EQ_SCAN=1, which holds scan_en at 0 and leaves scan_out out
SLICE_EQ_NETLIST ?= $(SLICE_NETLIST)
SLICE_EQ_SCAN    ?= 0
SLICE_EQ_WORK    ?= $(CTT_BUILD)/ctt_slice/eqcheck/$(if $(filter 1,$(SLICE_EQ_SCAN)),place,synth)
SLICE_PLACED     ?= $(CTT_BUILD)/ctt_slice/place/ctt_slice.v

ctt_eqcheck = EQCHECK=$(EQCHECK) SYNTH=$(SYNTH) PYTHON=$(PYTHON) THREADS=$(TOOL_THREADS) \
              tools/eqcheck/run.sh ctt_slice $(1) $(2) $(SLICE_SYNTH)/stages $(SLICE_SYNTH)/files.txt \
              $(3) $(CTT_EQ_LIBS)

.PHONY: eqcheck-slice eqcheck-slice-place eqcheck-slice-fault
eqcheck-slice: $(SLICE_NETLIST)
	@$(call ctt_eqcheck,$(SLICE_EQ_WORK),$(SLICE_EQ_NETLIST),$(SLICE_EQ_SCAN))

eqcheck-slice-place: $(SLICE_NETLIST)
	@test -s $(SLICE_PLACED) || { echo "$(SLICE_PLACED) is missing"; exit 1; }
	@$(MAKE) --no-print-directory eqcheck-slice SLICE_EQ_NETLIST=$(SLICE_PLACED) SLICE_EQ_SCAN=1

# The check must fail on a netlist with one gate changed
SLICE_EQ_FAULT := $(CTT_BUILD)/ctt_slice/eqcheck/fault
eqcheck-slice-fault: $(SLICE_NETLIST)
	@mkdir -p $(SLICE_EQ_FAULT)
	@sed '0,/ XOR2x2_ASAP7_75t_L /s// XNOR2x2_ASAP7_75t_L /' $(SLICE_NETLIST) > $(SLICE_EQ_FAULT)/faulty.v
	@! cmp -s $(SLICE_NETLIST) $(SLICE_EQ_FAULT)/faulty.v || { echo "no gate to change"; exit 1; }
	@status=0; $(call ctt_eqcheck,$(SLICE_EQ_FAULT)/work,$(SLICE_EQ_FAULT)/faulty.v,0) || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "eqcheck found the changed gate"; \
	  else echo "eqcheck ended with $$status on a faulty netlist"; exit 1; fi

# Top: the synthesized netlist with its clock gates against the RTL, the
# slices as black boxes on both sides and the hints of the gating
TOP_EQ_WORK  ?= $(CTT_BUILD)/ctt_top/eqcheck/synth
TOP_EQ_FAULT := $(CTT_BUILD)/ctt_top/eqcheck/fault

ctt_eqcheck_top = BOXES=ctt_slice EQCHECK=$(EQCHECK) SYNTH=$(SYNTH) PYTHON=$(PYTHON) THREADS=$(TOOL_THREADS) \
                  tools/eqcheck/run.sh ctt_top $(1) $(2) $(TOP_SYNTH)/hints $(TOP_SYNTH)/files.txt 0 $(CTT_EQ_LIBS)

.PHONY: eqcheck-top eqcheck-top-fault
eqcheck-top: $(TOP_NETLIST)
	@$(call ctt_eqcheck_top,$(TOP_EQ_WORK),$(TOP_NETLIST))

eqcheck-top-fault: $(TOP_NETLIST)
	@mkdir -p $(TOP_EQ_FAULT)
	@sed '0,/ XOR2x2_ASAP7_75t_L /s// XNOR2x2_ASAP7_75t_L /' $(TOP_NETLIST) > $(TOP_EQ_FAULT)/faulty.v
	@! cmp -s $(TOP_NETLIST) $(TOP_EQ_FAULT)/faulty.v || { echo "no gate to change"; exit 1; }
	@status=0; $(call ctt_eqcheck_top,$(TOP_EQ_FAULT)/work,$(TOP_EQ_FAULT)/faulty.v) || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "eqcheck found the changed gate"; \
	  else echo "eqcheck ended with $$status on a faulty netlist"; exit 1; fi

# ==========================================================================
# Tools on the machine
# ==========================================================================

# Every tool the flow and the tests call must answer; a missing one fails
# here rather than as a skipped step later.
.PHONY: tools-check
tools-check:
	@for command in "gatesyn --version" "laypnr -version" "poppy --version" "eqcheck --version" \
	  "verilator --version" "openroad -version" "signoff help" "python3 --version" "klayout -v" \
	  "python3 -c __import__('klayout.db')"; do \
	  $$command > /dev/null 2>&1 < /dev/null || { echo "tool missing or broken: $$command"; exit 1; }; \
	  echo "found: $$command"; \
	done

# Neutral names for the equivalence targets
.PHONY: equiv-slice equiv-slice-place equiv-slice-fault equiv-top equiv-top-fault
equiv-slice: eqcheck-slice
equiv-slice-place: eqcheck-slice-place
equiv-slice-fault: eqcheck-slice-fault
equiv-top: eqcheck-top
equiv-top-fault: eqcheck-top-fault
