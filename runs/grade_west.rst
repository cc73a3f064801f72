.. ============================================================================
.. grade_west.rst : the 1,475 MHz grade with a wider west column
.. ============================================================================

==============================
Run grade_west (not kept)
==============================

1. Cause
========

The layout of run ``grade_pass`` (``runs/grade_layout.rst``) left two
targets open: 15 gcell edges of global-route overflow and the capture
region at 69.2% placed density after growth, against the plan's 65%. The
density was read first, from the global route's database of ``grade_pass``
by the procedure of the grade's floorplan check (fill taken out):

=========  ==============  ==============  ==============
Region     Placed          Global route    Final
=========  ==============  ==============  ==============
west       61.3%           64.2%           64.2%
capture    60.6%           69.0%           69.2%
channel    55.6%           59.3%           59.3%
east       29.2%           30.4%           30.4%
south      61.4%           64.5%           64.5%
=========  ==============  ==============  ==============

The capture region has only 656 um2 of rows, the 6.5 um channel between
the two memory columns and the strip east of them, and its cells grew by
14% from placement to global routing, against 5% in the west and south
regions. Of the 65 um2 of cells that the tree and repair added there,
42 um2 are 616 hold buffers: 228 of them drive the capture memories'
write-data pins, 191 the scan inputs of the flops beside them and 118
other hold buffers. The west and capture regions, which bank 0
separates from the channel, held 64.9% together, so no shift of cells
between them could bring both under 65%. The east region, fenced at global
placement to the output stage and observation filter B, held 30%, where
the plan sizes it at 39%.

2. Change tried
===============

The west column, and with it the capture region, was made 4 um wider in the
plan's coordinates (``plan_west_width`` 54, 3.9 um in the core), taken
from the east region: the gain-table columns and the tap channel move east
by 3.9 um with unchanged widths, and the pins stay at release 1.0's places
(``grade/pins.def``). A placement band over the capture region, the other
fix that the cause suggests, pushed its cells into the south region
(attempts O and Q below), so it was not taken further; the setting stays in the flow
(``capture_density``, off).

The overflow of the wider column lay on the gcell columns of two M5 strap
pairs in the lower channel (31 edges, attempt P). The grt stage now has a
spreading step (``spread_rounds``, off in the settings of release 1.0 and of
``grade_pass``): the movable cells
within 1.5 um of each overflowing gcell edge get two sites of padding on
each side, the detailed placer spreads them, and global routing reroutes
the nets whose pins moved; a round repeats while edges overflow. Three
rounds took attempt P from 31 edges to 13.

3. Attempts
===========

Each attempt was judged at global routing on the netlist of
``grade_pass``, at 7 threads (V and W at 4), in build folders of their own with
``GRADE_BUILD`` and ``GRADE_SETTINGS``. Setup is at SS after the grt
stage's repair; the densities are those of the floorplan check's
procedure on the global route's database. Attempts S and T reran only the
grt stage on the tree-built databases of N and P.

=====  ===========================================  =========  ============  ==================================
Run    Settings over ``grade_pass``'s               Setup      Overflow      Densities after growth
                                                    (ps)       (edges)       (densest, capture)
=====  ===========================================  =========  ============  ==================================
M      none (``grade_pass``)                        +8.3       15            capture 69.0%
N      west column 2 um wider                       +17.6      4             capture 66.7%
O      N, capture held to 52% at placement          +18.6      3             south 66.3%, capture 40.0%
P      west column 4 um wider                       +19.2      31            south 63.3%, capture 63.2%
Q      N, capture held to 83% at placement          +20.3      5             south 65.7%, capture 61.5%
R      west column 3 um wider                       +22.4      5             capture 69.6%
S      N, three rounds of spreading                 +15.7      4             as N
T      P, three rounds of spreading (grade_west)    +16.8      13            south 63.3%, capture 63.2%
U      P, capture at 90%, spreading as T            +11.5      14            south 63.5%, capture 59.9%
V      T, lower channel held to 83% at placement    +17.8      2             capture 70.1%, west 65.5%
W      T, lower channel held to 75% at placement    -19.7      11            capture 68.2%, south 64.8%
X      T, APB registers fenced east                 +9.0       56            south 64.6%, capture 62.0%
Y      X, lower channel held to 83% at placement    +20.5      55            south 67.1%, capture 67.0%
=====  ===========================================  =========  ============  ==================================

