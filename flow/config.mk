# ============================================================================
# config.mk : kit views and flow settings shared by the stages
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM

TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Liberty of one corner (SS, TT or FF) and one threshold (LVT, RVT, SLVT)
corner_libs   = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib

THRESHOLDS    = LVT RVT SLVT
SLOW_LIBS     = $(foreach vt,$(THRESHOLDS),$(call corner_libs,SS,$(vt)))
TYPICAL_LIBS  = $(foreach vt,$(THRESHOLDS),$(call corner_libs,TT,$(vt)))
FAST_LIBS     = $(foreach vt,$(THRESHOLDS),$(call corner_libs,FF,$(vt)))
MACRO_LIBS    = $(LIB_DIR)/fakeram7_64x256.lib \
                $(LIB_DIR)/fakeram_256x64.lib

# Cell layouts and the layer map for the stream-out; the SRAMs have none.
CELL_GDS      = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 and the falling-edge flops have no scan twin, and scan flops and
# clock gates come only from the RTL and the scan stage.
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*
KEEP_UNITS    = dpd_combiner dpd_issue dpd_composite dpd_envelope dpd_gain_tables dpd_taps dpd_im3 \
                dpd_output dpd_obs_filter dpd_capture dpd_regs dpd_core_ctrl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
THREADS       = 8

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS DONT_USE
export LAYOUT_THREADS = $(THREADS)
