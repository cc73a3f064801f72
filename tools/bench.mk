# ============================================================================
# bench.mk : four-state simulator command for the testbench
# ============================================================================
SIM_THREADS ?= 4

# $(call sim_run,SOURCES,TOP,PLUSARGS,LOG)
sim_run = poppy sim $(1) --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) $(3) > $(4) 2>&1

# $(call fourstate_run,FILE_LIST,TOP,LOG)
fourstate_run = poppy sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# $(call gate_run,FILE_LIST,TOP,LOG): a netlist from X with the kit's cell models
gate_run = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) > $(3) 2>&1
