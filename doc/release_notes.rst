=======================
Emory-DPD Release Notes
=======================

1 Releases
==========

Emory-DPD is hardened as one flat level, ``dpd``, on ASAP7. Its releases
are signed off by the rule of the Emory-DPD Specification, section 15.4,
and are listed below.

========  ======  ========================================  ==========================  ====================  ===============
Release   Clock   Content                                   Sign-off configuration      Build folder          Views
========  ======  ========================================  ==========================  ====================  ===============
1.0       709 ps  the block at K = 4                        ``signoff/dpd.toml``        ``build/dpd``         ``views/``
1.1       709 ps  CLIP_COUNT, an ECO on release 1.0         ``signoff/dpd_eco.toml``    ``build/dpd_eco``     ``views_1_1/``
2.0       678 ps  release 1.1 at a second speed grade       ``signoff/dpd_1475.toml``   ``build/dpd_1475``    ``views_2_0/``
2.1       678 ps  release 2.0 with spare cells              ``signoff/dpd_2_1.toml``    ``build/dpd_2_1``     ``views_2_1/``
2.2       678 ps  release 2.1 with three RTL faults mended  ``signoff/dpd_2_2.toml``    ``build/dpd_2_2``     ``views_2_2/``
========  ======  ========================================  ==========================  ====================  ===============

Releases 1.0 to 2.1 carry three faults of the RTL, which release 2.2 mends
(section 6.1). An IM3 coefficient of 0x8000_8000 (-2 - 2j) gives a wrong real
part, a band's NCO keeps its phase while the band is disabled and no pair is
issued, and a core reset after the acknowledge of a TABLE_READ can leave
another word in TABLE_DATA0 to TABLE_DATA7.

The global-route overflow of each release is a figure of the flow and not a
target. Each stays in ``signoff/pending`` as an open flow item, as listed
below, and detailed routing ends with 0 violations in every release.

========  ======================  ===================================  ============================
Release   Row                     Overflow at the end of global route  Run
========  ======================  ===================================  ============================
1.0       ``grt_overflow``        2 gcell edges by 1 track each        ``grt_fence``, ``grt_pass``
1.1       ``eco_grt_overflow``    144 gcell edges by 175 tracks        ``eco_clip_count``
2.0       ``grade_grt_overflow``  8 gcell edges by 9 tracks            ``grade_west_wide``
2.1       ``spare_grt_overflow``  6 gcell edges by 7 tracks            ``spare_pass``
2.2       ``fix_grt_overflow``    3 gcell edges by 3 tracks            ``fix_pass``
========  ======================  ===================================  ============================

2 Release 1.0
=============

2.1 Build and Sign-off
----------------------

Release 1.0 is the commit titled "Run the release target with --release
alone: the sign-off command compares a release with the record and will not
write it in the same run", which a clone finds by its title in ``git log``.
The commit titled "Record the release run release_1_0: ..." records it and
has the same build inputs. The RTL is frozen at the commit titled "Freeze
the RTL at K = 4 and fix the outline", with a die of 212.868 x 177.390 um
and a core of 208.548 x 173.070 um.

A clean clone of the release commit, built by ``make release`` alone, gave
SIGNOFF PASS (30 checks passed, 4 not applicable) under the release bars,
and every project check passed, in 50 minutes at 8 threads (run
``release_1_0``, ``runs/release_1_0.rst``). The release is signed off. It
carries the three RTL faults that release 2.2 mends (section 6.1).

Signed off are the function (bench, gate-level runs, equivalence, coverage
and mutants), timing in both modes at SS, TT and FF, port skew and clock
slew, the structure and crossings, the electrical rules, placement, routing,
DRC on the sign-off command's windows, LVS, power and static IR drop, the
outline goal and the committed views.

2.2 Targets
-----------

The table below compares the specification's targets with the measured
figures of release 1.0. Figures marked (1) come from the whole sign-off run
``grt_pass`` (``runs/grt_fence.rst``, section 5), made on the tree of the
commit titled "Add the congestion picture script and the pictures of the
global routes before and after the east fence", whose record the release
run compared within its bounds, and (2) from the project's own checks of
``make signoff`` on the same layout. Figures marked (3) come from the
testbench in that run, and (4) from the testbench in the whole sign-off run
``full_rate_bench`` (``runs/full_rate_bench.rst``), which gave the same
figures as (1).

