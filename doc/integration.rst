===========================
Emory-DPD Integration Notes
===========================

1 Block
=======

Emory-DPD is the predistortion actuator of one transmit chain, and the
transceiver holds four of them, one for each chain. Each is the hardened
level ``dpd`` on ASAP7, with about 85,000 placed cells and 10 SRAMs. The
ports, registers and their timing are specified in the Emory-DPD Interface,
and the design in the Emory-DPD Specification. The outline was fixed at RTL
freeze and is given below in the block's own frame, with the origin at the
lower left corner of the die and x to the east.

=======================  ============================================================
Item                     Value (um)
=======================  ============================================================
Die                      212.868 x 177.390, from (0, 0) to (212.868, 177.390)
Core                     208.548 x 173.070, from (2.160, 2.160) to (210.708, 175.230)
Keep-out                 (182.868, 0) to (212.868, 30.000)
Placement grid           site 0.054 x 0.270, rows from (2.160, 2.160)
=======================  ============================================================

The block may be placed in any of the eight orientations, as long as its M9
supply pins then meet the chip's grid as section 4 describes.

2 Pins
======

The block has 284 signal pins on its edges and two supply pins. The signal
pins of each edge are on one layer, as listed below. Section 13.4 of the
Emory-DPD Specification gives the interfaces on each edge.

=====  =====  =====  =====================================================================
Edge   Pins   Layer  Interfaces
=====  =====  =====  =====================================================================
West   66     M4     band A and band B inputs
East   33     M4     DAC output, above the keep-out
South  33     M5     observation input, west of the keep-out
North  152    M5     APB, clocks, resets and test ports
=====  =====  =====  =====================================================================

3 Layers and Keep-out
=====================

Signals of the block use M2 to M7, and M8 and M9 carry its power mesh. The
abstract (``views/dpd.lef``) blocks every layer from M1 to M9 over the whole
outline except the keep-out, so no chip signal crosses the block.

The keep-out of 30 x 30 um at the southeast corner is left for the DAC
sampling-clock PLL. It holds no cells, rows, straps, pins or wires on any
layer, and the abstract has no obstruction over it. The DAC pins lie on the
east edge above it and the observation pins on the south edge west of it, so
the chip routes the DAC bus and the observation input around the PLL.

4 Power
=======

The block's supply pins are its M9 straps, which run north and south over
the core. Each strap is 1.6 um wide, and each rail has one strap every
21.6 um. The chip's grid feeds the block where its own straps or bumps
contact these, and must contact every strap of both rails.

======  ======  ============================  ======================================
Rail    Straps  x of the west edges (um)      y (um)
======  ======  ============================  ======================================
VSS     10      5.36 + 21.6 k, k = 0 to 9     2.151 to 175.239; the last from 31.000
VDD     10      8.56 + 21.6 k, k = 0 to 9     2.151 to 175.239; the last two from
                                              30.160 and 31.000
======  ======  ============================  ======================================

The straps that cross the keep-out's columns stop above it. Below the M9
straps the block has its own mesh on M8, sparse M7 straps, M5 and M6 straps
with a macro grid on M5 over each SRAM, and M1 and M2 followpins.

The static drop inside the block, from its M9 pins to the cells, is held to
2.5% on each rail at the workload's power, with 6 mW added for each gain
table and 2 mW for each capture memory (44 mW for the ten SRAMs), because
the SRAM views carry no power data. The sign-off command feeds every M9 strap
over its whole length, so the chip's grid above the pins needs its own share
of the chip's drop budget, since the drops of the two levels add. Section 9
gives the measured figures.

5 Clocks and Resets to Provide
==============================

The chip must provide the clocks and resets listed below.

=============  ====================================================================
Port           Requirement
=============  ====================================================================
``clk``        709 ps (1.41 GHz), the core clock, timed at SS, 0.63 V, 100 C
``pclk``       10 ns (100 MHz), the APB clock, asynchronous to ``clk``
``rst_n``      core reset, active low, asynchronous, at least 40 ns low
``presetn``    APB reset, active low, asynchronous, at least 40 ns low
``scan_en``    0 in function, 1 in scan shift
``test_mode``  0 in function, 1 in scan shift
=============  ====================================================================

