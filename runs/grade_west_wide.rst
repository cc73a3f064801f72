.. ============================================================================
.. grade_west_wide.rst : the grade with the west column 8.5 um wider
.. ============================================================================

=======================
Run grade_west_wide
=======================

1. Cause and change
===================

The released layout of run ``grade_pass`` held the capture region at 69.2%
placed density after growth, over the plan's 65%, with 15 gcell edges of
global-route overflow. Run ``grade_west`` (``runs/grade_west.rst``) showed
the cause: 616 hold buffers on the capture memories' write data and scan
inputs fill the capture region's 656 um2 of rows, and the west and capture
regions together held 64.9%. Its west column, 4 um wider, closed the
density but failed the static drop at 2.90%, because bank 0 then covered
the core strap pair at x 56.5 um and the rails of the strip between the
capture memories and bank 0 hung from one strap pair.

This run takes the west column 8.5 um wider in the plan's coordinates
(``plan_west_width`` 58.5, from 50), so that bank 0's column with its halo
starts east of that strap pair and both of its straps run the full height
of the strip. The east region gives the room. The three rounds of spreading
at overflowing gcell edges of ``grade_west`` are kept (``spread_rounds`` 3).
Both settings stand in ``flow/settings_1475.tcl`` with their reasons. The
RTL, constraints and every pin are unchanged, and the synthesized netlist is
that of ``grade_pass``.

The layout was built by ``make grade-gds`` at 8 threads in ``build/dpd_1475``
from the floorplan on (20 minutes). Its final DEF equals byte for byte that
of attempt Z (``runs/grade_west.rst``, section 6), built at 7 threads. The
views, the layout picture and the whole sign-off run followed with
``make grade-views-commit``, ``make grade-picture`` and ``make grade-signoff
SIGNOFF_FLAGS=--record`` (34 minutes).

2. Global routing
=================

The spreading rounds took the overflow from 16 edges to 12 (501 cells
padded), then to 8 (366 cells), and the third round (252 cells) left 8:

.. code-block:: text

    spreading round 1: 16 edges before, 501 cells padded, 12 edges after
    spreading round 2: 12 edges before, 366 cells padded, 8 edges after
    spreading round 3: 8 edges before, 252 cells padded, 8 edges after
    global route overflow: 8 gcell edges, 9 tracks

Seven of the edges lie on the gcell column of the M5 strap pair at x 110.0
um between y 56.4 and 65.0 um, and one on the pair at x 131.7 um at y 54.7
um. All are horizontal, over by one track (two at the lowest), among the
nets of the APB registers and core control, which lie between the read
bands of lags 2 and 1 (white in the picture below). Detailed routing and the
ECO ended with 0 violations. The overflow stays open under
``grade_grt_overflow``.

.. image:: images/congestion_grade_west_wide.png

3. Sign-off
===========

The whole sign-off run gave SIGNOFF PASS, and every project check of
``make grade-signoff`` passed, with the overflow open as listed:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 1146 s
    PASS  mutants      2 of 2 items passed, 1610 s
    PASS  faults       5 of 5 items passed, 72 s
    SIGNOFF PASS dpd_1475: 31 passed; not applicable: antenna, levels, record
    PASS  region_density         every region at most 65%, densest 62.3%
    FLOORPLAN CHECK PASS
    OPEN grt_overflow        8 gcell edges over the adjusted capacity by 9 tracks, listed in signoff/pending with 15
    SCAN PASS 32 chains, 10548 flops
    four-state check: pass
    PASS  SLVT 18.6% (at most 28%), RVT 58.7% (at least 35%)

The static drop is worst at the lag 0 bank 0 SRAM (1.88% on VDD, 1.87% on
VSS), where ``grade_pass`` had it too, and the strip beside bank 0 no longer
leads. The power check read the full-rate run: its item names
``test=fullrate,cases=cases`` and its ``workload_ns`` is 80,943 ns. The
figures written to ``runs/signoff.csv`` are those of this run. The region
densities on the final DEF were west 59.3%, capture 60.2%, channel 56.0%,
east 45.2% and south 62.3%.

The figures before and after are listed below. Port skew is the worst item
of either mode, which is the shift mode at SS in both runs; the functional
mode at SS, whose bound is 33.9 ps, read 20.8 ps in ``grade_pass`` and
11.1 ps here.

=================================  =================  =================
Figure                             ``grade_pass``     ``grade_west_wide``
=================================  =================  =================
Global route overflow (edges)      15                 8 (9 tracks)
Densest region after growth        capture 69.2%      south 62.3%
Setup at SS, func (ps)             +7.0               +7.5
Setup at SS, shift (ps)            +244.1             +251.1
Hold, worst corner (ps)            +12.8              +13.3
Port skew, either mode (ps)        23.3               30.5
Static drop, VDD (%)               1.88               1.88
SLVT and RVT after recovery (%)    23.4, 56.5         18.6, 58.7
Placed cells                       82,671             82,934
Power, full-rate at TT (mW)        122.0              121.7
Wire length (um)                   642,304            654,730
Scan chain lengths (flops)         238 to 339         244 to 341
Router and deck DRC                0, 0               0, 0
=================================  =================  =================

The layout is kept. It closes ``grade_region_density``, which leaves
``signoff/pending``, and the overflow stays an open flow item (Emory-DPD
Specification, section 15.4).
