# ============================================================================
# settings_2_1.tcl : spare cells of release 2.1
# ============================================================================
# Read after settings_1475.tcl, whose layout settings release 2.1 keeps.

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare may add at most 39 ps of wire to a control path at SS, which an x1
# gate spends on 32 um there and back, so every logic cell must lie within
# 16 um of a cluster. The staggered grid covers 15 um at a pitch of 30 um,
# which leaves 1 um for legalization, and clusters are added where an SRAM
# edge or a narrow channel leaves cells beyond 16 um (specification,
# section 19.2).
set spare_pitch        30.0
set spare_reach        16.0
set spare_mix {
    flop       SDFHx1_ASAP7_75t_R    1
    nand       NAND2x1_ASAP7_75t_R   2
    nor        NOR2x1_ASAP7_75t_R    2
    inverter   INVx1_ASAP7_75t_R     2
    xor        XOR2x1_ASAP7_75t_R    1
    mux        AO22x1_ASAP7_75t_R    1
    buffer     BUFx4f_ASAP7_75t_R    1
    delay      HB1xp67_ASAP7_75t_R   1
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Leakage recovery left one RVT BUFx3 driving 63 fF of table write data to
# three SRAMs across the channel at 343 ps of slew at SS, over the 320 ps
# limit (run spare_grid). The ECO repairs slew, capacitance and fanout ahead
# of setup and hold.
set eco_repair_design  1