Both clocks are used as they enter, with no divider inside the block, and
both must run while either reset is low, because the resets are
synchronized and act as synchronous resets. Outside reset either clock may
stop. An access to an APB-domain register then needs only ``pclk``, a core
access waits until both clocks run, and ``irq`` follows the core event
levels only while ``pclk`` runs. The 40 ns of each reset are 4
``pclk`` cycles and 57 ``clk`` cycles, as the Emory-DPD Interface, section
6.5, derives.

At power-up both resets are held low for at least 40 ns with both clocks
running. They may be released in either order, and either may later be
asserted alone, with the outcomes given in the Emory-DPD Interface,
section 6. An APB access may start in the first ``pclk`` cycle after
``presetn`` rises. It is held with ``pready`` low until the APB domain
leaves reset. An access to a core resource (0x100 and above) in the first
four ``pclk`` cycles after ``rst_n`` rises can end with ``pslverr``, so
software waits four ``pclk`` cycles or repeats the access. The start-up
sequence is then as follows.

#. Write the tables of bank 1 through the shadow bank, apply with the swap
   bit set, write the tables of bank 0, and apply with the swap bit set
   again.
#. Write the staged configuration and apply it.
#. Start band and observation traffic.

A core reset alone keeps the SRAM contents and the staged configuration but
returns the live configuration to its reset values, so the configuration
must be applied again before traffic.

6 Port Timing Budgets
=====================

Each interface has its own edge of the block and its own budget, as listed
below. Delays count from the mean clock arrival at the block's port
registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF. Minimum delays are 0, so the chip must hold each input until
the clock edge as seen at the port registers.

=========================================================  =====  ==========================  ===========================
Ports                                                      Clock  Budget outside the block    Edge
=========================================================  =====  ==========================  ===========================
``band_a_*``, ``band_b_*``                                 clk    input delay 284 ps (40%)    west
``dac_data``, ``dac_valid``                                clk    output delay 320 ps (45%)   east, above the keep-out
``obs_data``, ``obs_valid``                                clk    input delay 355 ps (50%)    south, west of the keep-out
``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``   pclk   input delay 4 ns            north
``prdata``, ``pready``, ``pslverr``, ``irq``               pclk   output delay 4 ns           north
``scan_in``, ``scan_en``, ``test_mode``                           50% of the mode's period    north
``scan_out``                                                      50% of the mode's period    north
``clk``, ``pclk``, ``rst_n``, ``presetn``                         clocks and resets           north
=========================================================  =====  ==========================  ===========================

The delivered SDC of each mode gives every budget as a number, with
``set_input_delay`` and ``set_output_delay`` against the clock pin of one of
the block's port registers (``-reference_pin``), so that the delay counts
from the clock as it arrives inside the block. It serves flat timing of the
chip with the block's netlist and SPEF, and needs no helper script. The
clock period, an uncertainty of 21 ps for setup and 8 ps for hold, the
driving cell and the load stand in the same file. The DAC outputs and
``irq`` come straight from registers.

7 Scan
======

The block has full scan with 32 chains. Chains 0 to 29 hold the flops of
``clk`` and chains 30 and 31 those of ``pclk``, and no chain mixes the
domains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and its flops
are ``SDFHx1`` and ``SDFHx2`` cells, whose only output is inverted. Each
chain's clock, length, head and tail are in
``build/dpd/reports/5_1_scan_chains.txt`` after ``make scan``, and ``make
scan-shift`` prints whether each chain passes its data true or inverted.

In shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns,
each chain on its own clock. The scan ports are timed at half the period of
their chain's clock, so the chip's tester path has the other half. In
function both are 0. Every clock gate passes the clock while
``scan_en | test_mode`` is 1, so every gated register shifts. ``make
scan-shift`` shifts a pattern through every chain of the final netlist.

8 Hand-off Views
================

