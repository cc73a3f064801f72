.. ============================================================================
.. grade_layout.rst : first layouts of the 1,475 MHz grade
.. ============================================================================

==================================================
Runs grade_first, grade_bands and grade_pass
==================================================

1. Cause
========

Release 2.0 is release 1.1 at 678 ps (Emory-DPD Specification, section 18).
These runs build the grade from release 1.1's RTL with the grade's
constraints and release 1.0's pins, find out whether any stage must be
rebalanced, and close the layout. Every run is at 8 threads unless the
table says otherwise, from the commit that adds it.

2. Synthesis and placement at 678 ps
====================================

Synthesis at 678 ps gives fewer cells than release 1.1's synthesis at
709 ps, as the table below shows by unit. Both come from the same script
with the same settings. Its own estimate of the layout missed 678 ps by
41 ps, on ``u_taps.delay_i[3][1]`` to ``u_taps.imaginary_low_r[3][27]``.

=====================  ============  ============  =============  =============
Unit                   1.1 cells     2.0 cells     1.1 um2        2.0 um2
=====================  ============  ============  =============  =============
``u_combiner_a``       7,413         6,999         1,008.2        976.1
``u_combiner_b``       7,461         6,938         1,014.9        973.8
``u_issue``            842           827           117.6          116.5
``u_composite``        712           729           101.4          104.3
``u_envelope``         2,153         2,091         270.1          263.3
``u_gain_tables``      2,033         2,037         293.2          291.8
``u_taps``             16,735        15,763        2,295.7        2,213.2
``u_im3``              20,207        18,720        2,616.2        2,492.2
``u_output``           812           677           112.8          100.2
``u_obs_filter_a``     6,025         5,644         836.9          805.8
``u_obs_filter_b``     6,029         5,709         840.4          808.3
``u_capture``          1,525         1,514         227.9          227.1
``u_regs``             1,743         1,723         254.7          248.9
``u_core_ctrl``        1,567         1,529         229.2          226.8
Resets and top level   57            69            5.9            6.4
Total                  75,314        70,969        10,225.0       9,854.7
=====================  ============  ============  =============  =============

Placed with scan flops, clock gates, OCV and uncertainty on ideal clocks,
the netlist meets setup at SS with +15.9 ps and a TNS of 0. The worst
endpoints of each group are listed below, as the placement's path report
gives them.

======================================================================  ==========
Path                                                                    Slack (ps)
======================================================================  ==========
``u_im3.coef_i[0][6]`` to ``g_term[0].coef_common_low_r[21]``           +15.9
``u_im3.g_term[1].other_i_r[2][9]`` to ``imaginary_high_r[26]``         +16.2
``u_taps.gain_negative_sum_r[2][2]`` to ``real_high_r[2][20]``          +16.8
``u_combiner_b.sample_sum_r[9]`` to ``common_high_r[15]``               +17.2
``u_taps.delay_q[1][10]`` to ``real_high_r[1][22]``                     +17.8
``u_obs_filter_a.weight_current_r[0][0]`` to ``output_sum_r``           +17.9
======================================================================  ==========

These are the stages that the plan named (the IM3 coefficient stage, the
IM3 products, the tap multiply and the rotators), and every one meets with
the same few picoseconds, so no stage stands out to be split. The bound for
freezing the grade's RTL is a placed miss of 5% of the period (-33.9 ps),
and the RTL was frozen as release 1.1's with no patch.

3. Layout grade_first
=====================

The first layout ran every stage with release 1.0's settings. The figures
below are the flow's own, at SS for setup and at FF for hold.

==============================================  ===========  ===========
Stage                                           Setup (ps)   Hold (ps)
==============================================  ===========  ===========
Clock tree, before repair                       -111.4       -75.8
Clock tree, after repair                        -1.0         +15.0
Global route, after repair                      +17.3        +15.0
Routed, extracted                               +17.3        +11.9
After leakage recovery                          +17.3        +11.9
Final, after the ECO repair                     +4.1         +13.5
==============================================  ===========  ===========

Detailed routing ended with 0 violations. Leakage recovery took SLVT from
38.2% to 19.6% and RVT from 39.7% to 59.7% of 83,688 cells, within the
specification's 28% and 35%. Timing and the Vt mix therefore close at
678 ps on release 1.1's RTL.

