# ============================================================================
# settings.tcl : layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set tech_lef     $::env(TECH_LEF)
set cell_lefs    $::env(CELL_LEFS)
set macro_lefs   $::env(MACRO_LEFS)
set slow_libs    $::env(SLOW_LIBS)
set fast_libs    $::env(FAST_LIBS)
set macro_libs   $::env(MACRO_LIBS)
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_R
set threads      $::env(LAYOUT_THREADS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.63
set frozen_core_size   {208.548 173.070}
set die_ratio          1.2
set core_margin        2.16
set row_height         0.27
set site_width         0.054
set keepout_size       30.0
set macro_halo         2.0
set macro_stack_gap    1.44
set tap_distance       25.0

# The plan's regions are drawn on a 214 x 178 um core and scaled to the real one.
set plan_width         214.0
set plan_height        178.0
set plan_west_width    50.0
set plan_channel_width 65.5
set plan_south_height  37.0
set plan_capture_height 84.0
set capture_channel    6.5

set gain_master        fakeram7_64x256
set capture_master     fakeram_256x64

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_edge_clearance   5.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set m5_width           0.12
set m5_pitch           5.4
set m6_width           0.288
set m6_pitch           5.4
set m7_width           0.544
set m7_pitch           21.6
set m8_width           1.6
set m8_pitch           21.6
set m9_width           1.6
set m9_pitch           21.6
# Boxes (x0 y0 x1 y1 in um) inside which the M5 straps keep no via stacks
# down to the M2 rails.
set strap_via_gaps     {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7
set routing_adjustment 0.25
# Layers that carry power straps, whose adjustment counts the straps' tracks,
# and layers that carry the ways into pins, which keep the whole share.
set strap_layers       {M5 M6 M7}
set pin_layers         {M2 M3 M4}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.66
# Units that global placement holds in the east region, units whose
# registers alone it holds there, and cells of either that it leaves free.
set east_units         {^(u_output|u_obs_filter_b)\.}
set east_register_units {}
set east_units_except  {}
# Densities in percent that global placement holds over the read bands of
# the listed lags (each read_band_height um high), over the capture region
# and over the channel between the read band of lag 2 and the foot of lag 1;
# 0 leaves that band out.
set read_band_density  0
set capture_density    0
set lower_channel_density 0
set read_band_height   14.0
set read_band_lags     {0 1 2}
set port_buffer        BUFx4_ASAP7_75t_R
# Cells of the table word that global placement holds in a box (x0 y0 x1 y1
# in um); an empty box leaves them free.
set table_word_cells   {^(u_core_ctrl\.table_wdata|u_regs\.g_table_word)}
set table_word_box     {}

# Rounds of spreading at overflowing gcell edges after repair at global
# routing, the distance from an edge within which a cell is padded, the
# padding in sites on each side, and the sites added to the padding of a
# cell that a later round pads again.
set spread_rounds      0
set spread_window      1.5
set spread_sites       2
set spread_growth      0

# Spare clusters: the pitch of their staggered grid in um (0 leaves them
# out), the distance in um within which every logic cell must have a
# cluster, the cells of one cluster as kind, master and count, and its ties.
set spare_pitch        0
set spare_reach        0
set spare_mix          {}
set spare_tie_high     TIEHIx1_ASAP7_75t_R
set spare_tie_low      TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, and the SRAM
# clock pins are moved up the register tree to arrive about 50 ps early.
set clock_wire_layer   M5
set clock_buffers      {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     25
set sram_clock_early   50
set clock_slew_bound   50.0
set clock_up_rounds    1
set clock_buffer_up    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
                        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set setup_margin       15
set hold_margin        15
set eco_setup_margin   3
set eco_hold_margin    4
set eco_repair_design  0
set hold_delay_cells   {}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# A speed grade's own files may change any setting above for its stages,
# each file in turn.
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach file $::env(FLOW_SETTINGS) { source $file }
}
