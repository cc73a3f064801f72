.. ============================================================================
.. spare_grid.rst : release 2.1, spare clusters on a staggered grid
.. ============================================================================

========================================
Runs spare_first, spare_grid, spare_pass
========================================

1. First placement (spare_first)
================================

Release 2.1 is release 2.0 with spare clusters of 13 tied cells
(Emory-DPD Specification, section 19). The first layout placed them right
after global placement, on the staggered grid at a pitch of 31 um with a
reach of 15.5 um, and added a cluster for every cell that global placement
left beyond the reach. Global placement leaves cells inside the SRAM halos
and in the 2.5 um of free rows between the capture memories, where no
cluster fits, so 36 clusters were added and 59 cells stayed beyond the
reach:

.. code-block:: text

    spares: 123 clusters (87 on the grid, 11 grid points left out), 1599 cells, 59 cells beyond the reach, pitch 31.00 um, reach 15.50 um
    FAIL  count         1599 spare cells in 123 clusters, 2.07% of 77105 placed cells (1% to 2%)
    FAIL  reach         1 cells beyond 15.50 um (u_combiner_b._09253_ 15.53 um); farthest 15.53 um

Global routing ended with 8 edges over by 10 tracks, and setup at +16.7 ps.
The layout was not kept, since the spare check failed on the placed
database.

2. Grid on legal places (spare_grid)
====================================

The spare stage moved to after the first legalization of placement, where
the coverage is measured on legal places, and the grid was drawn at a
pitch of 30 um against a reach of 16 um, so that the grid alone covers 15 um
and leaves 1 um for the cells that the later legalization moves. Grid
points up to half a pitch outside the core are drawn in to its edge, and a
cluster that does not fit in one row stands stacked one cell to a row, as
between the capture memories. The layout was built by ``make spare-gds`` at
8 threads from the grade's netlist:

.. code-block:: text

    spares: 99 clusters (97 on the grid, 15 grid points left out), 1287 cells, 0 cells beyond the reach, pitch 30.00 um, reach 16.00 um
    placed: setup WNS 11.9 ps, TNS 0.0 ps, hold WNS 28.6 ps
    spreading round 1: 10 edges before, 268 cells padded, 8 edges after
    spreading round 2: 8 edges before, 267 cells padded, 6 edges after
    spreading round 3: 6 edges before, 142 cells padded, 6 edges after
    global route overflow: 6 gcell edges, 7 tracks

The six edges lie on the gcell column of the M5 strap pair at x 110.0 um
between y 57.6 and 63.8 um, among the nets of the APB registers and core
control, where release 2.0's lie. The spare check passed on the placed DEF
(1,287 spare cells, 1.67% of 76,859 placed cells, the farthest cell 15.17
um from a cluster). Detailed routing ended with 0 violations.

The tree of ``clk`` came out with 21.8 ps of skew against 11.0 ps in
release 2.0, and hold repair after the tree found 2,660 endpoints against
1,820. The final layout holds 4,923 hold buffers against 3,160, which
takes the placed cells from release 2.0's 82,934 to about 85,700 besides
the spares. The clusters take rows that the tree's buffers used in release
2.0, and the tree builder legalizes its buffers round them.

3. Table word fence
===================

Attempt G8 of release 2.0 (``runs/grade_via_gaps.rst``, section 4) held
the table word registers in a box of the channel at global placement. The
same setting on release 2.1 (trial folder, global routing only) gave 7
edges over by 7 tracks and +4.5 ps of setup at global routing, against 6
edges and +10.5 ps without it, so it was not taken.

4. First whole run (spare_grid)
===============================

``make spare-signoff SIGNOFF_FLAGS=--record`` on the layout of section 2
gave SIGNOFF FAIL on one item:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 481 s
            fail slew/func/SS: 1 pins over; worst rebuffer5192/Y 0.3428 ns (at most 0.32)
    SIGNOFF FAIL dpd_2_1 (not signed off): 30 passed; failed: electrical; not applicable: antenna, levels, record

``rebuffer5192`` is a ``BUFx3`` that leakage recovery had moved to RVT. It
drives bit 128 of the table write data to three SRAMs across the channel,
63 fF with the wire. The ECO stage repairs setup and hold but not slew, so
release 2.1 now runs the resizer's design repair at the start of the ECO
(``eco_repair_design`` in ``flow/settings_2_1.tcl``, off for the other
releases). It found the one violation and sized the buffer up.

