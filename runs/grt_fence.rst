=========
GRT Fence
=========

The run ``grt_fence`` rebuilt the frozen K = 4 RTL from synthesis to GDS with
the placement fence and the route adjustments of the commit titled "Keep the
tap datapath west of bank 1 and derive the strap layers' route adjustment:
global route overflow 278 to 2 tracks", and judged it with
``signoff run signoff/dpd.toml -j 6 --record``. That run failed on port
skew, and the run ``grt_pass`` judged the layout rebuilt with the ECO's
clock buffer sizing by ``make signoff SIGNOFF_FLAGS=--record`` on the tree
of the commit titled "Add the congestion picture script and the pictures of
the global routes before and after the east fence". It ended SIGNOFF PASS,
and its figures went to ``runs/signoff.csv``. Section 5 gives both.

1. Cause
========

At the end of global routing the layout ``placed_bound`` had 202 gcell edges
over the adjusted capacity, short of 278 tracks in all, and the stage
routed on with ``-allow_congestion``. Most of the overflow sat in one place, the
bottom of the bank 1 column and the corner between it and the keep-out
(x 170 to 190 um, y 20 to 70 um). Of the 1,006 nets with a guide there, 888
reached ``u_taps`` cells, and 414 of them joined ``u_taps`` cells south of
the column to ``u_taps`` cells east of it.

Global placement had put 3,154 ``u_taps`` cells and 4,341 ``u_im3`` cells
(1,123 um2) into the east region, beside the output stage, because the east
region had room (47.7% against 57.8% in the tap channel). The tap reduction
therefore lay wrapped round the south end of bank 1. Its internal nets had
two ways east: over the SRAM on M6, the only east-west layer there, or
through the corner between the column and the keep-out, which is 1.7 um wide
and 2.0 um high once the halo is counted. The picture below shows the
east-west demand of that route by gcell, with the overflowing gcells in
white. It is drawn by ``scripts/congestion_map.py`` from the route guides.

.. image:: images/congestion_placed_bound.png
   :width: 600

The adjustment of 0.25 on every layer also took a quarter of M5 to M7 after
the global router had already taken out the tracks under the power straps,
which are 8.3% of M5, 13.0% of M6 and 5.6% of M7. On M6, the only layer over
the bank columns that runs east and west, global routing was left 56% of the
tracks, and is left 65% now.

2. Fix
======

Global placement now holds the east region to the units that the plan puts
there, the output stage and observation filter B, by a fence that is dropped
before repair, so that port buffers, repair and legalization move freely.
The tap and IM3 datapaths then stay west of the column, and what crosses it
is the carry-save result of the taps, the IM3 terms into the output stage,
the observation data into filter B and that filter's results.

The strap layers M5 to M7 now count the tracks that the straps take towards
the 25% left for detailed routing: a layer whose straps take g of its tracks
is cut by a further 1 - 0.75 / (1 - g), so that every layer leaves a quarter
of all its tracks free (M5 0.182, M6 0.138, M7 0.206). M2 to M4 keep 0.25,
because that share stands for the ways into the cells' pins and the SRAMs'
M4 pins. ``flow/adjustment.tcl`` measures g from the straps in the database
at each run.

``-allow_congestion`` stays, so that the stage ends with a figure: the grt
stage writes ``reports/5_3_grt_overflow.txt``, and the route check of CI
fails on overflow unless ``signoff/pending`` lists ``grt_overflow``. The
fault ``grt_overflow_added`` shows that check failing.

3. Attempts
===========

Each attempt was judged at global routing. The table gives placed setup at
SS on ideal clocks, setup at SS after the grt stage's repair and the
overflow at the end of global routing.

================================================  ==========  ==========  ================
Attempt                                           Placed      Routed      Overflow
                                                  WNS (ps)    WNS (ps)    (edges, tracks)
================================================  ==========  ==========  ================
``placed_bound``, before                          +12.4       +23.2       202, 278
Taps and IM3 fenced to channel and south          -12.8       not run     not run
East fenced to output stage and filter B          +18.8       +17.6       31, 31
East fence and derived adjustments (kept)         +18.8       +16.4       2, 2
Kept, with the adjustments set before placement   +18.0       +22.4       16, 17
Kept, with both observation filters east          +13.7       +24.4       151, 156
Kept, with bank 1 mirrored (MX)                   +18.0       +23.1       107, 125
Kept, with bank 0 one read-pin band lower         +16.1       +22.1       95, 104
Kept, with the APB registers fenced north         +19.6       +17.0       16, 16
Kept, with the M5 straps at 10.8 um               +13.9       +22.9       8, 8
================================================  ==========  ==========  ================