The views below are delivered for integration. ``make views`` writes them
from the final database into ``build/dpd/views/`` and checks them against
the final DEF (``scripts/check_views.py``): the outline, every port and the
open keep-out of the abstract, every signal port and the timing arcs of each
Liberty model, both clocks in each SDC, and the headers of the other files.
The text views are also committed in ``views/``, each with a first line
saying that ``make views`` generated it, and every whole sign-off run proves
them equal to a rebuild (its ``rebuilt`` check). The GDS, netlist and SPEF
are built by make only.

======================================  ==============  =================================================================
View                                    Where           Contents and use
======================================  ==============  =================================================================
``dpd.lef``                             ``views/``      abstract for the chip's floorplan and routing: CLASS BLOCK,
                                                        286 pins, every layer blocked but the keep-out
``dpd_ss.lib``                          ``views/``      timing model for the chip's setup at SS, 0.63 V, 100 C
``dpd_tt.lib``                          ``views/``      timing model at TT, 0.70 V, 25 C
``dpd_ff.lib``                          ``views/``      timing model for the chip's hold at FF, 0.77 V, 0 C
``dpd_func.sdc``, ``dpd_shift.sdc``     ``views/``      constraints of each mode with the port budgets as numbers
``dpd_vt_mix.txt``                      ``views/``      threshold mix, leakage and slack before and after recovery
``dpd.gds``                             build only      merged GDS with the cell layouts, SRAMs as their LEF abstracts
``dpd.v``                               build only      final netlist with scan, taps and fill, for flat timing
``dpd.spef``                            build only      extraction of the final database, for flat timing
======================================  ==============  =================================================================

Each Liberty model is written in a session that loads only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output delays. Each uses the same RC, the kit's one set of
extraction rules, for the block's wires, and the models come from the func
constraints without ``set_driving_cell``, which the model would otherwise
count into every arc from the clock port.

9 Measured Figures
==================

9.1 Sign-off
------------

The whole sign-off run ``grt_pass`` gives the figures below for the block
as delivered, and the release run (``runs/release_1_0.rst``) compared its
own with them. Slacks are the worst over every path, port paths included.

=================================  =====================================
Figure                             Value
=================================  =====================================
Setup slack, func, SS              +9.8 ps
Setup slack, func, TT and FF       +118.3 ps and +173.1 ps
Setup slack, shift, SS             +239.5 ps
Hold slack, SS, TT and FF          +34.9 ps, +22.0 ps and +13.5 ps
Port skew of ``clk``, SS           27.1 ps (at most 35.45 ps)
Clock slew at the pins, TT         31.7 ps (at most 60 ps)
Power, workload at TT              117.6 mW, of it 83.5 mW in the SRAMs
Leakage at TT                      1.45 mW
Static IR drop, VDD and VSS        1.69% and 1.69% (at most 2.5%)
Placed cells                       83,186, with 10 SRAMs
Threshold mix                      SLVT 14.6%, LVT 21.8%, RVT 63.6%
=================================  =====================================

The SRAM power is the figure that section 4 adds for each macro, with what
their views give, so the power and the drop are estimates.

Release 1.0 is signed off by the rule of the Emory-DPD Specification,
section 15.4, with the whole run ``grt_pass`` and the release run
``release_1_0``. Its global route ends with 2 gcell edges over the adjusted
capacity, an open flow item in ``signoff/pending`` (``grt_overflow``) that
detailed routing clears with 0 violations. It changes no view that the chip
reads.

9.2 Leakage Recovery
--------------------

The flow closes timing with SLVT, LVT and RVT cells and then raises cells to
a higher threshold where their slack allows, as the Emory-DPD
Specification, section 14.5, describes (setup guard 15 ps at SS, two
passes). The table below gives the recovery stage's figures for the
released layout, as ``views/dpd_vt_mix.txt`` holds them. Cells are the
placed standard cells without taps, fill and decaps, and the ECO after
recovery adds a few more. The totals with the SRAMs are estimates, because
the SRAM view is typical only and gives its typical leakage at every corner.