Two project checks failed as well. The route check counted the 99 spare
flops, whose clock pins wait on their ties, as unclocked registers; it now
counts them apart, by name, ``dont_touch`` and tie, and the spare check
holds the ties. The equivalence of the final netlist was inconclusive,
since the check found no relation between the registers, because release
2.1 had taken the grade's netlist without its synthesis hints (excerpt in
``tools/logs/``). The stage now copies
them too, and the same final netlist then proved equivalent. The other
checks passed: the floorplan check (south region 64.0% after growth), the
spare check with the clusters as placed, scan shift through 32 chains, the
four-state check, and the Vt mix (SLVT 22.0%, RVT 58.8%).

5. Whole run spare_pass
=======================

The layout was rebuilt with both fixes (``make spare-gds`` at 8 threads,
from the floorplan on, since the settings file changed) and its views, the
layout picture and the whole sign-off run followed with ``make
spare-views-commit``, ``make spare-picture``, ``make spare-cluster-map`` and
``make spare-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` (64 minutes,
with a rebuild of release 1.0 whose scripts had changed; release 1.0 rebuilt
exactly). The ECO's design repair found the one slew violation and sized
the buffer up (excerpt in ``tools/logs/``). The sign-off run and the
project's checks ended as below:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 759 s
    PASS  ir           2 of 2 items passed, 1345 s
    PASS  clocks       16 of 16 items passed, 1420 s
    PASS  faults       6 of 6 items passed, 157 s
    SIGNOFF PASS dpd_2_1: 31 passed; not applicable: antenna, levels, record
    PASS  region_density         every region at most 65%, densest 64.0%
    FLOORPLAN CHECK PASS
    SPARE CHECK PASS
    PASS constraints_func             99 unclocked register/latch pins, 0 unread or bounded, 99 spare flops on their ties
    OPEN grt_overflow        6 gcell edges over the adjusted capacity by 7 tracks, listed in signoff/pending with 6
    SCAN PASS 32 chains, 10548 flops
    four-state check: pass
    PASS  SLVT 22.0% (at most 28%), RVT 58.8% (at least 35%)

The equivalence of the final netlist with the RTL passed (EQUIVALENT,
2,114 compare points, none one-sided). The reference holds 10,662
registers, as for release 2.0, and the netlist 10,699: release 2.0's 10,600
and the 99 spare flops, which reach no compare point. The power check read
the full-rate run (``workload_ns`` 80,943). The figures written to
``runs/signoff.csv`` equal those of the first whole run, since the resized
buffer moved none of them. The fault ``spare_cluster_removed`` took the
cluster nearest the middle of the die out of a copy of the final DEF, and the
spare check failed on it (``FAIL  place``), as it did by hand on a spare
output connected to a flop's clock (``FAIL  outputs``).

The clusters of the final layout are drawn below by ``make
spare-cluster-map``: clusters red, the edge of each reach orange, logic
cells grey, SRAMs blue and the keep-out magenta. No logic cell is drawn
yellow, which would mark one beyond the reach.

.. image:: images/spare_clusters.png
   :width: 420
   :alt: spare clusters of run spare_pass

The figures of release 2.0 and release 2.1 are compared below. Port skew is
given in the functional mode, whose bound is 33.9 ps, and in the shift mode.

=================================  ===================  ===================
Figure                             ``grade_west_wide``  ``spare_pass``
=================================  ===================  ===================
Spare cells (clusters)             none                 1,287 (99)
Global route overflow (edges)      8 (9 tracks)         6 (7 tracks)
Densest region after growth        south 62.3%          south 64.0%
Setup at SS, func (ps)             +7.5                 +6.8
Setup at SS, shift (ps)            +251.1               +239.1
Hold, worst corner (ps)            +13.3                +13.0
Port skew at SS, func and shift    11.1, 30.5           15.2, 31.3
Static drop, VDD and VSS (%)       1.88, 1.87           1.97, 1.95
SLVT and RVT after recovery (%)    18.6, 58.7           22.0, 58.8
Placed cells                       82,934               87,021
Hold buffers                       3,160                4,923
Power, full-rate at TT (mW)        121.7                122.3
Wire length (um)                   654,730              651,950
Cell and macro area (um2)          23,931               24,252
Scan chain lengths (flops)         244 to 341           244 to 341
Router and deck DRC                0, 0                 0, 0
=================================  ===================  ===================

The SLVT share rose by 3.4 points, since the extra hold buffers and the
tighter tree left recovery less slack to spend, and the static drop by
0.09 points, worst at a tree buffer near the keep-out; both stay inside
their bounds. The layout is kept as release 2.1. What was not run: a
metal-only change on the spares, which is the next job, and any check of
the spares beyond their structure and places (they are not simulated, since
they drive nothing).