The fence round the taps and IM3 kept every other cell out of its boxes, so
the west and east regions filled to 73% and the placement estimate saw 18%
of the die over capacity. It was not carried further. Routability-driven
global placement and a global route without its early end gave the same
placement and the same two edges as the kept attempt.

The kept attempt leaves two edges over by one track each. One is in the tap
channel at (110.0, 82.7) um, in the band where the read buses of both lag 1
SRAMs enter the channel and beside the table staging register. The other is
on the pin edge of the lag 1 bank 1 SRAM at (147.6, 106.0) um, among its
write-data pins. Most of the remaining single-track edges of the other
attempts lie on gcell columns under the M5 strap pairs, whose via stacks to
every rail take M2 and M4 tracks, in the lower half of the channel. The
attempts aimed at the channel moved these edges about without removing them,
and the last four show how sensitive the count is there. The two edges stand
in ``signoff/pending`` under ``grt_overflow``. Both have free tracks, and
detailed routing ends with 0 violations.

.. image:: images/congestion_grt_fence.png
   :width: 600

4. Route Figures
================

The table below compares the two global routes by region, with the length
of route guides on M6 and the overflowing edges.

==========  ================  ================  ==============  ==============
Region      M6 um, before     M6 um, after      Edges, before   Edges, after
==========  ================  ================  ==============  ==============
west        14,108            16,173            0               0
capture     5,375             4,725             0               0
bank 0      10,601            10,653            2               0
channel     60,689            61,053            46              2
bank 1      24,696            12,143            100             0
east        15,552            9,968             17              0
south       22,213            24,535            49              0
==========  ================  ================  ==============  ==============

Total guide length fell from 848,239 to 821,913 um, and placed density is
27.7% in the east region against 60.0% in the tap channel and 61.2% in the
south region.

5. Whole Runs
=============

The run ``grt_fence`` ended SIGNOFF FAIL with 27 checks passed. Its
``clocks`` check failed on port skew at SS: ``u_combiner_b.input_valid``, the
band B valid register, was clocked 42.0 ps after the mean arrival of the
165 ``clk`` port registers, against 35.45 ps. One tree buffer of its branch,
a BUFx8, drove 62 fF at 113 ps of slew at SS, and five more were over
50 ps. The ECO now sizes each tree buffer over 50 ps at SS one step up
before its timing repair (six this time). Its ``faults`` check stopped on
``grt_overflow_added``, because the listed overflow printed the same FAIL
line on a clean copy. The route check now passes a listed overflow as open
up to the edges that the pending row gives, and fails beyond them.

The run ``grt_pass`` on the rebuilt layout ended SIGNOFF PASS, 30 checks
passed and 4 not applicable (frozen, antenna, levels and record, the last
because it wrote the record), with the ``die_area_um2`` goal at 37,761 um2
against at most 37,761 and the committed views equal to the rebuild. Its
main figures are below, as the report gives them.

================================  ====================================================================
Figure                            Value
================================  ====================================================================
Setup, func SS                    +9.8 ps, ``u_im3.g_term[1].other_i_r[2][6]`` to ``imaginary_low_r[18]``
Hold, func FF                     +13.5 ps, ``u_issue.pair_count[9]`` to ``u_obs_filter_a.count[10]`` (SI)
Setup, shift SS                   +239.5 ps
Port skew, clk, func SS           27.1 ps against 35.45 ps, 0 of 165 port registers over
Clock slew at TT                  31.7 ps against 60 ps
Static IR drop                    VDD 1.69%, VSS 1.69% against 2.5%
Power, workload at TT             117.6 mW
Router and sign-off DRC           0 violations, 258 deck rules run on 80 of 396 windows
LVS                               0 opens of 92,922 nets, 0 shorts
Placed cells                      83,186 (sign-off's count)
Wire length                       656,066 um, M6 102,543 um
================================  ====================================================================

Setup at SS fell from +20.0 ps in ``grt_fence`` to +9.8 ps, since the larger
tree buffers clock their branches earlier and leave the paths that end there
less time. The project's checks of ``make signoff`` passed on the same
layout: the floorplan check, the route check in both modes with
``grt_overflow`` open at its listed 2 edges, the equivalence of the final
netlist (proved), the scan shift through 32 chains, the four-state check and
the Vt mix (SLVT 14.6%, LVT 21.8%, RVT 63.6% of 83,186 cells). ``make
review-layout`` gives the least hold at an SRAM input as 24.5 ps and the
paths into the output stage at +23.1 ps.

6. What Failed or Was Not Run
=============================

The overflow is not zero, as section 3 says, and stands in
``signoff/pending``. The sign-off command's DRC ran the deck on 80 of the
396 windows, its default. Timing and power figures through the SRAMs rest
on their typical-only views and are estimates. The attempts of section 3
were judged at global routing only, and none of them was routed in detail.