===========================================  ===============  ===============
Figure                                       Before           After
===========================================  ===============  ===============
SLVT cells                                   24,684 (29.7%)   12,149 (14.6%)
LVT cells                                    23,134 (27.8%)   18,143 (21.8%)
RVT cells                                    35,324 (42.5%)   52,850 (63.6%)
Standard cells counted                       83,142           83,142
Leakage at SS, standard cells (mW)           1.4206           0.8391
Leakage at SS, with SRAMs (mW, estimate)     2.710            2.128
Leakage at TT, standard cells (mW)           0.2141           0.1197
Leakage at TT, with SRAMs (mW, estimate)     1.503            1.409
Leakage at FF, standard cells (mW)           0.1354           0.0757
Leakage at FF, with SRAMs (mW, estimate)     1.424            1.365
Setup WNS at SS (ps)                         22.3             22.3
Setup WNS at TT (ps)                         148.0            118.8
Setup WNS at FF (ps)                         190.0            173.3
Hold WNS at SS (ps)                          32.0             35.3
Hold WNS at TT (ps)                          20.7             21.7
Hold WNS at FF (ps)                          11.4             11.4
===========================================  ===============  ===============

The slacks are the flow's, on the recovery stage's extraction, before the
ECO. Recovery moved 8,367 cells from SLVT to LVT, 4,168 from SLVT to RVT and
13,358 from LVT to RVT, which cut the standard-cell leakage by 41% at SS,
44% at TT and 44% at FF. The ECO then added 44 cells and resized 20, six of
them clock buffers, and section 9.1 gives the sign-off command's slacks and
the threshold mix of the final layout. Clock buffers, clock gates,
synchronizer flops and the ``scan_en`` tree keep the threshold that they
had.

10 Known Limits of the Views
============================

The views have the limits below, each of which the chip team must allow for.

- The SRAMs have one typical timing view, which is read at every corner
  with a derate of 10% (late 1.10, early 0.90). Every timing figure that passes through an SRAM,
  in the models and in the sign-off runs, is an estimate, and so is every
  leakage or power total that includes the SRAMs.
- The SPEF holds one extraction with the kit's one set of rules, which every
  corner reads. There are no separate worst and best RC corners.
- The sign-off command's DRC runs the kit's deck on 80 of the 396 windows of
  the layout, its default, and the router's own check covers the whole
  layout. The windows left out are not checked by the deck.
- The GDS holds the SRAMs as their LEF abstracts, since the kit's SRAMs have
  no layout.
- The block's drop figure feeds every M9 strap over its whole length, as
  section 4 says.

11 Release 1.1
==============

Release 1.1 adds the CLIP_COUNT register (Emory-DPD Interface, section 8)
as an ECO on the release 1.0 layout, and keeps the response word of core
reads through a core reset (design review E-4). Its views stand in
``views_1_1/``, built by ``make eco-views`` from the ECO database. The
changes for the chip are listed below.

=========================  ===========================================================================
Item                       Release 1.1 against release 1.0
=========================  ===========================================================================
Registers                  CLIP_COUNT at 0x12C, STATUS_CLEAR bit 11; 0x130 to 0x1FC unmapped
Pins, pin order, layers    unchanged; ``views_1_1/dpd.lef`` equals ``views/dpd.lef`` but for its first
                           line
Outline, keep-out, grid    unchanged, as are the M9 supply pins and the layers blocked
Port budgets               unchanged. The SDCs give the same figures and differ only in the register
                           that names the mean clock arrival (``-reference_pin``), since the new flops
                           moved the arrivals of some leaves.
Timing models              the Liberty views of the three corners are written anew from the ECO
                           database, where the new flops moved the clock arrivals of some leaves; port
                           skew is 28.3 ps against 27.1 ps in release 1.0 (run ``eco_clip_count``)
Scan                       the 20 new flops lengthen chains 10 (clk, 17 flops, to 351), 23 and 27
                           (clk, 1 each, to 336) and 31 (pclk, 1, to 251); every chain stays within
                           600 flops, and the test program's chain table must take the new lengths
Power and leakage          403 more standard cells (83,589), an increase of 0.5%
=========================  ===========================================================================

