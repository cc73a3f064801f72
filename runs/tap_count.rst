.. ============================================================================
.. tap_count.rst : choice of the tap count from the first syntheses
.. ============================================================================

==================
Tap Count Decision
==================

1. Measurement
==============

The specification sets the tap count K after the first synthesis, so that the
placed standard-cell count comes nearest 84,000. The full RTL was synthesized
with ``make synth`` at K = 6 and, in a scratch copy with only ``NUM_TAPS``
changed, at K = 5. The table below gives the units that change and the totals.

============================  ===========  ===========
Figure                        K = 6        K = 5
============================  ===========  ===========
``u_taps`` cells              22,502       19,693
``u_gain_tables`` cells       3,134        2,341
``u_im3`` cells               18,743       19,315
Synthesized cells             78,791       76,426
Placed cells after routing    91,569       not run
============================  ===========  ===========

One tap costs about 2,400 synthesized cells, not the plan's 3,300 (three real
multipliers and their share of the reduction), while the IM3 generator and
the two observation filters come out above their plan. The run
``signoff_first`` placed 91,569 standard cells at K = 6, 1.162 times the
synthesized count.

2. Decision
===========

With that ratio, the expected placed counts are about 88,800 at K = 5, 86,100
at K = 4, 83,300 at K = 3 and 80,600 at K = 2. K = 3 comes nearest 84,000, so
``NUM_TAPS`` is 3. The cases in ``tests/cases/`` were generated again for
K = 3 and all ten testbench runs pass. The placed figure at K = 3 is not yet
measured; the next layout run gives it.

3. Not checked
==============

The K = 5 layout was stopped after placement, which missed setup by 179 ps
before the clock tree against 79 ps at K = 6. Synthesis alone moves that
figure by that much between runs, so it was not taken as an effect of K.
