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
include tools/bench.mk

RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC   = constraints/dpd_func.sdc
SDC_SHIFT  = constraints/dpd_shift.sdc
SDC_FLOW   = constraints/dpd_flow.sdc
SDC_MODES  = constraints/dpd
SIGNOFF    = signoff run signoff/$(DESIGN).toml
LAYOUT_TCL = flow/settings.tcl flow/regions.tcl flow/adjustment.tcl $(FLOW_SETTINGS)

# A speed grade builds into its own folder with its own constraints, its own
# settings (FLOW_SETTINGS), pins taken from a routed DEF (PIN_DEF), and its
# own keys in signoff/pending (PENDING_PREFIX).
FLOW_SETTINGS  ?=
PIN_DEF        ?=
FROZEN_DEF     ?=
PENDING_PREFIX ?=
TIMING_TCL = flow/rc.tcl flow/corners.tcl flow/report_timing.tcl flow/repair.tcl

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

$(eval $(call stage_hash,synth,$(RTL) design.json $(SDC_FLOW) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk flow/config.mk))
$(eval $(call stage_hash,floorplan,$(BUILD)/1_synth.v $(LAYOUT_TCL) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(PIN_DEF)))
$(eval $(call stage_hash,pdn,$(BUILD)/2_floorplan.odb $(LAYOUT_TCL) flow/pdn.tcl))
$(eval $(call stage_hash,place,$(BUILD)/3_pdn.odb $(SDC_FLOW) $(SDC_FUNC) $(LAYOUT_TCL) flow/rc.tcl flow/place.tcl flow/spares.tcl flow/report_regions.tcl))
$(eval $(call stage_hash,scan,$(BUILD)/4_place.odb $(SDC_FLOW) $(SDC_FUNC) $(LAYOUT_TCL) flow/rc.tcl flow/scan_stitch.tcl))
$(eval $(call stage_hash,cts,$(BUILD)/5_1_scan.odb $(SDC_FLOW) $(SDC_FUNC) $(LAYOUT_TCL) $(TIMING_TCL) flow/cts.tcl))
$(eval $(call stage_hash,grt,$(BUILD)/5_2_cts.odb $(SDC_FLOW) $(SDC_FUNC) $(LAYOUT_TCL) $(TIMING_TCL) flow/report_congestion.tcl flow/grt.tcl))
$(eval $(call stage_hash,route,$(BUILD)/5_3_grt.odb $(SDC_FLOW) $(SDC_FUNC) $(LAYOUT_TCL) $(TIMING_TCL) flow/drt.tcl))
$(eval $(call stage_hash,recover,$(BUILD)/5_4_route.odb $(SDC_FLOW) $(SDC_FUNC) $(LAYOUT_TCL) $(TIMING_TCL) flow/recover.tcl))
$(eval $(call stage_hash,eco,$(BUILD)/5_5_recover.odb $(SDC_FLOW) $(SDC_FUNC) $(LAYOUT_TCL) $(TIMING_TCL) flow/eco.tcl))
$(eval $(call stage_hash,gds,$(BUILD)/6_final.def flow/merge_gds.py flow/config.mk))

layout_env = NETLIST=$(BUILD)/1_synth.v SDC_FLOW=$(SDC_FLOW) SDC_FUNC=$(SDC_FUNC) OUT_DIR=$(BUILD) REPORTS=$(REPORTS) \
             $(if $(FLOW_SETTINGS),FLOW_SETTINGS="$(FLOW_SETTINGS)") $(if $(PIN_DEF),PIN_DEF=$(PIN_DEF))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(BUILD)/1_synth.v
# A layout of the same RTL and constraints as another build takes that
# build's netlist (SYNTH_FROM), once their inputs are seen to be equal.
SYNTH_FROM ?=
$(BUILD)/1_synth.v: $(BUILD)/.synth.hash
	@mkdir -p $(LOGS) $(REPORTS)
ifeq ($(SYNTH_FROM),)
	@echo "synthesis of $(DESIGN)"
	@time $(call run_synthesis,$(BUILD)/synth,$(SDC_FLOW),$(RTL)) 2>&1 | tee $(LOGS)/1_synth.log
	@cp $(BUILD)/synth/$(DESIGN).v $@
	@python3 scripts/unit_counts.py $@ | tee $(REPORTS)/1_synth_units.txt
else
	@cmp -s $(SYNTH_FROM)/.synth.hash $(BUILD)/.synth.hash || { echo "synthesis: $(SYNTH_FROM) has other inputs"; exit 1; }
	@rm -rf $(BUILD)/synth && cp -r $(SYNTH_FROM)/synth $(BUILD)/synth
	@cp $(SYNTH_FROM)/1_synth.v $@
	@cp $(SYNTH_FROM)/reports/1_synth_units.txt $(REPORTS)/1_synth_units.txt
	@echo "synthesis of $(DESIGN): netlist of $(SYNTH_FROM)"
endif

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

scan: $(BUILD)/5_1_scan.odb
$(BUILD)/5_1_scan.odb: $(BUILD)/.scan.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@time $(layout_env) $(call run_layout,flow/scan_stitch.tcl) 2>&1 | tee $(LOGS)/5_1_scan.log

cts: $(BUILD)/5_2_cts.odb
$(BUILD)/5_2_cts.odb: $(BUILD)/.cts.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@time $(layout_env) $(call run_layout,flow/cts.tcl) 2>&1 | tee $(LOGS)/5_2_cts.log

grt: $(BUILD)/5_3_grt.odb
$(BUILD)/5_3_grt.odb: $(BUILD)/.grt.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@time $(layout_env) $(call run_layout,flow/grt.tcl) 2>&1 | tee $(LOGS)/5_3_grt.log

route: $(BUILD)/5_4_route.odb
$(BUILD)/5_4_route.odb: $(BUILD)/.route.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@time $(layout_env) $(call run_layout,flow/drt.tcl) 2>&1 | tee $(LOGS)/5_4_route.log

recover: $(BUILD)/5_5_recover.odb
$(BUILD)/5_5_recover.odb: $(BUILD)/.recover.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@time $(layout_env) $(call run_layout,flow/recover.tcl) 2>&1 | tee $(LOGS)/5_5_recover.log

