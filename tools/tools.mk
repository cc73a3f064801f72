# ============================================================================
# tools.mk : tool commands and options for each step
# ============================================================================

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
# Every stage hash holds these, so that a new tool rebuilds what it made.
SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION  := $(shell eqcheck --version 2>/dev/null | head -1)
TOOL_VERSIONS   = $(SYNTH_VERSION) | $(LAYOUT_VERSION) | $(EQUIV_VERSION)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synthesis,OUT_DIR,SDC,RTL_FILES)
run_synthesis = SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(3)" SYNTH_SDC=$(2) \
                SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
                SYNTH_DONT_USE="$(DONT_USE)" SYNTH_KEEP="$(KEEP_UNITS)" \
                SYNTH_THREADS=$(THREADS) \
                gatesyn tools/synth.tcl $(1)

SYNTH_SCRIPT  = tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call run_layout,SCRIPT)
run_layout    = laypnr -exit $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call run_equivalence,NETLIST,WORK_DIR)
run_equivalence = DESIGN=$(DESIGN) RTL_FILES="$(RTL)" \
                  STD_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" THREADS=$(THREADS) \
                  tools/eqcheck.sh $(1) $(2)

EQUIV_SCRIPT  = tools/eqcheck.sh tools/eqcheck.yaml

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Repair settings of the release 1.1 ECO, sourced by eco/final.tcl
ECO_REPAIR_HOOK = tools/eco_repair.tcl
