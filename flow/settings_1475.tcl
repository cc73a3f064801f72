# ============================================================================
# settings_1475.tcl : layout settings of the 1,475 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The tap channel reached 66.9% placed density after the tree and repair at
# 678 ps, over the 65% of the plan (run grade_first). It is 2 um wider, taken
# from the east region, which stays under 31%. The pins stay where release
# 1.0 put them.
set plan_channel_width 67.5

# The capture region held 69.2% after growth (run grade_pass), mostly hold
# buffers on the capture memories' write data and scan inputs. The west
# column is 8.5 um wider, taken from the east region. Bank 0's column then
# starts east of the core strap pair at x 56.5 um, so both straps of that
# pair run the full height of the strip beside bank 0. A column 4 um wider
# left that strip on one strap pair and failed the static drop at 2.90%
# (run grade_west).
set plan_west_width    58.5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The overflow lies on the gcell columns of the M5 strap pairs, whose via
# stacks to every rail take M2 and M4 tracks. With straps every 10.8 um the
# layout with read bands had 8 edges against 22, and the static drop at the
# full-rate workload was 1.97% (run grade_bands_m5).
set m5_pitch           10.8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The overflow of the first layouts lay in bands across the channel at the
# height of each lag's read-data pins, where the read buses of both banks
# enter it: 65 to 124 edges in five layouts. Global placement holds the
# channel to 45% over those bands, which gave 22 edges on the same netlist.
# Lag 2's band held 2 of the first layout's 91 edges, and the cells that it
# pushed out filled the capture region to 79.7% and took the static drop to
# 2.52% there (run grade_bands), so only lags 0 and 1 get a band.
set read_band_density  45
set read_band_lags     {0 1}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold repair takes the kit's RVT delay cells, because hold buffers in the
# tap channel grew from 1,725 in release 1.0 to 3,222 at 678 ps, most of them
# on scan inputs and gain-table write data (run grade_first).
set hold_delay_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The edges that still overflow lie on the M5 strap columns in the lower
# channel. Three rounds of padding the cells beside them took the wider west
# column's layout from 31 edges to 13 (run grade_west).
set spread_rounds      3

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Port skew failed sign-off at 42.0 ps against 33.9 ps (run grade_bands),
# where the clock of the observation A valid register passed a BUFx12 leaf
# that drove 97 fF at 122 ps of slew after the ECO's one step up. The ECO
# sizes slow tree buffers again until none is over the bound or each is at
# the largest size.
set clock_up_rounds    3