=============================  ===========================  =============================================
Target                         Specification                Measured
=============================  ===========================  =============================================
Core clock, setup at SS        709 ps, 0 ps slack           +9.8 ps in func, +239.5 ps in shift (1)
Hold at SS, TT and FF          0 ps slack                   +13.5 ps worst, at FF (1)
Placed setup, ideal clocks     at least -35 ps              +18.8 ps, TNS 0 (2)
Throughput at the DAC port     at least 1,228.8 MS/s        1,253.6 MS/s, workload run (3)
Full-rate workload             one sample a ``clk`` cycle   1,410.4 MS/s, ``fullrate`` run (4)
Latency, composite to DAC      at most 14 cycles            12 cycles (3)
Bit-exact to the model         every output                 all twelve runs pass (3)
Placed cells                   about 84,000                 83,186 (1)
Outline                        1.2:1, 63%, frozen           212.868 x 177.390 um, 63.01% (1), (2)
Scan chains                    32, at most 600 flops        32 chains, 238 to 341 flops, shift passes (2)
Port skew at port registers    at most 35.45 ps             27.1 ps at SS (1)
Clock slew at the pins, TT     at most 60 ps                31.7 ps (1)
Static IR drop per rail        at most 2.5%                 1.69% VDD, 1.69% VSS (1)
SLVT after recovery            at most 28%                  14.6% (2)
RVT after recovery             at least 35%                 63.6% (2)
Signal layers                  M2 to M7                     M2 to M7 (1)
Router and deck DRC            none                         0 (1)
LVS                            clean                        0 opens of 92,922 nets, 0 shorts (1)
Power, workload at TT          none given                   117.6 mW (1)
Sign-off verdict               SIGNOFF PASS                 SIGNOFF PASS, runs ``grt_pass`` and
                                                            ``release_1_0`` (1)
=============================  ===========================  =============================================

2.3 Flow Items
--------------

Global routing ends with 2 gcell edges over the adjusted capacity by one
track each, which the route check of ``make signoff`` reports on the layout
of ``grt_pass`` and detailed routing clears with 0 violations. The overflow
is the open flow item ``grt_overflow`` of ``signoff/pending``, and its cause
and attempts are in ``runs/grt_fence.rst``, section 3. The sign-off
command's release bars do not judge it.

The items below were closed since the previous layout.

- The global route overflow over bank 1 and at the corner by the keep-out,
  278 tracks in run ``placed_bound`` and 2 in ``grt_pass``, by a fence that
  keeps the tap and IM3 datapaths west of bank 1 at global placement and by
  route adjustments on M5 to M7 that count the straps' tracks.
- The frozen outline as a goal of the limits.
- The port skew that the new placement broke, by sizing slow tree buffers
  in the ECO.
- The abstract's obstruction over the keep-out.
- The Vt bounds in CI.
- The testbench gap on rounding ties near full scale and across an apply.

The weaknesses of the testbench that remain are listed in
``tb/README.rst``, section 6.

The floorplan check of release 1.0 holds no rule on region density. By the
grade's floorplan check, release 1.0's final DEF holds the capture region at
70.0% after growth, west 63.1%, channel 63.8% and south 63.8%
(``runs/grade_layout.rst``, section 7).

2.4 Views
---------

The views that chip integration reads are committed in ``views/`` (the
abstract, Liberty models at SS, TT and FF, the SDC of each mode and the Vt
mix), each generated by ``make views`` and proved equal to a rebuild in
every whole run. The GDS, netlist and SPEF are built by ``make views`` into
``build/dpd/views/``. The Emory-DPD Integration Notes describe them all.

3 Release 1.1
=============

3.1 Change
----------

Release 1.1 adds CLIP_COUNT (0x12C), a count of the DAC output samples that
the saturation limited, cleared by STATUS_CLEAR bit 11 (Emory-DPD Interface,
section 8), and keeps the core's response word through a core reset, which
release 1.0 cleared too early (design review E-4). It is made as an ECO on
the release 1.0 routed database. The RTL, model and bench changes stand as
patches in ``eco/`` that ``make eco-src`` applies to a copy, the netlist
patch comes from synthesis of the patched RTL, and the layout steps in
``eco/`` place, stitch, route and repair only what changed, with every
release cell in place (Emory-DPD Specification, section 17). Its views are
in ``views_1_1/``. The abstract equals release 1.0's, and the SDCs and
timing models differ only as the Emory-DPD Integration Notes, section 11,
say.