The overflowing edges of T lie where the lower channel is densest: 65% to
75% placed density after growth between y 58 and 70 um, against 43% in the
middle of the channel at y 100 to 110 um. A band over the lower channel, from
the top of lag 2's read band to the foot of lag 1 (V, W), moved those cells
out of the channel rather than up it, into the west, capture and south
regions, which then passed 65%. The plan puts the APB registers at the north
end of the east region, which holds 37%; fencing the registers of the APB
unit there, all but the 256-bit table staging word that feeds the SRAMs'
write data (X, Y), moved the congestion to the lag 1 read band and the east
region's south edge. None of V to Y is kept; their settings stay in the
flow, off (``lower_channel_density``, ``east_register_units``).

Every width moved the hot gcells against the fixed M5 strap grid, and the
overflow changed with it (3 to 31 edges) in a way that no setting
predicted; the capture region's density followed the hold buffers, which
repair puts beside the memories' pins whatever the width. Only P and its
spread T hold every region under 65% with margin, and T was taken to a
full layout (section 4). A probe
of the spreading on N's global route, made outside the flow, took 9 edges
to 3 with two sites of padding and to 5 with three, so the step helps but
does not close the overflow by itself.

4. Result
=========

T was rebuilt in ``build/dpd_1475`` at 8 threads, from synthesis to the
GDS, with its settings in ``flow/settings_1475.tcl`` (``plan_west_width``
54, ``spread_rounds`` 3), and gave T's global route to the edge: 13 edges
over by 15 tracks, 12 of them on or beside the M5 strap columns at x 110.0
and 131.7 um between y 60 and 69 um and one on the pin edge of the lag 1
bank 0 SRAM (picture below). Detailed routing and the ECO ended with 0
violations. The grade's floorplan check on the final DEF passed every
region (west 62.0%, capture 63.5%, channel 57.6%, east 37.0%, south
63.5%), and the flow's final timing read +3.5 ps setup at SS and +12.9 ps
hold at FF. Recovery left SLVT at 18.3% and RVT at 60.3%. The grade's
floorplan check on the global route's DEF of N, with N's settings, passed
every rule but the capture region's density.

.. image:: images/congestion_grade_west.png

The whole sign-off run with ``--record`` on that layout ended SIGNOFF FAIL,
29 checks passed:

.. code-block:: text

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.9001 % (at most 2.5), 20.3 mV at u_obs_filter_a._10067_ (51.3, 56.97)
            fail drop/VSS: 2.8806 % (at most 2.5), 20.2 mV at u_obs_filter_a.weight_current_r[0][16]$_DFF_P_ (51.867, 57.24)
    ERROR faults       4 of 5 items passed
            error grade_pin_moved: the command fails without the fault: make[2]: *** [Makefile:190: check-floorplan] Error 1
    SIGNOFF FAIL dpd_1475 (not signed off): 29 passed; failed: ir, faults; not applicable: antenna, levels, record

The static drop failed in the strip between the capture memories and
bank 0. With bank 0 3.9 um further east, that strip runs from x 44.1 to
54.8 um, and its rails are fed only by the core strap pair at x 45.7 um:
the next pair, at 56.5 um, stops at the foot of bank 0's column, and bank
0's macro grid does not reach the rails. The rails at x 51 um therefore
hang 5 to 9 um from their only strap, where ``grade_pass``'s strip ended at
50.9 um, and the drop there rose from under 1.88% to 2.90%. A west column
that puts bank 0 east of the strap pair at 56.5 um, or a strap pair in the
strip, would feed the rails from both sides; neither was run.