eco: $(BUILD)/6_final.def
$(BUILD)/6_final.def: $(BUILD)/.eco.hash
	@mkdir -p $(LOGS) $(REPORTS)
	@time $(layout_env) $(call run_layout,flow/eco.tcl) 2>&1 | tee $(LOGS)/5_6_eco.log

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/.gds.hash
	@mkdir -p $(LOGS)
	@time $(gds_env) klayout -zz -r flow/merge_gds.py 2>&1 | tee $(LOGS)/6_gds.log

# Hand-off views: one session writes the abstract and the SDC of each mode,
# and one the timing model of each corner.
VIEW_DIR = $(BUILD)/views
view_env = $(layout_env) VIEW_DIR=$(VIEW_DIR)

views: $(BUILD)/6_final.gds
	@mkdir -p $(VIEW_DIR) $(LOGS)
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEW_DIR)/model_func.sdc
	@for mode in func shift; do \
	    $(view_env) VIEW_KIND=abstract VIEW_MODE=$$mode VIEW_CORNER=SS VIEW_SDC=$(SDC_MODES)_$$mode.sdc \
	        $(call run_layout,flow/views.tcl) > $(LOGS)/views_$$mode.log 2>&1 || { tail -5 $(LOGS)/views_$$mode.log; exit 1; }; \
	done
	@for corner in SS TT FF; do \
	    $(view_env) VIEW_KIND=timing VIEW_MODE=func VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_DIR)/model_func.sdc \
	        $(call run_layout,flow/views.tcl) > $(LOGS)/views_$$corner.log 2>&1 || { tail -5 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	@cp $(BUILD)/6_final.gds $(VIEW_DIR)/dpd.gds
	@cp $(BUILD)/6_final.v $(VIEW_DIR)/dpd.v
	@cp $(BUILD)/6_final.spef $(VIEW_DIR)/dpd.spef
	@cp $(REPORTS)/5_5_recover_summary.txt $(VIEW_DIR)/dpd_vt_mix.txt
	@python3 scripts/mark_views.py $(addprefix $(VIEW_DIR)/,$(TEXT_VIEWS))
	@if [ -n "$(VIEW_HEADER)" ]; then for view in $(addprefix $(VIEW_DIR)/,$(TEXT_VIEWS)); do \
	    sed -i '1s|generated by make views from the routed dpd block, do not edit|$(VIEW_HEADER)|' $$view; done; fi
	@python3 scripts/check_views.py $(VIEW_DIR) $(FINAL_DEF)

# The text views that chip integration reads stand committed in views/, and
# every whole sign-off run proves them equal to a rebuild ([[rebuilt]]).
TEXT_VIEWS = dpd.lef dpd_ss.lib dpd_tt.lib dpd_ff.lib dpd_func.sdc dpd_shift.sdc dpd_vt_mix.txt

VIEW_FOLDER ?= views
VIEW_HEADER ?=

views-commit: views
	@mkdir -p $(VIEW_FOLDER)
	@cp $(addprefix $(VIEW_DIR)/,$(TEXT_VIEWS)) $(VIEW_FOLDER)/
	@echo "copied $(TEXT_VIEWS) to $(VIEW_FOLDER)/"

# The picture is drawn by OpenROAD from the final DEF, off screen.
picture: $(BUILD)/6_final.def
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen $(picture_env) openroad -exit -no_init scripts/layout_image.tcl 2>&1 | tee $(LOGS)/picture.log

gds_env     = FINAL_DEF=$(BUILD)/6_final.def FINAL_GDS=$(BUILD)/6_final.gds \
              CELL_GDS="$(CELL_GDS)" LAYER_TECH=$(LAYER_TECH)
IMAGE      ?= doc/images/dpd_layout.png
picture_env = CHECK_DEF=$(BUILD)/6_final.def IMAGE=$(IMAGE) IMAGE_WIDTH=800

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# $(call unless_pending,KEY,COMMAND): a failure passes only while
# signoff/pending lists KEY, and then says so.
unless_pending = $(2) || { grep -Eq '^$(PENDING_PREFIX)$(1)[[:space:]]' signoff/pending && echo "open item $(PENDING_PREFIX)$(1): failure listed in signoff/pending"; }

CHECK_DEF ?= $(BUILD)/4_place.def
check_env  = CHECK_DEF=$(CHECK_DEF) SDC_FUNC=$(SDC_FUNC) SYNTH_UNITS=$(REPORTS)/1_synth_units.txt \
             $(if $(FLOW_SETTINGS),FLOW_SETTINGS="$(FLOW_SETTINGS)") $(if $(FROZEN_DEF),FROZEN_DEF=$(FROZEN_DEF)) \
             PENDING_PREFIX=$(PENDING_PREFIX)

early: $(BUILD)/4_place.odb
	@echo "early sign-off of $(BUILD)/4_place.def"
	@$(SIGNOFF) --early $(BUILD)/4_place.def 2>&1 | tee $(LOGS)/early.log

place-slack: $(BUILD)/4_place.odb
	@$(call unless_pending,place_slack,python3 scripts/check_slack.py $(REPORTS)/4_place_timing.txt)

check-floorplan:
	@echo "floorplan check of $(CHECK_DEF)"
	@$(call unless_pending,check_floorplan,$(check_env) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log)

# The whole sign-off run on the GDS, then the project's own scripts on the
# final DEF, then the same for release 2.2. Every part runs, and any failure
# fails the target. Releases 1.1, 2.0 and 2.1 keep their own sign-off targets
# (eco-signoff, grade-signoff and spare-signoff), which this run leaves out.
FINAL_DEF    = $(BUILD)/6_final.def
SIGNOFF_JOBS ?= 6
final_env   = CHECK_DEF=$(FINAL_DEF) SDC_FUNC=$(SDC_FUNC)

signoff: views
	@echo "sign-off of $(DESIGN) on $(BUILD)/6_final.gds"
	@status=0; \
	$(MAKE) --no-print-directory release-1.0-check || status=1; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory route-check || status=1; \
	$(MAKE) --no-print-directory review-layout || status=1; \
	$(MAKE) --no-print-directory equivalence || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory vt-mix || status=1; \
	$(MAKE) --no-print-directory fix-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	exit $$status

# Release 1.0's final DEF and netlist, rebuilt from its unchanged sources, must
# equal those of the release run, whose hashes runs/release_1_0.sha256 keeps.
release-1.0-check: $(FINAL_DEF)
	@sha256sum --check runs/release_1_0.sha256 && echo "release 1.0 rebuilt exactly"

# The release: the same run under the release bars, with nothing open. Its
# figures are compared with runs/signoff.csv, which a run of its own records
# (make signoff SIGNOFF_FLAGS=--record).
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# The routed database in each sign-off mode: constraints, slack, supply pins,
# unrouted nets and router violations. A failure passes only under its own
# key in signoff/pending.
route_check_env = CHECK_DB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final.spef CHECK_DRC=$(REPORTS)/5_6_eco_drc.rpt

# $(call route_checks,STAGE,DATABASE,SPEF,DRC_REPORT): the checks of one
# routed database, written to $(REPORTS)/STAGE_checks_*.txt. Without a SPEF
# the check extracts the database itself.
define route_checks
	@mkdir -p $(LOGS) $(REPORTS)
	@for mode in func shift; do \
	    report=$(REPORTS)/$(1)_checks_$$mode.txt; rm -f $$report; \
	    CHECK_MODE=$$mode CHECK_SDC=$(SDC_MODES)_$$mode.sdc CHECK_REPORT=$$report \
	    CHECK_DB=$(2) CHECK_SPEF=$(3) CHECK_DRC=$(4) $(layout_env) \
	        $(call run_layout,scripts/check_route.tcl) > $(LOGS)/$(1)_check_$$mode.log 2>&1 \
	        || echo "FAIL check_run_$$mode     the check stopped, see $(LOGS)/$(1)_check_$$mode.log" >> $$report; \
	    unmatched=$$(grep -cE 'not found\.|does nothing' $(LOGS)/$(1)_check_$$mode.log || true); \
	    if [ "$$unmatched" -gt 0 ]; then echo "FAIL sdc_names_$$mode        $$unmatched names match nothing" >> $$report; \
	    else echo "PASS sdc_names_$$mode        every name matches" >> $$report; fi; \
	done
	@python3 scripts/check_overflow.py --pending signoff/pending --key $(PENDING_PREFIX)grt_overflow $(REPORTS)/5_3_grt_overflow.txt > $(REPORTS)/$(1)_checks_grt.txt || true
	@cat $(REPORTS)/$(1)_checks_func.txt $(REPORTS)/$(1)_checks_shift.txt $(REPORTS)/$(1)_checks_grt.txt
	@status=0; \
	for key in $$(grep -h '^FAIL' $(REPORTS)/$(1)_checks_func.txt $(REPORTS)/$(1)_checks_shift.txt | awk '{print $$2}' | sort -u); do \
	    if grep -Eq "^$(PENDING_PREFIX)$$key[[:space:]]" signoff/pending; then echo "open item $(PENDING_PREFIX)$$key: listed in signoff/pending"; \
	    else echo "route check: $$key fails and is not listed"; status=1; fi; \
	done; \
	if grep -q '^FAIL' $(REPORTS)/$(1)_checks_grt.txt; then echo "route check: the overflow is above the figure of its signoff/pending row"; status=1; fi; \
	exit $$status
endef

route-check: $(FINAL_DEF)
	$(call route_checks,6_final,$(BUILD)/6_final.odb,$(BUILD)/6_final.spef,$(REPORTS)/5_6_eco_drc.rpt)

# The same checks on the routed database before leakage recovery, which CI
# reaches.
routed-check: $(BUILD)/5_4_route.odb
	$(call route_checks,5_4_route,$(BUILD)/5_4_route.odb,,$(REPORTS)/5_4_route_drc.rpt)

# Overflow at the end of global routing, before detailed routing. It passes
# only up to the edges that a pending row grt_overflow allows.
grt-check:
	@python3 scripts/check_overflow.py --pending signoff/pending --key $(PENDING_PREFIX)grt_overflow $(REPORTS)/5_3_grt_overflow.txt

# Routed figures of the review's layout findings: hold and setup at every
# SRAM input and the slack of the output stage beyond bank 1.
review-layout: $(FINAL_DEF)
	@mkdir -p $(LOGS) $(REPORTS)
	@CHECK_SDC=$(SDC_FUNC) CHECK_REPORT=$(REPORTS)/6_final_review.txt $(route_check_env) $(layout_env) \
	    $(call run_layout,scripts/review_layout.tcl) > $(LOGS)/review_layout.log 2>&1 || { tail -5 $(LOGS)/review_layout.log; exit 1; }
	@cat $(REPORTS)/6_final_review.txt

clock-report: $(FINAL_DEF)
	@echo "clock latency and skew of $(FINAL_DEF)"
	@$(final_env) openroad -exit -no_init scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log | \
	    grep -v '^\[' | tee $(REPORTS)/6_final_clocks.txt

vt-mix: $(FINAL_DEF)
	@$(call unless_pending,vt_mix,python3 scripts/vt_mix.py $(FINAL_DEF) --check | tee $(REPORTS)/6_final_vt_mix.txt)

# Picture of the spare clusters and their reach on the final DEF
CLUSTER_MAP ?= runs/images/spare_clusters.png
cluster-map: $(FINAL_DEF)
	@python3 scripts/spare_map.py $(FINAL_DEF) $(CLUSTER_MAP) --settings flow/settings.tcl $(FLOW_SETTINGS) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS)

