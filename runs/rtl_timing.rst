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
