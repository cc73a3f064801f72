.. ============================================================================
.. tap_count.rst : choice of the tap count from the first syntheses
.. ============================================================================

==================
Tap Count Decision
==================

1. Measurement
==============

The specification sets the tap count K after the first synthesis, so that the
placed standard-cell count (fill, tap and decap aside) comes nearest 84,000.
The full RTL was synthesized with ``make synth`` at K = 6, 5 and 3, each with
only ``NUM_TAPS`` changed, and laid out to routing at K = 6, 3 and 4. The
table below gives the units that change and the totals.

============================  ===========  ===========  ===========  ===========
Figure                        K = 6        K = 5        K = 4        K = 3
============================  ===========  ===========  ===========  ===========
``u_taps`` cells              22,502       19,693       16,387       12,111
Synthesized cells             78,791       76,426       73,264       66,299
Placed cells after routing    91,569       not run      84,534       78,844
============================  ===========  ===========  ===========  ===========

The IM3 generator (about 19,000 cells) and the two observation filters
(about 5,700 each) come out above their plan and do not change with K, while
one tap costs 2,400 to 3,500 synthesized cells. Routing adds 16% to 19% to the
synthesized count.

2. Decision
===========

A first estimate from the K = 6 and K = 5 syntheses alone (2,400 cells a tap)
chose K = 3. The K = 3 layout then placed 78,844 cells, 5,200 under the plan,
and showed that a tap costs more at small K. Between the measured points,
K = 4 is expected at about 71,000 synthesized and 84,000 placed cells, K = 5 at
about 89,000 placed. ``NUM_TAPS`` is therefore 4. The cases in
``tests/cases/`` were generated again for K = 4 and all ten testbench runs
pass. The K = 4 layout, routed afterwards, holds 84,534 placed standard cells,
0.6% over the plan.

3. Not checked
==============

The K = 5 layout was stopped after placement, and the K = 3 sign-off run was
stopped once the K = 3 placed count was known, so neither has sign-off figures.
