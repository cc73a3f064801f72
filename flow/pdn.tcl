# ============================================================================
# pdn.tcl : power grid from the rails to the M9 pins
# ============================================================================
source flow/settings.tcl

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(OUT_DIR)/2_floorplan.odb
set_thread_count $threads

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 follow the rows, M5 and M6 carry the rails' current, sparse M7
# straps hold the via stacks, and the M8 and M9 mesh meets the chip's grid.
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.6 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.6 -pitch $m9_pitch -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand closer than the deck allows, and V8
# cuts at the default pitch break the stream-out of wires.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# Each SRAM has its supply pins on M4 across its width: M5 straps over it
# reach them and meet the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Via gaps
# ----------------------------------------------------------------------------
# Each via stack from an M2 rail to an M5 strap takes the M4 tracks across
# the strap column. Inside a gap box the stacks are taken out, so that
# horizontal routes cross the column on M4, and the rails there draw their
# current from the strap pairs on either side.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach gap $strap_via_gaps {
    lassign $gap x0 y0 x1 y1
    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
                } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
                    continue
                }
                if {[$box xMin] < $x0 * $dbu || [$box xMax] > $x1 * $dbu} continue
                if {[$box yMin] < $y0 * $dbu || [$box yMax] > $y1 * $dbu} continue
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "via gap $gap: $removed shapes taken out"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(OUT_DIR)/3_pdn.odb
write_def $::env(OUT_DIR)/3_pdn.def