The faults check's error is not the design's: the grade's settings file
was set back to ``grade_pass``'s while the run went on, so the clean copy
in which the faults check runs the floorplan check read ``grade_pass``'s
regions against this layout and failed on ``gain_orientation``. The
project's floorplan check that ``make grade-signoff`` ran after the
sign-off command failed the same way for the same reason. The region
densities above were read from the final DEF by the floorplan check's own
procedure with this layout's regions; the whole floorplan check was not run
on the final DEF with this layout's settings, and the fault was not run
again.

Setup at SS was +7.3 ps in func and +250.9 ps in shift, hold +12.8 ps at
FF, port skew 32.4 ps (at most 33.9), power 122.0 mW on the full-rate run,
83,338 placed cells, 0 DRC violations and LVS clean. The record that the
run wrote to ``runs/signoff.csv`` was not kept.

5. Decision
===========

The layout closes the region density but fails the static drop, and a
layout that fixes the drop needs a whole sign-off run before the release
run of a clean clone, which takes about three hours for the three
releases. The release run was therefore made on ``grade_pass``'s settings,
which the flow changes of this run leave unchanged (every new setting is
off there), and release 2.0 keeps the overflow (15 edges) and the capture
region's density (69.2%) open. The flow keeps the new settings, off, so
that the attempts above rebuild from committed files with their settings
files; T's settings are those named in section 4.

6. A layout for the next step (Z)
=================================

After the release run, attempt Z fed the strip from both sides: the west
column 8.5 um wider in the plan's coordinates (``plan_west_width`` 58.5,
8.3 um in the core) with T's other settings (``spread_rounds`` 3), so that
bank 0's column, with its halo, starts east of the core strap pair at
x 56.5 um, and both straps of that pair run the full height of the strip
(in P and T the pair stopped at the foot of bank 0). It was built from the
synthesized netlist to the GDS in a build folder of its own at 7 threads
(1,268 s), and the sign-off command was run on its final DEF with ``--only
ir,slack,clocks`` and a copy of ``signoff/dpd_1475.toml`` whose ``[files]``
name that folder.

=================================  =================  =================
Figure                             ``grade_pass``     Z
=================================  =================  =================
Global route overflow (edges)      15                 8 (9 tracks)
Densest region after growth        capture 69.2%      south 62.3%
Setup at SS, func (ps)             +7.0               +7.5
Setup at SS, shift (ps)            +244.1             +251.1
Hold, worst corner (ps)            +12.8              +13.3
Port skew (ps, at most 33.9)       23.3               30.5
Static drop, VDD (%)               1.88               1.88
SLVT and RVT after recovery (%)    23.3, 56.5         18.6, 58.7
Router violations                  0                  0
=================================  =================  =================

The three checks run passed (``SIGNOFF PARTIAL``: slack 36 of 36, ir 2 of
2, clocks 16 of 16) in 657 s. The east region then holds 45% of its rows. Z was not
taken further in this session: a whole sign-off run and a release run of a
clean clone would have taken past the time left, and the released commit
stays the one of ``grade_pass``'s layout (``runs/release_2_0.rst``). Its
overflow of 8 edges would stay open; its other figures meet every target
that the partial run read.

A second partial run on the same layout, with every check but lock,
bench, coverage, mutants, rebuilt, faults and record, passed 24 checks,
among them frozen (ports, pins, pin order and outline against release
1.0's final DEF), equiv, lvs, drc (0 violations), electrical, slack,
clocks, power (121.7 mW on the run ``test=fullrate,cases=cases``,
``workload_ns`` 80,943) and ir (1.88%), with 82,934 placed cells. It ended
SIGNOFF FAIL on ``goals`` alone, whose two items read the bench figures
``bench_full_rate_msps`` and ``bench_composite_msps`` that only the bench
check, left out of that run, measures; the RTL and bench are those that
passed in ``release_2_0``. The bench, coverage, mutants, faults, views and
record checks, the project's checks and a release run were not run on Z.

Z's settings were then taken into ``flow/settings_1475.tcl`` and built,
signed off whole and kept as run ``grade_west_wide``
(``runs/grade_west_wide.rst``).
