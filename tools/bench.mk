# ============================================================================
# bench.mk : four-state simulator command for the testbench
# ============================================================================
SIM_THREADS ?= 4

# $(call sim_run,SOURCES,TOP,PLUSARGS,LOG)
sim_run = poppy sim $(1) --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) $(3) > $(4) 2>&1