3.2 Build and Sign-off
----------------------

Release 1.1 is the commit titled "Record the ECO sign-off (SIGNOFF PASS
dpd_eco, 31 passed) in runs/signoff.csv and runs/eco_clip_count.rst; ...".
Its sign-off run ``eco_clip_count`` (``runs/eco_clip_count.rst``) gave
SIGNOFF PASS for ``signoff/dpd_eco.toml``, 31 checks passed, with the
``[frozen]`` check against the release 1.0 database and the ECO's goals
met. A clean clone of that commit, built by ``make release`` alone, rebuilt
release 1.0 byte for byte and gave SIGNOFF PASS for both releases under the
release bars, with every project check passing or listed, in 106 minutes at
8 threads (run ``release_1_1``, ``runs/release_1_1.rst``). Release 1.1 is
signed off, and it is the signed-off release at 709 ps. It carries the
three RTL faults that release 2.2 mends (section 6.1).

The project's own equivalence check of the ECO netlist gave no answer at
the release and passed there only as listed (``eco_equivalence``). It now
proves the netlist in two steps (run ``full_rate_bench``), and the release
runs ``release_2_0`` and ``release_2_0_wide`` rebuilt release 1.1 with it
proved.

3.3 Targets
-----------

The table below gives the targets of release 1.1 from the run
``eco_clip_count``, made on the tree of the commit titled "Integration
notes gain a release 1.1 section ...", with the equivalence and the
full-rate workload from the run ``full_rate_bench``.

=============================  ===========================  ======================================
Target                         Specification                Release 1.1
=============================  ===========================  ======================================
Core clock, setup at SS        709 ps, 0 ps slack           +9.8 ps in func, +222.7 ps in shift
Hold at SS, TT and FF          0 ps slack                   +13.7 ps worst, at FF
Port skew at port registers    at most 35.45 ps             28.3 ps at SS
Static IR drop per rail        at most 2.5%                 1.69% VDD, 1.69% VSS
SLVT, new cells counted        at most 28%                  14.8%
RVT, new cells counted         at least 35%                 63.4%
Die                            unchanged                    212.868 x 177.390 um, 37,761 um2
Pins, pin order, placement     unchanged (``[frozen]``)     unchanged, 0 release cells moved
Cells added                    at most 537 (goal)           511 (380 of the patch, 131 of repair)
Nets rerouted                  at most 2,100 (goal)         1,997
Scan chains                    at most 600 flops            32 chains, at most 351, shift passes
Router and deck DRC, LVS       clean                        0, clean
Equivalence                    proved                       proved in two steps, and sign-off
                                                            ``equiv`` and ``rtl`` pass
Full-rate workload             one sample a ``clk`` cycle   1,410.4 MS/s, ``fullrate`` run
Sign-off verdict               SIGNOFF PASS                 SIGNOFF PASS, run ``eco_clip_count``
=============================  ===========================  ======================================

3.4 Flow Items
--------------

The ECO's global route ends with 144 gcell edges over the adjusted capacity
(release 1.0: 2), in the channel where the new core control logic lies, and
detailed routing clears it with 0 violations (run ``eco_clip_count``). The
overflow is the open flow item ``eco_grt_overflow`` of ``signoff/pending``.

4 Release 2.0
=============

4.1 Grade
---------

Release 2.0 is release 1.1 at a second speed grade, 678 ps (1,474.9 MHz) at
SS, for the radio's 400 MHz variant, whose DAC port runs at 1,474.56 MS/s.
It is a drop-in for release 1.1, with the same die, pins, pin order,
keep-out and supply pins, and the same behaviour at every port and
register, cycle for cycle (Emory-DPD Specification, section 18). Its RTL is
release 1.1's, since release 1.1's RTL placed at 678 ps already met setup
with +15.9 ps (placement of the grade's first runs,
``runs/grade_layout.rst``, section 2). The layout is rebuilt from synthesis
at 678 ps into ``build/dpd_1475`` by ``make grade-STAGE`` with the grade's
constraints (``constraints/dpd_1475_*.sdc``) and settings
(``flow/settings_1475.tcl``), and with the pins of release 1.0's final DEF (``grade/pins.def``). Its views
are in ``views_2_0/``, and its abstract equals release 1.0's but for its
header line.

4.2 Layout
----------

