# ============================================================================
# Makefile : dpd block from RTL to placement, stage by stage
# ============================================================================
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := place

DESIGN  = dpd
BUILD   = build/$(DESIGN)
LOGS    = $(BUILD)/logs
REPORTS = $(BUILD)/reports

include flow/config.mk
include tools/tools.mk

RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC   = constraints/dpd_func.sdc
SIGNOFF    = signoff run signoff/$(DESIGN).toml
LAYOUT_TCL = flow/settings.tcl flow/regions.tcl

# ----------------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------------
# A checkout has fresh dates in every session, so each stage depends on a
# file that holds the hash of its inputs and changes only with their content.
define stage_hash
$(BUILD)/.$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(TOOL_VERSIONS)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_hash,synth,$(RTL) design.json $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk flow/config.mk))
$(eval $(call stage_hash,floorplan,$(BUILD)/1_synth.v $(LAYOUT_TCL) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl))
$(eval $(call stage_hash,pdn,$(BUILD)/2_floorplan.odb $(LAYOUT_TCL) flow/pdn.tcl))
$(eval $(call stage_hash,place,$(BUILD)/3_pdn.odb $(SDC_FUNC) $(LAYOUT_TCL) flow/rc.tcl flow/place.tcl flow/report_regions.tcl))

layout_env = NETLIST=$(BUILD)/1_synth.v SDC_FUNC=$(SDC_FUNC) OUT_DIR=$(BUILD) REPORTS=$(REPORTS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/.synth.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "synthesis of $(DESIGN)"
	@time $(call run_synthesis,$(BUILD)/synth,$(SDC_FUNC),$(RTL)) 2>&1 | tee $(LOGS)/1_synth.log
	@cp $(BUILD)/synth/$(DESIGN).v $@
	@python3 scripts/unit_counts.py $@ | tee $(REPORTS)/1_synth_units.txt

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/.floorplan.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@time $(layout_env) $(call run_layout,flow/floorplan.tcl) 2>&1 | tee $(LOGS)/2_floorplan.log

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/.pdn.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@time $(layout_env) $(call run_layout,flow/pdn.tcl) 2>&1 | tee $(LOGS)/3_pdn.log

place: $(BUILD)/4_place.odb
$(BUILD)/4_place.odb: $(BUILD)/.place.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@time $(layout_env) $(call run_layout,flow/place.tcl) 2>&1 | tee $(LOGS)/4_place.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# $(call unless_pending,KEY,COMMAND): a failure passes only while
# signoff/pending lists KEY, and then says so.
unless_pending = $(2) || { grep -Eq '^$(1)[[:space:]]' signoff/pending && echo "open item $(1): failure listed in signoff/pending"; }

CHECK_DEF ?= $(BUILD)/4_place.def
check_env  = CHECK_DEF=$(CHECK_DEF) SDC_FUNC=$(SDC_FUNC) SYNTH_UNITS=$(REPORTS)/1_synth_units.txt

early: $(BUILD)/4_place.odb
	@echo "early sign-off of $(BUILD)/4_place.def"
	@$(SIGNOFF) --early $(BUILD)/4_place.def 2>&1 | tee $(LOGS)/early.log

place-slack: $(BUILD)/4_place.odb
	@$(call unless_pending,place_slack,python3 scripts/check_slack.py $(REPORTS)/4_place_timing.txt)

check-floorplan: $(BUILD)/4_place.odb
	@echo "floorplan check of $(CHECK_DEF)"
	@$(call unless_pending,check_floorplan,$(check_env) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log)

equivalence: $(BUILD)/4_place.odb
	@echo "equivalence of $(BUILD)/4_place.v with the RTL"
	@$(call unless_pending,equivalence,$(call run_equivalence,$(BUILD)/4_place.v,$(BUILD)/equivalence) 2>&1 | tee $(LOGS)/equivalence.log)

ci:
	$(SIGNOFF) --only lock,design,bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) place-slack
	$(MAKE) check-floorplan
	$(MAKE) equivalence

clean:
	rm -rf $(BUILD)

FORCE:
.PHONY: synth floorplan pdn place early place-slack check-floorplan equivalence ci clean FORCE