Global routing, however, ended with 91 gcell edges over the adjusted
capacity by 103 tracks, all in the tap channel, against 2 for release 1.0.
The channel held 66.9% placed density at the end of global routing (the
grade's floorplan check), over the plan's 65%. The layout held 9,381
buffers against 6,849 in release 1.0, and in the channel 3,222 hold buffers
against 1,725. Of the 3,272 hold chains, 2,146 end at scan inputs and 434 at
gain-table write-data pins, since the gain-table clocks arrived only 19 to
33 ps early at SS and -11 to 3 ps at FF after the two moves of the clock
stage (release 1.0: 19 to 54 and -5 to 31).

4. Attempts
===========

Each attempt below was judged at global routing on the same netlist. Setup
is at SS after the grt stage's repair, the buffers count every buffer then,
and the densities are those of the grade's floorplan check on the global
route's DEF, where it was run. Runs A to K were made in build folders of
their own with ``GRADE_BUILD`` and ``GRADE_SETTINGS``, at 6 or 7 threads.

=====  ===================================================  =========  ========  ============  ======================
Run    Settings over release 1.0's                          Setup      Buffers   Overflow      Densest regions
                                                            (ps)                 (edges)       after growth
=====  ===================================================  =========  ========  ============  ======================
first  none                                                 +17.3      9,381     91            channel 66.9%
A      delay cells for hold                                 +22.0      8,405     84            not run
B      A, a third SRAM clock move                           +7.0       8,092     65            channel 66.3%
C      B, moves that leave a pin later taken back           +15.1      7,444     94            channel 65.6%
D      B, channel 8 um wider                                -35.0      not run   67            not run
E      B, each SRAM clock on the nearest-to-target net      -94.3      not run   89            not run
F      A, channel 2 um wider                                +19.3      8,353     124           channel 63.9%, pass
G      C, M5 straps every 10.8 um                           +18.1      8,618     26            capture 66.7%
H      F, M5 straps every 10.8 um                           +15.8      7,874     93            not run
I      F, read bands at 45% (``grade_bands``)               +17.4      8,970     22            capture 79.7%
J      I, M5 straps every 10.8 um (``grade_bands_m5``)      +16.3      8,553     8             capture 73.9%
K      F, read bands at 52%                                 +0.8       10,516    27            not run
L      J, read bands at 52%                                 +17.0      8,393     35            not run
M      J, read bands for lags 0 and 1 (``grade_pass``)      +8.3       7,892     15            capture 69.0%
=====  ===================================================  =========  ========  ============  ======================

The delay cells cut the hold chains, and the settings keep them. The SRAM
clock moves gave no steady gain: a third move left one gain table later
than two had, the guard against that left another 13 ps late, and choosing
each SRAM's net by its arrival (E) loaded the upper nets of the tree and
made every gain table late. Neither is kept. Widening the channel by 8 um
(D) cost 50 ps at the grt stage, and by 2 um (F) brought the channel under
65% but not the overflow.

The overflow maps show the cause. The overflowing edges lie in horizontal
bands across the channel at the height of each lag's read-data pins, which
the SRAM view puts in the lowest 12.3 um of the macro, so that the 256-bit
read buses of both banks of a lag enter the channel at the same height.
Within those bands they lie on the gcell columns of the M5 strap pairs,
whose via stacks to every rail take M2 and M4 tracks. Holding the channel to
45% density over a 14 um band at the foot of each lag's SRAMs during global
placement (I) took the overflow to 22 edges with setup unchanged. M5 straps
at twice the pitch removed edges in some layouts and not in others (G, H),
and with the bands (J) left 8 edges. The whole sign-off run of I, below,
found the static drop at 2.52%, and a run of the sign-off command's power
and drop checks on J found 1.97%, so the wider strap pitch costs no drop
that the limit sees, and is kept.

The bands move cells out of the channel into the west, south and capture
regions. With the east region fenced to the output stage and filter B at
30%, the other four regions hold 10,900 um2 of cells in 17,300 um2 of rows,
63% on average, so the channel cannot be kept well under 65%, as the bands
need, without another region passing it. Lag 2's band held 2 of the first
layout's 91 edges and pushed cells into the capture and south regions, so
the kept layout (M) has bands for lags 0 and 1 only. It leaves the capture
region at 69.0% and every other region at most 64.5%.

5. Run grade_bands
==================

The whole sign-off run of layout I, with ``--record``, ended SIGNOFF FAIL
with 28 checks passed. Its failures were these::

    fail port_skew/func/SS/clk: 0.042016 ns (at most 0.0339), u_obs_filter_a.input_valid$_SDFF_PP0_/CLK at 0.3432, mean 0.3012; 1 of 165 port registers over
    fail drop/VDD: 2.5219 % (at most 2.5), 17.7 mV at clkbuf_leaf_10_clk (48.276, 53.19)
    error grade_overflow_added: the command fails without the fault

The late port register hung below a BUFx12 tree buffer that drove 97 fF at
122 ps of slew, which the ECO's one step up had left there. The ECO now sizes such buffers again, up to three
rounds (``clock_up_rounds``). The worst drop lay at that leaf, in the
capture region at 79.7% density, and fell with the region's density and the
band of lag 2 (section 4). The fault ``grade_overflow_added`` needs the
global route's overflow listed, which ``signoff/pending`` now does under
``grade_grt_overflow``. Setup, hold, electrical rules, ``[frozen]``,
equivalence, LVS, DRC, gate-level runs, coverage and mutants passed. The
record it wrote was not kept.

6. Run grade_pass
=================

The kept layout (M) was rebuilt in ``build/dpd_1475`` at 8 threads with the
committed settings, and gave the figures of trial M to the last digit.
Recovery took SLVT from 35.8% to 23.3% and RVT from 39.5% to 56.5%, fewer
cells than in ``grade_first`` keeping the 15 ps guard, and the ECO sized 16
tree buffers. The whole sign-off run with ``--record`` on that layout, made on the
tree of the commit titled "tools: the steps of the grade, the routed checks
that CI reaches, and the tools behind them", ended as below, with every check passed and its figures written to
``runs/signoff.csv``. An earlier whole run of the same layout failed only
the faults check, whose overflow fault wrote fewer edges than the pending
row allows and whose moved pin the floorplan check's pending key hid; both
were mended (the commit titled "Floorplan check: a failing rule is open
only under its own key ...").

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk: 0.020849 ns (at most 0.0339), 0 of 165 port registers over
    PASS  ir           2 of 2 items passed
          drop/VDD: 1.8757 % (at most 2.5), 13.1 mV at clkbuf_leaf_111_clk (62.586, 26.73)
    PASS  power        4 of 4 items passed
          total: 122 mW on the run test=fullrate,cases=cases, mode func, corner TT
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS dpd_1475: 31 passed; not applicable: antenna, levels, record

The power check's workload is the full-rate run: its ``workload_ns`` is
80,943 ns, the length of the ``fullrate`` run at 0.678 ns, and its item
names ``test=fullrate,cases=cases``. The figures before and after the
grade's fixes are listed below.

=================================  =================  =================  =================
Figure                             ``grade_first``    ``grade_bands``    ``grade_pass``
=================================  =================  =================  =================
Setup at SS, func (ps)             +4.1 (flow)        +5.8               +7.0
Hold at FF (ps)                    +13.5 (flow)       +13.3              +12.8
Port skew (ps, at most 33.9)       not run            42.0               23.3
Static drop, VDD (%)               not run            2.52               1.88
Global route overflow (edges)      91                 22                 15
Densest region after growth        channel 66.9%      capture 79.7%      capture 69.2%
SLVT and RVT after recovery (%)    19.6, 59.7         16.9, 61.2         23.3, 56.5
Placed cells                       83,751             84,561             82,671
=================================  =================  =================  =================

The project's checks of ``make grade-signoff`` on the same layout passed:
``grade/pins.def`` equals the pins of release 1.0's rebuilt final DEF, the
floorplan check passes with the capture region open, the route check of
both modes passes with the overflow open, the equivalence check proves the
final netlist equal to the RTL, the scan shift passes through all 32 chains
(10,548 flops), the four-state check passes, and the Vt mix check passes
(SLVT 23.4%, RVT 56.5% by the final DEF, which counts the ECO's cells).
Every SRAM input keeps at least 27.4 ps of hold at FF.

.. image:: images/congestion_grade_pass.png

The picture is drawn by ``scripts/congestion_map.py`` from the global route
of ``grade_pass``, in the colours of ``runs/grt_fence.rst``. The 15 edges
lie on three M5 strap columns between the read bands of lags 2 and 1,
beside the APB registers and the core control, and on the write-data pin
edge of the lag 1 bank 1 SRAM.

7. Release 1.0, bench and CI
============================

Release 1.0's final DEF and netlist, rebuilt twice with every flow change of
these runs, equal the release run's (``make release-1.0-check``). Its
sign-off faults pass (6 of 6), and its route and floorplan checks on the
rebuilt final database pass as before. By the grade's floorplan check,
release 1.0's final DEF holds the capture region at 70.0% after growth
(west 63.1%, channel 63.8%, south 63.8%), so the grade's 69.2% there is no
more than the signed-off release has.

The grade's bench, release 1.1's, passes all twelve runs on the grade's
sources at 0.678 ns and at 0.709 ns in Verilator (``make -C
build/dpd_1475/src/tb PERIOD=...``).

``.ci/run`` on a clean clone of the commit titled "Document release 2.0:
..." passed in 1,093 s (18 minutes) at 8 threads with an empty HOME, and on
one of the commit titled "make: one recipe makes the patched copies of
releases 1.1 and 2.0, ..." in 998 s (17 minutes). Both
layouts reached detailed routing with every check passing or listed, the
routed netlists of both were proved equal to their RTL, and the grade's
placed DEF in the clone equalled the one of ``grade_pass``, from the same
synthesized netlist. The commits after it change only records and
documents.

8. Not run
==========

No release run of a clean clone was made for release 2.0 in these runs
(it was made later, ``runs/release_2_0.rst``), and ``make signoff`` was not
run end to end: its parts for the grade were run one by
one on the layout of ``grade_pass``, and those of releases 1.0 and 1.1 were
not repeated beyond the checks above, since their RTL, constraints and
layouts did not change. The overflow and the capture region's density stay
open (``signoff/pending``).