# Spare clusters against their plan, on the placed DEF or, as in make
# check-spares CHECK_DEF=$(FINAL_DEF), on the final one
# The final DEF must keep the clusters where the placed one has them.
check-spares:
	@echo "spare check of $(CHECK_DEF)"
	@$(call unless_pending,spares,python3 scripts/check_spares.py $(CHECK_DEF) --settings flow/settings.tcl $(FLOW_SETTINGS) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter %6_final.def,$(CHECK_DEF)),--plan $(BUILD)/4_place.def) \
	    | tee $(REPORTS)/$(basename $(notdir $(CHECK_DEF)))_spares.txt)

equivalence: $(FINAL_DEF)
	@echo "equivalence of $(BUILD)/6_final.v with the RTL"
	@$(call unless_pending,equivalence,$(call run_equivalence,$(BUILD)/6_final.v,$(BUILD)/equivalence) 2>&1 | tee $(LOGS)/equivalence.log)

# The routed netlist before leakage recovery, which CI proves where it stops
# the flow at detailed routing.
route-equivalence: $(BUILD)/5_4_route.odb
	@echo "equivalence of $(BUILD)/5_4_route.v with the RTL"
	@$(call unless_pending,equivalence,$(call run_equivalence,$(BUILD)/5_4_route.v,$(BUILD)/equivalence_route) 2>&1 | tee $(LOGS)/equivalence_route.log)