Software that backs off the gain tables reads CLIP_COUNT, which holds at
0xFFFF, and clears it by writing 0x800 to STATUS_CLEAR. A write of 0xBC0
clears it together with the four FIFO flags.

Release 1.1 is signed off at 709 ps by the same rule, with the whole run
``eco_clip_count`` and the release run ``release_1_1``, and is the
signed-off release at that clock. The ECO's global route ends with 144
gcell edges over the adjusted capacity, an open flow item in
``signoff/pending`` (``eco_grt_overflow``) that detailed routing clears with
0 violations. It changes no view that the chip reads.

12 Release 2.0
==============

Release 2.0 is release 1.1 at 678 ps (Emory-DPD Specification, section 18),
rebuilt from synthesis with release 1.0's pins. Its views stand in
``views_2_0/``, built by ``make grade-views`` from the grade's final
database in ``build/dpd_1475``. The changes for the chip against release
1.1 are listed below, with the figures of the whole sign-off run
``grade_west_wide``.

=========================  ===========================================================================
Item                       Release 2.0 against release 1.1
=========================  ===========================================================================
Registers and behaviour    unchanged, cycle for cycle
Pins, pin order, layers    unchanged; ``views_2_0/dpd.lef`` equals ``views/dpd.lef`` but for its first
                           line, so the abstract's pins and obstructions are release 1.0's
Outline, keep-out, grid    unchanged die, keep-out and M9 supply pins. Inside the block the M5 straps
                           stand every 10.8 um instead of 5.4 um, and the gain-table columns of
                           banks 0 and 1 stand 8.3 and 10.2 um further east, which the abstract does
                           not show
Clocks and budgets         ``clk`` at 678 ps; band inputs 271.2 ps, DAC outputs 305.1 ps and
                           observation inputs 339.0 ps, each against the mean clock arrival; APB,
                           ``pclk`` and the shift mode unchanged
Timing models              written anew at SS, TT and FF from the grade's layout; port skew 11.1 ps
                           in the functional mode (at most 33.9 ps) and 30.5 ps in the shift mode,
                           against 28.3 ps in release 1.1, and a mean ``clk`` arrival at the port
                           registers of 301 ps at SS
Scan                       32 chains stitched anew by location, 244 to 341 flops; the test program's
                           chain table must take the lengths of the grade's chain report
Power and drop             121.7 mW with the full-rate workload at TT, 93.8 mW of it the SRAM
                           budgets of 7.2 and 2.4 mW a macro; static drop 1.88% on VDD and 1.87% on
                           VSS, an estimate, since the SRAM views carry no power data
Threshold mix              SLVT 18.6%, LVT 22.7%, RVT 58.7% of 82,917 cells after recovery, against
                           43.9%, 18.3% and 37.8% before; standard-cell leakage at TT 0.163 mW
=========================  ===========================================================================

Release 2.0 is signed off at 678 ps by the same rule, with the whole run
``grade_west_wide`` and the release run ``release_2_0_wide``. Its global
route ends with 8 gcell edges over the adjusted capacity in the tap channel,
an open flow item in ``signoff/pending`` (``grade_grt_overflow``) that
detailed routing clears with 0 violations. It changes no view that the chip
reads.

13 Release 2.1
==============

Release 2.1 is release 2.0 with 99 clusters of spare cells in its base
layers (Emory-DPD Specification, section 19), so that a later fix can be
made in metal and vias alone. Its views stand in ``views_2_1/``, built by
``make spare-views`` from the final database in ``build/dpd_2_1``. The
changes for the chip against release 2.0 are listed below, with the figures
of the whole sign-off run ``spare_pass``.

=========================  ===========================================================================
Item                       Release 2.1 against release 2.0
=========================  ===========================================================================
Registers and behaviour    unchanged, cycle for cycle; the spares add no function
Pins, pin order, layers    unchanged; ``views_2_1/dpd.lef`` equals ``views_2_0/dpd.lef`` but for its
                           first line, so the abstract's pins and obstructions are release 1.0's
Outline, keep-out, grid    unchanged
Clocks and budgets         unchanged; the SDC of each mode names another register of mean clock
                           arrival (``-reference_pin``), since the tree was built anew