The layout of run ``grade_west_wide`` has the west column 8.5 um wider
than release 1.0's, so that the capture region, where repair puts the hold
buffers of the capture memories, holds 60.2% after growth (69.2% in the
earlier layout ``grade_pass``) and a strap pair feeds the strip beside bank
0 from each side. Three rounds of spreading at the overflowing gcell edges
after repair took the overflow from 15 edges in ``grade_pass`` to 8. The
picture below shows that layout.

.. image:: images/dpd_1475_layout.png
   :width: 360
   :alt: routed layout of the 1,475 MHz grade

4.3 Build and Sign-off
----------------------

Release 2.0 is the commit titled "Record run grade_west_wide: whole sign-off
run with --record gives SIGNOFF PASS dpd_1475 ...". Its whole sign-off run
``grade_west_wide`` (``runs/grade_west_wide.rst``, made on the tree of the
commit titled "Grade layout: west column 8.5 um wider and three rounds of
spreading ...") gave SIGNOFF PASS for ``signoff/dpd_1475.toml``, and each
project check that ``make grade-signoff`` runs passed on the same layout.

A clean clone of the release commit, built by ``make release`` alone,
rebuilt release 1.0 byte for byte and the grade's final DEF equal to that of
``grade_west_wide``, and gave SIGNOFF PASS under the release bars for all
three configurations (``dpd``, ``dpd_eco`` and ``dpd_1475``), with every
project check passing or listed in ``signoff/pending``, in 151 minutes at 8
threads (run ``release_2_0_wide``, ``runs/release_2_0_wide.rst``). Only the
global-route overflow of each release passed as listed. Release 2.0 is
signed off at 678 ps. It carries the three RTL faults that release 2.2
mends (section 6.1).

The earlier release run ``release_2_0`` (``runs/release_2_0.rst``) built
the layout of ``grade_pass``, whose floorplan check passed there only with
the capture region's density (69.2%) listed, so that layout was not signed
off.

4.4 Targets
-----------

The table below gives the targets of release 2.0 against the figures of the
whole sign-off run ``grade_west_wide`` and of ``make grade-signoff`` on the
same layout. The release run ``release_2_0_wide`` gave the same figures.
Port skew is bounded in the functional mode.

=============================  ===========================  =======================================
Target                         Release 2.0                  Measured
=============================  ===========================  =======================================
Core clock, setup at SS        678 ps, 0 ps slack           +7.5 ps in func, +251.1 ps in shift
Hold at SS, TT and FF          0 ps slack                   +13.3 ps worst, at FF
Port skew at port registers    at most 33.9 ps              11.1 ps at SS (30.5 ps in shift)
Static IR drop per rail        at most 2.5%                 1.88% VDD, 1.87% VSS
SLVT after recovery            at most 28%                  18.6%
RVT after recovery             at least 35%                 58.7%
Rate at the DAC port           at least 1,474.56 MS/s       1,474.9 MS/s, ``fullrate`` run
Latency                        10 and 12 cycles             unchanged, bench at 0.678 ns
Die, pins, pin order           release 1.0's, ``[frozen]``  unchanged
Placed cells                   about 84,000                 82,934
Scan chains                    at most 600 flops            32 chains, 244 to 341, shift passes
Router and deck DRC, LVS       clean                        0, 0, clean
Region density after growth    at most 65%                  south 62.3% densest
Equivalence                    proved                       proved, and sign-off ``equiv`` and
                                                            ``rtl`` pass
Power, full-rate at TT         none given                   121.7 mW
Sign-off verdict               SIGNOFF PASS                 SIGNOFF PASS, runs ``grade_west_wide``
                                                            and ``release_2_0_wide`` (release bars)
=============================  ===========================  =======================================

4.5 Flow Items
--------------

Global routing ends with 8 gcell edges over the adjusted capacity by 9
tracks, on two M5 strap columns among the APB registers and core control in
the tap channel, and detailed routing ends with 0 violations (run
``grade_west_wide``). The overflow is the open flow item
``grade_grt_overflow`` of ``signoff/pending``. The attempts at it and their
figures are in ``runs/grade_layout.rst``, ``runs/grade_west.rst``,
``runs/grade_west_wide.rst`` and ``runs/grade_via_gaps.rst``. Taking the via
stacks out of those strap columns, or holding the table word registers that
cause the band's demand higher in the channel, left 1 to 12 edges that move
with each placement.

5 Release 2.1
=============

5.1 Spares
----------

Release 2.1 is release 2.0 with spare cells in its base layers, so that a
later fix can be made by rewiring them in metal and vias alone (Emory-DPD
Specification, section 19). It keeps release 2.0's RTL, constraints,
netlist, die, pins, pin order, keep-out, supply pins and targets at 678 ps,
and is a drop-in for releases 1.1 and 2.0. 99 clusters of 13 RVT cells (a
scan flop, two NAND2, two NOR2, two inverters, an XOR2, an AO22, a BUFx4f,
an HB1 delay cell and a high and a low tie) stand on a staggered grid of
30 um, with every input on a tie of its own cluster and every output
unconnected, so that every logic cell lies within 16 um of a cluster. The
layout is built by ``make spare-STAGE`` into ``build/dpd_2_1`` from the
grade's netlist, with ``flow/settings_2_1.tcl`` on top of the grade's
settings. The picture below shows the clusters (red), the edge of each
cluster's reach (orange), the logic cells (grey), the SRAMs (blue) and the
keep-out (magenta), drawn by ``make spare-cluster-map`` from the final DEF
of run ``spare_pass``.

.. image:: ../runs/images/spare_clusters.png
   :width: 420
   :alt: spare clusters of release 2.1

The routed layout of release 2.1 (run ``spare_pass``, ``make
spare-picture``) is shown below. At this scale the clusters do not stand
out from the logic, which is why the picture above is drawn.

.. image:: images/dpd_2_1_layout.png
   :width: 360
   :alt: routed layout of release 2.1

5.2 Build and Sign-off
----------------------

Release 2.1 is the commit titled "Release 2.1: sign-off configuration
signoff/dpd_2_1.toml ...". Its whole sign-off run ``spare_pass``
(``runs/spare_grid.rst``) gave SIGNOFF PASS for ``signoff/dpd_2_1.toml`` (31
passed), and each project check that ``make spare-signoff`` runs passed on
the same layout, the spare check among them.

A clean clone of the release commit, built by ``make release`` alone,
rebuilt release 1.0 byte for byte and the final DEFs of releases 2.0 and
2.1 equal to those of runs ``grade_west_wide`` and ``spare_pass``, and gave
SIGNOFF PASS under the release bars for all four configurations (``dpd``,
``dpd_eco``, ``dpd_1475`` and ``dpd_2_1``), with every project check
passing or listed in ``signoff/pending``, in 174 minutes at 8 threads (run
``release_2_1``, ``runs/release_2_1.rst``). Only the global-route overflow
of each release passed as listed. Release 2.1 is signed off at 678 ps. It
carries the three RTL faults that release 2.2 mends (section 6.1).

5.3 Targets
-----------

The table below gives the targets of release 2.1 against the figures of the
whole sign-off run ``spare_pass`` and of ``make spare-signoff`` on the same
layout. Port skew is bounded in the functional mode.

=============================  ===========================  =======================================
Target                         Release 2.1                  Measured
=============================  ===========================  =======================================
Core clock, setup at SS        678 ps, 0 ps slack           +6.8 ps in func, +239.1 ps in shift
Hold at SS, TT and FF          0 ps slack                   +13.0 ps worst, at FF
Port skew at port registers    at most 33.9 ps              15.2 ps at SS (31.3 ps in shift)
Static IR drop per rail        at most 2.5%                 1.97% VDD, 1.95% VSS
SLVT after recovery            at most 28%                  22.0%, spares counted
RVT after recovery             at least 35%                 58.8%, spares counted
Rate at the DAC port           at least 1,474.56 MS/s       1,474.9 MS/s, ``fullrate`` run
Die, pins, pin order           release 1.0's, ``[frozen]``  unchanged
Placed cells                   about 84,000                 87,021, 1,287 of them spares
Spare cells                    1 to 2% of the placed cells  1.48%, 99 clusters
Spare reach                    every logic cell in 16 um    farthest 15.15 um
Scan chains                    at most 600 flops            32 chains, 244 to 341, shift passes
Router and deck DRC, LVS       clean                        0, 0, clean
Region density after growth    at most 65%                  south 64.0% densest
Equivalence                    proved                       proved, and sign-off ``equiv`` and
                                                            ``rtl`` pass
Power, full-rate at TT         none given                   122.3 mW
Sign-off verdict               SIGNOFF PASS                 SIGNOFF PASS, run ``spare_pass``
=============================  ===========================  =======================================

5.4 Flow Items
--------------

Global routing ends with 6 gcell edges over the adjusted capacity by 7
tracks, on the M5 strap column at x 110.0 um among the APB registers and
core control, where release 2.0's lie, and detailed routing ends with 0
violations (run ``spare_pass``). The overflow is the open flow item
``spare_grt_overflow`` of ``signoff/pending``. The table word fence of
release 2.0's attempt G8 gave 7 edges and 6 ps less setup there, so it was
not taken.

6 Release 2.2
=============

6.1 Change
----------

Release 2.2 is release 2.1 with three faults of the RTL mended. Releases
1.0 to 2.1 carry them. Release 2.2 keeps release 2.1's constraints, flow
settings, spare grid, die, pins, pin order, keep-out, supply pins, latency
of 12 cycles and targets at 678 ps, and is a drop-in for releases 1.1 to
2.1. The faults are listed below with the rule that each breaks.

=========================================  ========================================================
Fault of releases 1.0 to 2.1               Rule and outcome in release 2.2
=========================================  ========================================================
An IM3 coefficient of 0x8000_8000          Every IM3_COEF value is legal and C p is exact
(-2 - 2j) gives a real part off by         (Emory-DPD Specification, section 3.3). The negated sum
-2^17 Im(p)                                -(C_I + C_Q) is held in 18 bits.
A band's NCO keeps its phase while the     The NCO is held at zero while the band is disabled
band is disabled and no pair is issued,    (sections 3.2 and 5), with or without pairs issued.
and resumes from it when enabled again
A core reset after the acknowledge of a    A core access whose acknowledge was seen completes
TABLE_READ can leave another word in       normally (Emory-DPD Interface, section 6.4). The core
TABLE_DATA0 to TABLE_DATA7                 keeps the read-back word through its reset.
=========================================  ========================================================

The RTL changes are ``fix/rtl.patch`` on release 2.1's sources, the model
follows the NCO rule through ``fix/model.patch``, and the bench gains a
segment for each fault through ``fix/tb.patch`` (Emory-DPD Specification,
sections 20.1 and 20.2). Each segment fails on release 2.1's RTL, and the
sign-off configuration plants each fault back and requires the bench to
fail. The layout is built again by ``make fix-STAGE`` into
``build/dpd_2_2`` from release 2.2's own synthesis, with release 2.1's
settings and a 10 ps setup margin in the repair on extracted wires
(``flow/settings_2_2.tcl``). The routed layout (run ``fix_pass``, ``make
fix-picture``) is shown below.

.. image:: images/dpd_2_2_layout.png
   :width: 360
   :alt: routed layout of release 2.2

6.2 Build and Sign-off
----------------------

Release 2.2 is the commit titled "Release 2.2: record run fix_pass ...".
Its whole sign-off run ``fix_pass`` (``runs/fix_pass.rst``) gave SIGNOFF
PASS for ``signoff/dpd_2_2.toml`` (31 passed), and each project check that
``make fix-signoff`` runs passed on the same layout, the spare check among
them.

A clean clone of the release commit, built by ``make release`` alone,
rebuilt release 1.0 byte for byte and release 2.2's final DEF and netlist
equal to those of ``fix_pass``, and gave SIGNOFF PASS under the release
bars for ``dpd`` and ``dpd_2_2``, with every project check passing or
listed in ``signoff/pending``, in 104 minutes at 8 threads (run
``release_2_2``, ``runs/release_2_2.rst``). Only the global-route overflow
of each release passed as listed. Release 2.2 is signed off at 678 ps.

6.3 Targets
-----------

The table below gives the targets of release 2.2 against the figures of the
whole sign-off run ``fix_pass`` and of ``make fix-signoff`` on the same
layout. Port skew is bounded in the functional mode.

=============================  ===========================  =======================================
Target                         Release 2.2                  Measured
=============================  ===========================  =======================================
Core clock, setup at SS        678 ps, 0 ps slack           +10.8 ps in func, +162.1 ps in shift
Hold at SS, TT and FF          0 ps slack                   +12.8 ps worst, at FF
Port skew at port registers    at most 33.9 ps              14.6 ps at SS (44.3 ps in shift)
Static IR drop per rail        at most 2.5%                 2.06% VDD, 1.97% VSS
SLVT after recovery            at most 28%                  21.9%, spares counted
RVT after recovery             at least 35%                 58.0%, spares counted
Rate at the DAC port           at least 1,474.56 MS/s       1,474.9 MS/s, ``fullrate`` run
Latency                        12 cycles                    12 cycles, bench
IM3 coefficients               every value exact            bench ``im3_coef``, 0x8000_8000 included
Disabled band's NCO            held at zero                 bench ``restart``
Reads against a core reset     value from before the reset  bench ``read_reset``
Die, pins, pin order           release 1.0's, ``[frozen]``  unchanged
Placed cells                   about 84,000                 86,111, 1,287 of them spares
Spare cells                    1 to 2% of the placed cells  1.49%, 99 clusters
Spare reach                    every logic cell in 16 um    farthest 15.17 um
Scan chains                    at most 600 flops            32 chains, 243 to 338, shift passes
Router and deck DRC, LVS       clean                        0, 0, clean
Region density after growth    at most 65%                  south 62.2% densest
Equivalence                    proved                       proved, and sign-off ``equiv`` and
                                                            ``rtl`` pass
Power, full-rate at TT         none given                   122.3 mW
Sign-off verdict               SIGNOFF PASS                 SIGNOFF PASS, run ``fix_pass``
=============================  ===========================  =======================================

6.4 Flow Items
--------------

Global routing ends with 3 gcell edges over the adjusted capacity by 1
track each, in the tap channel at x 96.9 to 99.8 um and y 120.8 to 122.6
um among the gain-table read nets and IM3 operand nets, and detailed
routing ends with 0 violations (run ``fix_pass``). The overflow is the
open flow item ``fix_grt_overflow`` of ``signoff/pending``, against 6
edges in release 2.1.

6.5 Weaknesses
--------------

The three bench segments leave out three situations, which the Emory-DPD
Specification, section 20.2, lists. The worst setup path at SS (+10.8 ps)
runs from the band A rotator to the composite register's band sum, and the
widened IM3 coefficient product reads +7.2 ps in the functional mode of the
project's route check. The model's self-check ``restart`` (Emory-DPD
Specification, section 20.1) is missing from the list of self-checks in
release 2.2's ``model/README.rst``.

7 Test and CI
=============

7.1 CI
------

The test command is ``make ci``, which ``.ci/run`` calls. It runs the
sign-off command's lock, design, bench, mutants and coverage checks of
release 1.0 and the lock, design and bench checks of release 2.2 on its
patched sources (``make fix-src``). It then takes releases 1.0 and 2.2 each
through detailed routing, with the early sign-off on the placed DEF, the
placed slack, the floorplan check, release 2.2's spare check on its placed
DEF, the route check of the routed database in both modes (constraints,
slack, supply pins, unrouted nets, router violations) and of the global
route's overflow, the equivalence check of the routed netlist against the
RTL, the scan shift through every chain of that netlist and the four-state
check of the control outputs after reset. A failure passes only where
``signoff/pending`` lists it.

To stay within 30 minutes, CI leaves out what follows detailed routing:
leakage recovery and its Vt mix check, the repair on extracted wires, the
route check, floorplan check, spare check and equivalence of the final
database, and the hand-off views. Release 1.0's recovery alone took 12.9
minutes in run ``release_1_0``. ``make signoff`` and ``make release`` run
all of it for both releases. Releases 1.1, 2.0 and 2.1 are left out of
both, as the README says. A run of ``.ci/run`` on a clean clone of the
commit titled "Release 2.2: record run fix_pass ..." passed in 15 minutes
(926 s) at 8 threads with an empty HOME, while the release run
``release_2_2`` went on beside it (``runs/release_2_2.rst``).

7.2 Testbench
-------------

The testbench is ``tb/dpd_tb.sv``. ``make -C tb`` runs its twelve runs in
Verilator, and ``make bench PERIOD=0.678`` runs the benches of releases
1.0 and 1.1 with ``clk`` at another period. Release 2.2's bench, with the
segments of section 6.1, runs by ``make -C build/dpd_2_2/src/tb
PERIOD=0.678`` after ``make fix-src``, and every run passes at 0.678 and
0.709 ns. Its run ``fullrate`` is the
full-rate workload, with both bands every 4 cycles, so a DAC output at every
edge, and with a capture and a mid-run apply, checked bit-exact and without
a gap at the DAC port. It gives 1,410.4 MS/s at 0.709 ns and 1,474.9 MS/s
at 0.678 ns, and every run of both benches passes at both periods (run
``full_rate_bench``). The bit-exact model is ``model/dpd_model.py``, whose
generator ``model/gen_cases.py`` writes the cases in ``tests/cases/``.
