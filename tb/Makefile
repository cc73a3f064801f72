# ============================================================================
# Makefile : testbench runs in Verilator and the four-state simulator
# ============================================================================
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := verilator

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD   := $(ROOT)/build/bench
THREADS ?= 4
PERIOD  ?= 0.709

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL     := $(sort $(wildcard $(ROOT)/rtl/*.sv))
MEMORY  := $(sort $(wildcard $(ROOT)/rtl/models/*.sv))
CELLS   := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
BENCH   := $(ROOT)/tb/dpd_tb.sv
SOURCES := $(CELLS) $(MEMORY) $(RTL) $(BENCH)

# ----------------------------------------------------------------------------
# Runs, as listed for sign-off
# ----------------------------------------------------------------------------
RUNS := workload fullrate skew disabled overrun apply tables capture resets reset_start ties tx_ties

args_reset_start := +verilator+rand+reset+2
run_args = +test=$(1) $(args_$(1)) +period_ns=$(PERIOD)

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
VL_DIR   := $(BUILD)/verilator
VL_BIN   := $(VL_DIR)/obj/Vdpd_tb
VL_FLAGS := --binary --timing --timescale 1ns/1ps --top-module dpd_tb \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
            --x-initial unique --x-assign unique -j $(THREADS) -O1

$(VL_BIN): $(SOURCES)
	@mkdir -p $(VL_DIR)
	verilator $(VL_FLAGS) --Mdir $(VL_DIR)/obj -o Vdpd_tb $(SOURCES) > $(VL_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(VL_DIR)/build.log; exit 1; }

verilator-build: $(VL_BIN)

# Each run goes from the repository root, where the case files are found.
verilator: $(VL_BIN)
	@cd $(ROOT) && status=0; \
	for run in $(RUNS); do \
	  log=$(VL_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(VL_BIN) +verilator+seed+1 $(call run_args,$$run) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-12s %6.1f s  %s\n' $$run $$seconds "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

verilator-%: $(VL_BIN)
	cd $(ROOT) && $(VL_BIN) +verilator+seed+1 $(call run_args,$*) | tee $(VL_DIR)/$*.log

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------
# The simulator's commands live with the other tool settings, which define
# sim_run as $(call sim_run,SOURCES,TOP,PLUSARGS,LOG).
SIM_MK ?= $(ROOT)/tools/bench.mk
-include $(SIM_MK)

SIM_DIR := $(BUILD)/sim

sim:
ifndef sim_run
	@echo "no simulator settings in $(SIM_MK)"; exit 1
endif
	@mkdir -p $(SIM_DIR)
	@cd $(ROOT) && status=0; \
	for run in $(RUNS); do \
	  log=$(SIM_DIR)/$$run.log; \
	  $(call sim_run,$(SOURCES),dpd_tb,$(call run_args,$$run),$$log) || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-12s %s\n' $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

clean:
	rm -rf $(VL_DIR) $(SIM_DIR)

.PHONY: verilator verilator-build sim clean