Timing models              written anew at SS, TT and FF from the layout; port skew 15.2 ps in the
                           functional mode (at most 33.9 ps) and 31.3 ps in the shift mode, against
                           11.1 and 30.5 ps in release 2.0, and a mean ``clk`` arrival at the port
                           registers of 303 ps at SS
Scan                       32 chains stitched anew by location, 244 to 341 flops as in release 2.0;
                           the spare flops are on no chain
Power and drop             122.3 mW with the full-rate workload at TT; static drop 1.97% on VDD and
                           1.95% on VSS, an estimate, since the SRAM views carry no power data
Threshold mix              SLVT 22.0%, LVT 19.1%, RVT 58.8% of 87,021 cells after recovery, spares
                           counted, against 38.5%, 21.3% and 40.3% before
Spares                     1,287 cells, RVT, ``dont_touch``; their tie nets ``spare_N_high`` and
                           ``spare_N_low``; a metal change must clear ``dont_touch`` on what it
                           rewires
=========================  ===========================================================================

Release 2.1 is signed off at 678 ps by the same rule, with the whole run
``spare_pass`` and the release run ``release_2_1``. Its global route ends
with 6 gcell edges over the adjusted capacity in the tap channel, an open
flow item in ``signoff/pending`` (``spare_grt_overflow``) that detailed
routing clears with 0 violations. For the chip it changes only the timing
models and the reference pins of the SDC.

14 Release 2.2
==============

Release 2.2 is release 2.1 with three faults of the RTL mended (Emory-DPD
Specification, section 20). Releases 1.0 to 2.1 carry them: an IM3
coefficient of 0x8000_8000 gives a wrong real part, a band's NCO keeps its
phase while the band is disabled and no pair is issued, and a core reset
after the acknowledge of a TABLE_READ can leave another word in TABLE_DATA0
to TABLE_DATA7. Release 2.2's views stand in
``views_2_2/``, built by ``make fix-views`` from the final database in
``build/dpd_2_2``. The changes for the chip against release 2.1 are listed
below, with the figures of the whole sign-off run ``fix_pass``.

=========================  ===========================================================================
Item                       Release 2.2 against release 2.1
=========================  ===========================================================================
Registers and behaviour    release 2.1's registers and six more bits of the widened IM3 coefficient
                           product; the same latency and cycle timing; outputs differ only where a
                           fault of release 2.1 acts
Pins, pin order, layers    unchanged; ``views_2_2/dpd.lef`` equals ``views_2_1/dpd.lef`` but for its
                           first line
Outline, keep-out, grid    unchanged
Clocks and budgets         unchanged; the SDC of each mode names another register of mean clock
                           arrival (``-reference_pin``), since the tree was built anew
Timing models              written anew at SS, TT and FF from the layout; port skew 14.6 ps in the
                           functional mode (at most 33.9 ps) and 44.3 ps in the shift mode, against
                           15.2 and 31.3 ps in release 2.1, and a mean ``clk`` arrival at the port
                           registers of 312 ps at SS
Scan                       32 chains stitched anew by location, 243 to 338 flops; the spare flops
                           are on no chain
Power and drop             122.3 mW with the full-rate workload at TT; static drop 2.06% on VDD and
                           1.97% on VSS, an estimate, since the SRAM views carry no power data
Threshold mix              SLVT 21.9%, LVT 20.1%, RVT 58.0% of 86,111 cells after recovery, spares
                           counted, against 36.0%, 23.5% and 40.6% before
Spares                     1,287 cells in 99 clusters, as in release 2.1, at new places
=========================  ===========================================================================

Release 2.2 is signed off at 678 ps by the same rule, with the whole run
``fix_pass`` and the release run ``release_2_2``. Its global route ends
with 3 gcell edges over the adjusted capacity in the tap channel, an open
flow item in ``signoff/pending`` (``fix_grt_overflow``) that detailed
routing clears with 0 violations. For the chip it changes the timing models
and the reference pins of the SDC, and the outputs where release 2.1's
faults act.
