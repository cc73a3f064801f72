.. ============================================================================
.. rtl_timing.rst : long paths fixed in the RTL before layout
.. ============================================================================

=======================
Long Paths in the RTL
=======================

1. Tap reduction
================

The first trial synthesis at SS (LVT, 709 ps, 21 ps uncertainty, 5% late
derate) reduced every tap product and both IM3 terms in one stage of seven
carry-save counter levels, about 80 ps a level, and that stage was the worst
path of the trial synthesis, against about 550 ps of logic budget. The reduction was split
into five levels in R8 and four in R9, with the carry-propagate add in R10,
which kept the composite-to-DAC latency at 12 cycles. Synthesis then met
709 ps, and runs aimed at 650 ps and 600 ps stopped near 688 ps, so about
20 ps of margin remains by the synthesis estimate.

2. Placed timing
================

After placement and repair on ideal clocks, setup at SS still misses by
78.7 ps (TNS -34.3 ns) at K = 6. The worst paths are in the combiners'
rotators (``u_combiner_a`` partial products), then the envelope square and
the IM3 coefficient stage, each a multiplier and a carry-propagate adder in
one stage. After the clock tree, repair and routing of the same netlist,
every register path meets at SS by 27 ps in the sign-off run
``signoff_first``. The placed figure stays listed as ``place_slack`` in
``signoff/pending`` until those stages are split or moved to carry-save form.

The figures before and after the split are below.

=====================================  =============  ============
Figure                                 Before         After
=====================================  =============  ============
Worst stage of the trial synthesis     tap reduction  rotator
Placed setup WNS at SS, ideal clocks   not run        -78.7 ps
Routed register paths at SS            not run        +27 ps
=====================================  =============  ============

3. Carry-save products at K = 4
===============================

At K = 4 the worst placed path ran through the tap reduction
(``u_taps.common_high_r[2][19]`` to ``u_taps.partial_r[1][28]``,
-103.0 ps), four FAx1 levels of about 100 ps each in one stage. Eight RTL
trials followed, all kept bit-exact to the model and at the latency of 12
cycles, and none reached the 35 ps bound. They were run in a build folder
of their own, and none of the RTL was kept.

=====  ==========================================================  ===========  ===================
Trial  Change                                                      Synth cells  Placed WNS (ps)
=====  ==========================================================  ===========  ===================
base   none                                                        73,264       -103.0
1      FAx1 and HAxp5 barred from synthesis                        83,740       -51.4
2      tap reduction cut to three levels, rotator add split        69,995       -56.8
3      every product left as carry-save words                      71,649       -350.6
4      operands encoded a stage early, carry-save rounding         74,501       -62.7
5      product pairs kept, S9 to S12 rebalanced                    75,712       -65.3
6      trial 5 without early encoding                              73,490       -137.9
7      trial 5 with the constant words of each pair joined         72,072       -93.3
8      trial 7 with the tap and combiner trees merged per part     75,471       -44.7
=====  ==========================================================  ===========  ===================

The best trial, 8, moved the worst placed path to -44.7 ps but added 2,458
registers (+23%) and would have placed about 90,000 cells, against the
specification's 84,000. In every trial the figure moved by 30 to 40 ps
between runs with unrelated edits, and much of the placed miss came from
legalization: cells that global placement left over the bank 1 column were
pushed up to 38 um aside after repair (-48.9 ps at the end of repair became
-103.0 ps after legalization). A trial with hard blockages over the macros
and their halos gave -145.2 ps on the same netlist, so it was not kept.

The RTL was frozen at K = 4 as it stood, because the routed layout meets
setup at SS with the flow's repair margin of 15 ps (``runs/layout_closure.rst``).
The placed bound stayed open as ``place_slack`` with its figure, after these
attempts: the stage split of section 1, the carry-save trials above, and the
blockage trial.

4. Legalization Ahead of Repair
===============================

The placed miss came from the order of the placement steps, not from the
RTL. Setup repair ran on global places and ended at +13.7 ps, and the
legalization after it moved cells up to 19.1 um, which took the worst path
to -209.3 ps (``u_taps.common_high_r[1][22]`` to ``partial_r[0][32]``, 360 ps
of wire delay over 71 um). With the cells made legal before repair, the
frozen RTL places at +12.4 ps with no failing endpoint, and the 5% bound is
met with no change to the RTL. The run is recorded in
``runs/placed_bound.rst``.

These trials also showed that the testbench misses a rounding-tie error in
the observation filters: an inverted tie condition passed all ten runs. The
trials were checked against the committed units in lockstep instead, over
one to three million cycles each. The gap is listed in ``tb/README.rst``.
