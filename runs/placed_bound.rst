============
Placed Bound
============

The run ``placed_bound`` rebuilt the frozen K = 4 RTL from synthesis to GDS
with the placement order and the leakage recovery of the commit titled
"Legalize before setup repair at placement, and try refused swaps no more",
and judged it with ``signoff run signoff/dpd.toml -j 6 --record``. It ended
SIGNOFF PASS (29 checks passed, 5 not applicable), and its figures went to
``runs/signoff.csv``.

1. Cause
========

Placement ran timing-driven global placement, then ``repair_design`` and
``repair_timing -setup`` on the global places, then one legalization. Setup
repair ended at +13.7 ps, and the legalization after it moved cells by up to
19.1 um, which left placed setup at SS on ideal clocks at -209.3 ps (TNS
-0.90 ns, 9 endpoints). The placer's failing-path report of that placement
(its excerpt is kept with the tool files, in ``tools/logs/``) splits the
worst path, which starts at ``u_taps.partial_r[0][32]``, into 276.0 ps of
logic, 113.1 ps of buffers and 359.5 ps of wire, against 23.5 ps for the
best wire between the same pins. Its ends are 70.7 um apart and joined by
168.2 um of wire.

The path runs through four FAx1
levels of the tap reduction, whose cells global placement had left over the
bank 1 column, and the legalization pushed them apart to both sides of it.
This is the "-48.9 ps at the end of repair, -103.0 ps after legalization"
of ``runs/rtl_timing.rst``, section 3, seen again at a larger scale in the
later flow. No RTL trial could remove it, since the time was lost after
repair.

2. Fix
======

The cells are now made legal before setup repair, and again after it, so
that repair times the places that the cells keep. Three orders were run from
the same power-grid database at 8 threads, and the table below gives their
placed figures at SS on ideal clocks.

==============================================================  ============  ============  ============
Order after global placement                                    Setup WNS     Setup TNS     Largest move
                                                                (ps)          (ns)          after repair
==============================================================  ============  ============  ============
repair, legalize (before)                                       -209.3        -0.90         19.1 um
repair, legalize, ``improve_placement -effort 2``               -116.9        -1.12         19.1 um
legalize, repair, legalize (kept)                               +12.4         0.00          0.0 um
legalize, repair, legalize, ``improve_placement -effort 2``     +14.4         0.00          0.0 um
==============================================================  ============  ============  ============

The kept order needs no other change. The annealing pass gained 2 ps more
and was left out. The standard-cell area went from 23,539 to 23,525 um2, and
the congestion estimate after placement from 224 to 207 gcell edges over the
adjusted capacity (267 to 243 tracks). Hold after placement is 28.6 ps. The
5% bound of 35 ps is met with 47 ps to spare, and ``place_slack`` left
``signoff/pending``.

3. Leakage Recovery
===================

``flow/recover.tcl`` had tried each cell that broke the 15 ps guard again
alone, and each such try times the design once. On this layout that took
31 minutes of the 33 that the flow took from synthesis. The cells are now
refused at once, and a second pass takes the cells that left SLVT on to
RVT. Both versions ran on the same routed database, as the table below
shows. The figures are those of the stage's summary, at TT for leakage.

===============================  =================  =================  =================
Figure                           Routed             One by one         Refused at once
===============================  =================  =================  =================
Setup WNS at SS (ps)             16.1               16.1               16.1
Hold WNS at FF (ps)              13.7               13.7               13.7
Leakage, std cells (mW)          0.198              0.097              0.120
Leakage, with SRAMs (mW)         1.487              1.386              1.409
SLVT cells                       22,709 (26.6%)     8,542 (10.0%)      12,678 (14.8%)
RVT cells                        37,582 (44.0%)     53,483 (62.6%)     55,183 (64.6%)
Stage time at 8 threads          none               31 min             5.4 min
===============================  =================  =================  =================

The total leakage rises by 1.6% and the Vt mix stays well inside the
specification's SLVT cap of 28% and RVT floor of 35%. The whole flow from
synthesis to the final database now takes about 9 minutes at 8 threads.

4. Sign-off Figures
===================

The ECO added 48 cells and resized 13, with 0 router violations. The main
figures of the whole run are below, as the report gives them.

================================  ====================================================================
Figure                            Value
================================  ====================================================================
Setup, func SS                    +17.8 ps, ``u_combiner_b.imaginary_high_r[7]`` to ``imaginary_product_r[33]``
Hold, func FF                     +14.1 ps, ``u_obs_filter_a.sample_sum_r[9]`` to ``sample_q_rr[14]`` (SI)
Setup, shift SS                   +187.4 ps
Port skew, clk, func SS           24.6 ps against 35.45 ps, 0 of 165 port registers over
Clock slew at TT                  29.3 ps against 60 ps
Static IR drop                    VDD 1.69%, VSS 1.66% against 2.5%
Power, workload at TT             117.7 mW
Router and sign-off DRC           0 violations, 258 deck rules run
LVS                               0 opens of 95,130 nets, 0 shorts
Placed cells                      85,423 after routing
================================  ====================================================================

The project's checks on the same layout passed: placed slack +12.4 ps, the
floorplan check on the placed and the final DEF, the route check in both
modes (func SS setup +16.1 ps by the router's extraction), equivalence of the
final netlist (proved), the four-state check and the scan shift through 32
chains. ``make review-layout`` gives the least hold at an SRAM input as
22.3 ps and the paths into the output stage at +18.0 ps. Global routing
over bank 1 carries 24,696 um of M6 with 100 tracks over the adjusted
capacity, and the channel 46. ``make vt-mix`` gives SLVT 14.8%, LVT 20.5%
and RVT 64.7% of 85,423 cells.

5. What Was Not Run
===================

The sign-off command's DRC deck ran on 80 of the die's 396 windows, as it
does by default, and the timing paths into the SRAMs are estimates from
their typical-only views. The testbench files were being extended in the
working tree while this run went on, and its bench, coverage and mutants
checks passed on eleven runs. The lock, design, bench (16 items), coverage
and mutants checks then passed again on the tree of the commit titled "Add
the tx_ties run: rounding ties at every transmit rounding point", which
holds all twelve runs. The layout of that tree is the same, since synthesis
gives the same netlist. The faults check with the views fault
``view_pin_dropped`` passed in a run of its own (3 of 3 items).

6. Whole Run on the Landed Tree
===============================

The whole run ``placed_pass`` (``make signoff``, which builds the views and
then runs ``signoff run signoff/dpd.toml -j 6`` and the project's checks)
judged the tree of the commit titled "Give the measured CI time, 15 minutes
on a clean clone, and the recovery's two steps in the specification", with
all twelve testbench runs and the views fault. The layout was the same as
above, and the record check compared its figures with ``runs/signoff.csv``.
The project's checks that the target runs after it passed too.

::

    PASS  bench        16 of 16 items passed, 321 s
    PASS  mutants      2 of 2 items passed, 1399 s
    PASS  faults       3 of 3 items passed, 62 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