# Four-state check: no control output is unknown after reset.
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_SRC = $(CURDIR)
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@ls $(XCHECK_SRC)/rtl/*.sv $(XCHECK_SRC)/rtl/models/*.sv $(XCHECK_SRC)/tb/models/*.sv $(CURDIR)/scripts/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@$(call fourstate_run,$(XCHECK_DIR)/files.f,xcheck_tb,$(XCHECK_DIR)/xcheck.log) || true
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log && echo "four-state check: pass" || { tail -5 $(XCHECK_DIR)/xcheck.log; exit 1; }

# Scan shift through every chain of the final netlist.
NETLIST        ?= $(BUILD)/6_final.v
CHAINS         ?= $(REPORTS)/5_1_scan_chains.txt
SCAN_DIR        = $(BUILD)/scan_shift
STDCELL_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

scan-shift:
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_shift_setup.py --netlist $(NETLIST) --chains $(CHAINS) --kit $(STDCELL_MODELS) \
	    --models tb/models/*.sv rtl/models/*.sv --out $(SCAN_DIR)
	@{ echo +incdir+$(SCAN_DIR); ls $(SCAN_DIR)/cells.v tb/models/*.sv rtl/models/*.sv $(NETLIST) tb/scan_shift_tb.sv; } > $(SCAN_DIR)/files.f
	@rm -f $(SCAN_DIR)/scan_shift.log
	@start=$$(date +%s); $(call gate_run,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/scan_shift.log) || true; \
	echo "scan shift of $(NETLIST): $$(( $$(date +%s) - start )) s"
	@grep -E '^chain ' $(SCAN_DIR)/scan_shift.log || true
	@grep -Eq '^SCAN PASS' $(SCAN_DIR)/scan_shift.log && grep -E '^SCAN PASS' $(SCAN_DIR)/scan_shift.log || \
	    { grep -E '^SCAN FAIL' $(SCAN_DIR)/scan_shift.log || tail -5 $(SCAN_DIR)/scan_shift.log; exit 1; }

# CI runs the benches of releases 1.0 and 2.2, and their layouts through
# detailed routing, each with its early sign-off, placed slack, floorplan
# check, route check and equivalence, and release 2.2's spare check on its
# placed database. The leakage recovery, the repair on extracted wires, the
# views and the checks of the final databases would take CI past 30 minutes,
# so they stay with make signoff (README, section Test).
ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage
	$(MAKE) fix-src
	signoff run signoff/dpd_2_2.toml --only lock,design,bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) place-slack
	$(MAKE) check-floorplan
	$(MAKE) routed-check
	$(MAKE) route-equivalence
	$(MAKE) scan-shift NETLIST=$(BUILD)/5_4_route.v
	$(MAKE) xcheck
	$(MAKE) fix-xcheck
	$(MAKE) fix-place
	$(MAKE) fix-early
	$(MAKE) fix-place-slack
	$(MAKE) fix-check-floorplan
	$(MAKE) fix-check-spares
	$(MAKE) fix-routed-check
	$(MAKE) fix-route-equivalence
	$(MAKE) fix-scan-shift NETLIST=$(FIX)/5_4_route.v

clean:
	rm -rf $(BUILD)

FORCE:
.PHONY: fix-src fix-signoff cluster-map check-spares spare-signoff grade-signoff routed-check route-equivalence grade-src grade-pins grade-pins-check bench release-1.0-check eco-except eco-src eco-synth eco-patch eco-layout eco-final eco-gds eco-views eco-views-commit eco-route-check eco-check-floorplan eco-review-layout eco-clock-report eco-vt-mix eco-equivalence eco-scan-shift eco-xcheck eco-signoff xcheck scan-shift synth floorplan pdn place scan cts grt route recover eco route-check grt-check review-layout gds picture signoff clock-report vt-mix early place-slack check-floorplan equivalence ci views views-commit release clean FORCE

# ============================================================================
# Release 1.1: the clipping counter as an ECO on the release 1.0 database
# ============================================================================
# Release 1.0's sources stay as they are. The ECO's RTL, model and bench are
# a copy under build/ with the patches of eco/ applied, and its stages start
# from the release 1.0 final database.
ECO          = build/dpd_eco
ECO_SRC      = $(ECO)/src
ECO_LOGS     = $(ECO)/logs
ECO_REPORTS  = $(ECO)/reports
ECO_PATCHES  = eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/tb.patch)
ECO_SOURCES  = $(shell git ls-files rtl model tb tests design.json 2>/dev/null || find rtl model tb tests design.json -type f)
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL))

$(eval $(call stage_hash,eco_src,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py))

# $(call patched_copy,FOLDER,PATCHES,LABEL): a copy of the sources in FOLDER
# with the patches applied in order
define patched_copy
	@rm -rf $(1) && mkdir -p $(1)
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(1)
	@for patch in $(2); do \
	    patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "$(3): $$patch does not apply"; exit 1; }; \
	done
endef

eco-src: $(ECO_SRC)/.patched
$(ECO_SRC)/.patched: $(BUILD)/.eco_src.hash
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES),eco)
	@python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO)/design.json
	@touch $@
	@echo "eco: $(ECO_PATCHES) applied to a copy in $(ECO_SRC)"

$(ECO_RTL): $(ECO_SRC)/.patched ;

eco_env = START_DB=$(BUILD)/6_final.odb ECO_PATCH=$(ECO)/patch.txt NETLIST=$(ECO)/1_synth.v \
          SDC_FLOW=$(SDC_FLOW) SDC_FUNC=$(SDC_FUNC) OUT_DIR=$(ECO) REPORTS=$(ECO_REPORTS) \
          ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK)
ECO_TCL = flow/corners.tcl eco/layout.tcl eco/netlist.tcl eco/place.tcl eco/scan.tcl flow/scan_swap.tcl flow/report_congestion.tcl

$(eval $(call stage_hash,eco_synth,$(ECO_RTL) $(SDC_FLOW) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk flow/config.mk))
$(eval $(call stage_hash,eco_patch,$(ECO)/1_synth.v $(BUILD)/6_final.v $(BUILD)/6_final.def $(CHAINS) scripts/eco_patch.py eco/copy_whole.txt))
$(eval $(call stage_hash,eco_layout,$(ECO)/patch.txt $(BUILD)/6_final.def $(LAYOUT_TCL) flow/rc.tcl $(ECO_TCL)))

# Synthesis of the patched RTL, by the release's own script
eco-synth: $(ECO)/1_synth.v
$(ECO)/1_synth.v: $(BUILD)/.eco_synth.hash
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "synthesis of the patched RTL"
	@time $(call run_synthesis,$(ECO)/synth,$(SDC_FLOW),$(ECO_RTL)) 2>&1 | tee $(ECO_LOGS)/1_synth.log
	@cp $(ECO)/synth/$(DESIGN).v $@
	@python3 scripts/unit_counts.py $@ | tee $(ECO_REPORTS)/1_synth_units.txt

# The netlist patch: new registers, endpoints whose function changed, their
# cones cut at existing nets of the same function, dead logic, clock leaves,
# places and chains
ECO_LIBS = $(SLOW_LIBS)

eco-patch: $(ECO)/patch.txt
$(ECO)/patch.txt: $(BUILD)/.eco_patch.hash
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@python3 scripts/eco_patch.py --old $(BUILD)/6_final.v --new $(ECO)/1_synth.v --def $(BUILD)/6_final.def \
	    --liberty $(ECO_LIBS) --lef $(CELL_LEFS) --hold scan_en=0 --width 1048576 --chains $(CHAINS) --whole eco/copy_whole.txt \
	    --out $(ECO)/patch.txt.new --chains-out $(ECO_REPORTS)/7_3_scan_chains.txt \
	    --report $(ECO_REPORTS)/7_0_patch.txt 2>&1 | tee $(ECO_LOGS)/7_0_patch.log
	@mv $(ECO)/patch.txt.new $@

# Netlist, placement, scan and routing of the touched nets, with a database
# after each step
eco-layout: $(ECO)/7_5_route.odb
$(ECO)/7_5_route.odb: $(BUILD)/.eco_layout.hash
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@time $(eco_env) $(call run_layout,eco/layout.tcl) 2>&1 | tee $(ECO_LOGS)/7_layout.log

$(eval $(call stage_hash,eco_final,$(BUILD)/.eco_layout.hash eco/final.tcl $(ECO_REPAIR_HOOK) $(SDC_FLOW) $(SDC_FUNC) $(LAYOUT_TCL) $(TIMING_TCL)))
$(eval $(call stage_hash,eco_gds,$(ECO)/6_final.def flow/merge_gds.py flow/config.mk))

# Timing on extracted wires, repair of the touched paths, final database
eco-final: $(ECO)/6_final.def
$(ECO)/6_final.def: $(BUILD)/.eco_final.hash $(ECO)/7_5_route.odb
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@time $(eco_env) $(call run_layout,eco/final.tcl) 2>&1 | tee $(ECO_LOGS)/7_6_final.log

eco-gds: $(ECO)/6_final.gds
$(ECO)/6_final.gds: $(BUILD)/.eco_gds.hash
	@time FINAL_DEF=$(ECO)/6_final.def FINAL_GDS=$@ CELL_GDS="$(CELL_GDS)" LAYER_TECH=$(LAYER_TECH) \
	    klayout -zz -r flow/merge_gds.py 2>&1 | tee $(ECO_LOGS)/6_gds.log

# Views of release 1.1, written by the release's own view script from the
# ECO database, and committed in views_1_1/
ECO_VIEW_DIR = $(ECO)/views
ECO_HEADER   = generated by make eco-views from the release 1.1 ECO database, do not edit
eco_view_env = START_DB=$(BUILD)/6_final.odb NETLIST=$(ECO)/1_synth.v SDC_FLOW=$(SDC_FLOW) SDC_FUNC=$(SDC_FUNC) \
               OUT_DIR=$(ECO) REPORTS=$(ECO_REPORTS) VIEW_DIR=$(ECO_VIEW_DIR)

eco-views: $(ECO)/6_final.gds
	@mkdir -p $(ECO_VIEW_DIR) $(ECO_LOGS)
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(ECO_VIEW_DIR)/model_func.sdc
	@for mode in func shift; do \
	    $(eco_view_env) VIEW_KIND=abstract VIEW_MODE=$$mode VIEW_CORNER=SS VIEW_SDC=constraints/dpd_$$mode.sdc \
	        $(call run_layout,flow/views.tcl) > $(ECO_LOGS)/views_$$mode.log 2>&1 || { tail -5 $(ECO_LOGS)/views_$$mode.log; exit 1; }; \
	done
	@for corner in SS TT FF; do \
	    $(eco_view_env) VIEW_KIND=timing VIEW_MODE=func VIEW_CORNER=$$corner VIEW_SDC=$(ECO_VIEW_DIR)/model_func.sdc \
	        $(call run_layout,flow/views.tcl) > $(ECO_LOGS)/views_$$corner.log 2>&1 || { tail -5 $(ECO_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@cp $(ECO)/6_final.gds $(ECO_VIEW_DIR)/dpd.gds
	@cp $(ECO)/6_final.v $(ECO_VIEW_DIR)/dpd.v
	@cp $(ECO)/6_final.spef $(ECO_VIEW_DIR)/dpd.spef
	@python3 scripts/eco_vt_mix.py $(FINAL_DEF) $(ECO)/6_final.def > $(ECO_VIEW_DIR)/dpd_vt_mix.txt
	@python3 scripts/mark_views.py $(addprefix $(ECO_VIEW_DIR)/,$(TEXT_VIEWS))
	@for view in $(addprefix $(ECO_VIEW_DIR)/,$(TEXT_VIEWS)); do \
	    sed -i '1s|generated by make views from the routed dpd block, do not edit|$(ECO_HEADER)|' $$view; \
	done
	@python3 scripts/check_views.py $(ECO_VIEW_DIR) $(ECO)/6_final.def

eco-views-commit: eco-views
	@mkdir -p views_1_1
	@cp $(addprefix $(ECO_VIEW_DIR)/,$(TEXT_VIEWS)) views_1_1/
	@echo "copied $(TEXT_VIEWS) to views_1_1/"

# ----------------------------------------------------------------------------
# Checks of the ECO database
# ----------------------------------------------------------------------------
ECO_DEF = $(ECO)/6_final.def
eco_route_check_env = CHECK_DB=$(ECO)/6_final.odb CHECK_SPEF=$(ECO)/6_final.spef CHECK_DRC=$(ECO_REPORTS)/6_final_drc.rpt

eco-route-check: $(ECO_DEF)
	@for mode in func shift; do \
	    report=$(ECO_REPORTS)/6_final_checks_$$mode.txt; rm -f $$report; \
	    CHECK_MODE=$$mode CHECK_SDC=constraints/dpd_$$mode.sdc CHECK_REPORT=$$report $(eco_route_check_env) $(eco_env) \
	        $(call run_layout,scripts/check_route.tcl) > $(ECO_LOGS)/route_check_$$mode.log 2>&1 \
	        || echo "FAIL check_run_$$mode     the check stopped, see $(ECO_LOGS)/route_check_$$mode.log" >> $$report; \
	    unmatched=$$(grep -cE 'not found\.|does nothing' $(ECO_LOGS)/route_check_$$mode.log || true); \
	    if [ "$$unmatched" -gt 0 ]; then echo "FAIL sdc_names_$$mode        $$unmatched names match nothing" >> $$report; \
	    else echo "PASS sdc_names_$$mode        every name matches" >> $$report; fi; \
	done
	@python3 scripts/check_overflow.py --pending signoff/pending --key eco_grt_overflow $(ECO_REPORTS)/7_4_grt_overflow.txt > $(ECO_REPORTS)/6_final_checks_grt.txt || true
	@cat $(ECO_REPORTS)/6_final_checks_func.txt $(ECO_REPORTS)/6_final_checks_shift.txt $(ECO_REPORTS)/6_final_checks_grt.txt
	@status=0; \
	for key in $$(grep -h '^FAIL' $(ECO_REPORTS)/6_final_checks_func.txt $(ECO_REPORTS)/6_final_checks_shift.txt | awk '{print $$2}' | sort -u); do \
	    if grep -Eq "^eco_$$key[[:space:]]" signoff/pending; then echo "open item eco_$$key: listed in signoff/pending"; \
	    else echo "route check: $$key fails on the ECO database and is not listed"; status=1; fi; \
	done; \
	if grep -q '^FAIL' $(ECO_REPORTS)/6_final_checks_grt.txt; then echo "route check: the overflow is above the figure of its signoff/pending row"; status=1; fi; \
	exit $$status

eco-check-floorplan: $(ECO_DEF)
	@echo "floorplan check of $(ECO_DEF)"
	@CHECK_DEF=$(ECO_DEF) SDC_FUNC=$(SDC_FUNC) SYNTH_UNITS=$(ECO_REPORTS)/1_synth_units.txt \
	    openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(ECO_LOGS)/check_floorplan.log

eco-review-layout: $(ECO_DEF)
	@CHECK_SDC=$(SDC_FUNC) CHECK_REPORT=$(ECO_REPORTS)/6_final_review.txt $(eco_route_check_env) $(eco_env) \
	    $(call run_layout,scripts/review_layout.tcl) > $(ECO_LOGS)/review_layout.log 2>&1 || { tail -5 $(ECO_LOGS)/review_layout.log; exit 1; }
	@cat $(ECO_REPORTS)/6_final_review.txt

eco-clock-report: $(ECO_DEF)
	@echo "clock latency and skew of $(ECO_DEF)"
	@CHECK_DEF=$(ECO_DEF) SDC_FUNC=$(SDC_FUNC) openroad -exit -no_init scripts/clock_report.tcl 2>&1 | \
	    tee $(ECO_LOGS)/clock_report.log | grep -v '^\[' | tee $(ECO_REPORTS)/6_final_clocks.txt

# Both releases' benches in Verilator with clk at PERIOD ns, for example
# make bench PERIOD=0.678.
PERIOD ?= 0.709

bench: $(ECO_SRC)/.patched
	$(MAKE) -C tb PERIOD=$(PERIOD)
	$(MAKE) -C $(ECO_SRC)/tb PERIOD=$(PERIOD)

eco-vt-mix: $(ECO_DEF)
	@python3 scripts/vt_mix.py $(ECO_DEF) --check | tee $(ECO_REPORTS)/6_final_vt_mix.txt

# The ECO netlist is the release netlist with cones of the patched synthesis
# spliced in, which the structure hints of neither synthesis describe. It is
# proved in two steps: the synthesis of the patched RTL against that RTL, with
# its own hints, and then the ECO netlist against that synthesis.
eco-equivalence: RTL = $(patsubst %,$(ECO_SRC)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
eco-equivalence: $(ECO_DEF) $(ECO)/1_synth.v
	@rm -rf $(ECO)/equivalence
	@echo "equivalence of $(ECO)/1_synth.v with the patched RTL" | tee $(ECO_LOGS)/equivalence.log
	@$(call unless_pending,eco_equivalence,$(call run_equivalence,$(ECO)/1_synth.v,$(ECO)/equivalence/synth) 2>&1 | tee -a $(ECO_LOGS)/equivalence.log)
	@echo "equivalence of $(ECO)/6_final.v with $(ECO)/1_synth.v" | tee -a $(ECO_LOGS)/equivalence.log
	@$(call unless_pending,eco_equivalence,GOLDEN_NETLIST=$(ECO)/1_synth.v $(call run_equivalence,$(ECO)/6_final.v,$(ECO)/equivalence/final) 2>&1 | tee -a $(ECO_LOGS)/equivalence.log)

eco-scan-shift: $(ECO_DEF)
	@$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO)/6_final.v CHAINS=$(ECO_REPORTS)/7_3_scan_chains.txt SCAN_DIR=$(ECO)/scan_shift

eco-xcheck: $(ECO_SRC)/.patched
	@mkdir -p $(ECO)/xcheck
	@ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv $(CURDIR)/$(ECO_SRC)/rtl/models/*.sv $(CURDIR)/$(ECO_SRC)/tb/models/*.sv \
	    $(CURDIR)/scripts/xcheck_tb.sv > $(ECO)/xcheck/files.f
	@$(call fourstate_run,$(ECO)/xcheck/files.f,xcheck_tb,$(ECO)/xcheck/xcheck.log) || true
	@grep -q '^XCHECK PASS' $(ECO)/xcheck/xcheck.log && echo "four-state check of the patched RTL: pass" || { tail -5 $(ECO)/xcheck/xcheck.log; exit 1; }

# The ECO's sign-off: the sign-off command on its own configuration, then
# the project's checks on the ECO database. Any failure fails the target.
eco-signoff: eco-views
	@echo "sign-off of release 1.1 on $(ECO)/6_final.gds"
	@status=0; \
	signoff run signoff/dpd_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-route-check || status=1; \
	$(MAKE) --no-print-directory eco-review-layout || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	$(MAKE) --no-print-directory eco-clock-report || status=1; \
	$(MAKE) --no-print-directory eco-vt-mix || status=1; \
	exit $$status

# The [frozen] exception list of signoff/dpd_eco.toml: the release cells that
# the patch removes, as its remove lines name them
eco-except: $(ECO)/patch.txt
	@awk '$$1 == "remove" { gsub(/\\/, "", $$2); printf "%s\"%s\"", (n++ ? ", " : ""), $$2 } END { print "" }' $(ECO)/patch.txt | fold -s -w 100

# ============================================================================
# Release 2.0: the 1,475 MHz grade of release 1.1
# ============================================================================
# The grade's sources are a copy of release 1.1's with the patches of grade/
# on top. Its stages are the release stages, run by make grade-STAGE into
# their own folder with the grade's constraints, settings and keys in
# signoff/pending, and with every pin taken from release 1.0's final DEF.
GRADE          = build/dpd_1475
GRADE_SRC      = $(GRADE)/src
GRADE_PATCHES  = $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_RTL      = $(addprefix $(GRADE_SRC)/,$(RTL))
GRADE_PERIOD   = 0.678
GRADE_SDC      = constraints/dpd_1475

# The copy's hash stands in the grade's folder, where the grade's own stages
# find it too. Trial layouts share it, so each make writes its own copy first.
$(GRADE)/.src.hash: $(ECO_SOURCES) $(GRADE_PATCHES) scripts/eco_design.py FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); { echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "grade_src: inputs changed"; fi

grade-src: $(GRADE_SRC)/.patched
	@:
$(GRADE_SRC)/.patched: $(GRADE)/.src.hash
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES),grade)
	@python3 scripts/eco_design.py $(GRADE_SRC)/design.json $(GRADE_SRC) $(GRADE)/design.json \
	    --period $(GRADE_PERIOD) --sdc $(GRADE_SDC)_func.sdc
	@touch $@
	@echo "grade: $(GRADE_PATCHES) applied to a copy in $(GRADE_SRC)"

$(GRADE_RTL): $(GRADE_SRC)/.patched ;

# A trial layout may build into another folder with other settings, as in
# make grade-grt GRADE_BUILD=build/trial GRADE_SETTINGS=trial.tcl.
GRADE_BUILD    ?= $(GRADE)
GRADE_SETTINGS ?= flow/settings_1475.tcl

grade_vars = BUILD=$(GRADE_BUILD) RTL="$(GRADE_RTL)" SDC_MODES=$(GRADE_SDC) \
             SDC_FUNC=$(GRADE_SDC)_func.sdc SDC_SHIFT=$(GRADE_SDC)_shift.sdc SDC_FLOW=$(GRADE_SDC)_flow.sdc \
             SIGNOFF="signoff run signoff/dpd_1475.toml" FLOW_SETTINGS=$(GRADE_SETTINGS) \
             PIN_DEF=$(GRADE_PINS) FROZEN_DEF=$(GRADE_PINS) PENDING_PREFIX=grade_ \
             XCHECK_SRC=$(CURDIR)/$(GRADE_SRC) IMAGE=doc/images/dpd_1475_layout.png VIEW_FOLDER=views_2_0 \
             VIEW_HEADER="generated by make grade-views from the routed 1475 MHz grade, do not edit"

# The die and signal pins of release 1.0's final DEF stand committed in
# grade/pins.def, from which the grade places its pins, so that the grade
# builds without release 1.0's layout. Every whole run extracts them again
# and compares.
GRADE_PINS = grade/pins.def

grade-pins: $(FINAL_DEF)
	@python3 scripts/extract_pins.py $(FINAL_DEF) $(GRADE_PINS)

grade-pins-check: $(FINAL_DEF)
	@mkdir -p $(GRADE)
	@python3 scripts/extract_pins.py $(FINAL_DEF) $(GRADE)/pins.def
	@cmp $(GRADE_PINS) $(GRADE)/pins.def && echo "$(GRADE_PINS) equals the pins of $(FINAL_DEF)"

# make grade-place, grade-route, grade-eco, grade-views and so on
grade-%: $(GRADE_SRC)/.patched
	@$(MAKE) --no-print-directory $* $(grade_vars)

GRADE_CHECKS = route-check review-layout equivalence scan-shift xcheck clock-report vt-mix

# The grade's sign-off: its pins against release 1.0's final DEF, the
# sign-off command on its configuration, then the project's checks on its
# final database. Any failure fails the target.
grade-signoff: $(GRADE_SRC)/.patched
	@echo "sign-off of release 2.0 on $(GRADE)/6_final.gds"
	@status=0; \
	$(MAKE) --no-print-directory grade-views || status=1; \
	$(MAKE) --no-print-directory grade-pins-check || status=1; \
	signoff run signoff/dpd_1475.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(GRADE)/logs/signoff.log || status=1; \
	$(MAKE) --no-print-directory grade-check-floorplan CHECK_DEF=$(GRADE)/6_final.def || status=1; \
	for check in $(GRADE_CHECKS); do $(MAKE) --no-print-directory grade-$$check || status=1; done; \
	exit $$status

# ============================================================================
# Release 2.1: release 2.0 with spare cells in its base layers
# ============================================================================
# Release 2.0's RTL, constraints, pins and netlist, laid out again with the
# spare clusters of flow/settings_2_1.tcl by make spare-STAGE into its own
# folder, with its own keys in signoff/pending.
SPARE          = build/dpd_2_1
SPARE_SETTINGS = flow/settings_1475.tcl flow/settings_2_1.tcl

spare_vars = BUILD=$(SPARE) RTL="$(GRADE_RTL)" SDC_MODES=$(GRADE_SDC) SYNTH_FROM=$(GRADE) \
             SDC_FUNC=$(GRADE_SDC)_func.sdc SDC_SHIFT=$(GRADE_SDC)_shift.sdc SDC_FLOW=$(GRADE_SDC)_flow.sdc \
             SIGNOFF="signoff run signoff/dpd_2_1.toml" FLOW_SETTINGS="$(SPARE_SETTINGS)" \
             PIN_DEF=$(GRADE_PINS) FROZEN_DEF=$(GRADE_PINS) PENDING_PREFIX=spare_ \
             XCHECK_SRC=$(CURDIR)/$(GRADE_SRC) IMAGE=doc/images/dpd_2_1_layout.png VIEW_FOLDER=views_2_1 \
             VIEW_HEADER="generated by make spare-views from the routed release 2.1, do not edit"

# make spare-place, spare-route, spare-views and so on
spare-%: $(GRADE_SRC)/.patched
	@$(MAKE) --no-print-directory grade-synth
	@$(MAKE) --no-print-directory $* $(spare_vars)

SPARE_CHECKS = route-check review-layout equivalence scan-shift xcheck clock-report vt-mix

# Release 2.1's sign-off: its pins against release 1.0's final DEF, the
# sign-off command on its configuration, then the project's checks on its
# final database, the spare check among them. Any failure fails the target.
spare-signoff: $(GRADE_SRC)/.patched
	@echo "sign-off of release 2.1 on $(SPARE)/6_final.gds"
	@status=0; \
	$(MAKE) --no-print-directory spare-views || status=1; \
	$(MAKE) --no-print-directory grade-pins-check || status=1; \
	signoff run signoff/dpd_2_1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SPARE)/logs/signoff.log || status=1; \
	$(MAKE) --no-print-directory spare-check-floorplan CHECK_DEF=$(SPARE)/6_final.def || status=1; \
	$(MAKE) --no-print-directory spare-check-spares CHECK_DEF=$(SPARE)/6_final.def || status=1; \
	for check in $(SPARE_CHECKS); do $(MAKE) --no-print-directory spare-$$check || status=1; done; \
	exit $$status

# ============================================================================
# Release 2.2: release 2.1 with the mended RTL
# ============================================================================
# Release 2.1's sources with the patches of fix/ on top, synthesized and laid
# out again with release 2.1's constraints, settings, pins and spare clusters
# by make fix-STAGE into its own folder, with its own keys in signoff/pending.
FIX         = build/dpd_2_2
FIX_SRC     = $(FIX)/src
FIX_PATCHES = $(GRADE_PATCHES) fix/rtl.patch fix/model.patch $(wildcard fix/tb.patch)
FIX_RTL     = $(addprefix $(FIX_SRC)/,$(RTL))

$(FIX)/.src.hash: $(ECO_SOURCES) $(FIX_PATCHES) scripts/eco_design.py FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); { echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "fix_src: inputs changed"; fi

fix-src: $(FIX_SRC)/.patched
	@:
$(FIX_SRC)/.patched: $(FIX)/.src.hash
	$(call patched_copy,$(FIX_SRC),$(FIX_PATCHES),fix)
	@python3 scripts/eco_design.py $(FIX_SRC)/design.json $(FIX_SRC) $(FIX)/design.json \
	    --period $(GRADE_PERIOD) --sdc $(GRADE_SDC)_func.sdc
	@touch $@
	@echo "fix: $(FIX_PATCHES) applied to a copy in $(FIX_SRC)"

$(FIX_RTL): $(FIX_SRC)/.patched ;

FIX_BUILD    ?= $(FIX)
FIX_SETTINGS  = $(SPARE_SETTINGS) flow/settings_2_2.tcl

fix_vars = BUILD=$(FIX_BUILD) RTL="$(FIX_RTL)" SDC_MODES=$(GRADE_SDC) \
           SDC_FUNC=$(GRADE_SDC)_func.sdc SDC_SHIFT=$(GRADE_SDC)_shift.sdc SDC_FLOW=$(GRADE_SDC)_flow.sdc \
           SIGNOFF="signoff run signoff/dpd_2_2.toml" FLOW_SETTINGS="$(FIX_SETTINGS)" \
           PIN_DEF=$(GRADE_PINS) FROZEN_DEF=$(GRADE_PINS) PENDING_PREFIX=fix_ \
           XCHECK_SRC=$(CURDIR)/$(FIX_SRC) IMAGE=doc/images/dpd_2_2_layout.png VIEW_FOLDER=views_2_2 \
           VIEW_HEADER="generated by make fix-views from the routed release 2.2, do not edit"

# make fix-synth, fix-place, fix-route, fix-views and so on
fix-%: $(FIX_SRC)/.patched
	@$(MAKE) --no-print-directory $* $(fix_vars)

FIX_CHECKS = route-check review-layout equivalence scan-shift xcheck clock-report vt-mix

# Release 2.2's sign-off: its pins against release 1.0's final DEF, the
# sign-off command on its configuration, then the project's checks on its
# final database, the spare check among them. Any failure fails the target.
fix-signoff: $(FIX_SRC)/.patched
	@echo "sign-off of release 2.2 on $(FIX)/6_final.gds"
	@status=0; \
	$(MAKE) --no-print-directory fix-views || status=1; \
	$(MAKE) --no-print-directory grade-pins-check || status=1; \
	signoff run signoff/dpd_2_2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(FIX)/logs/signoff.log || status=1; \
	$(MAKE) --no-print-directory fix-check-floorplan CHECK_DEF=$(FIX)/6_final.def || status=1; \
	$(MAKE) --no-print-directory fix-check-spares CHECK_DEF=$(FIX)/6_final.def || status=1; \
	for check in $(FIX_CHECKS); do $(MAKE) --no-print-directory fix-$$check || status=1; done; \
	exit $$status
