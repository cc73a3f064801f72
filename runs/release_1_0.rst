===========
Release 1.0
===========

The run ``release_1_0`` is the release sign-off of the dpd block. The
repository was cloned afresh at the commit titled "Run the release target
with --release alone: the sign-off command compares a release with the
record and will not write it in the same run", and built by ``make release``
alone, with 8 threads, in an empty ``build/``. The target rebuilt the block
from synthesis to the hand-off views, ran ``signoff run signoff/dpd.toml -j 6
--release``, and then the project's own checks.

1. Verdict
==========

The sign-off command ended as below.

::

    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels

The project's checks of the target all passed, and ``make release`` ended
with exit 0 after 2,994 s (49.9 minutes). Of that, the flow to the views took
about 16 minutes (leakage recovery 12.9 of them), the sign-off run about 29
and the project's checks about 6.

2. Checks
=========

The sign-off command ran its 34 checks. ``rebuilt`` proved the seven
committed views in ``views/`` equal to the ones just built, ``goals`` met
``die_area_um2`` (37,761 um2, at most 37,761) and the composite rate
(1,253.6 MS/s, at least 1,228.8), ``faults`` saw each of the project's six
faults fail its check, and ``record`` found all 17 figures within their
bounds of ``runs/signoff.csv``, which the run ``grt_pass`` wrote. ``lock``
was not applicable, since the clone stood where no locked copy of the
limits lies beside it. The limits file of the clone is the locked one,
unchanged.

The project's checks were the views check, the floorplan check of the final
DEF, the route check in both modes, the review figures, the equivalence of
the final netlist (proved), the scan shift through 32 chains, the four-state
check, the clock report and the Vt mix. The route check passed with
``grt_overflow`` open at the 2 gcell edges that ``signoff/pending`` lists.

3. Figures
==========

Every figure equals that of the run ``grt_pass``, and the final DEF and
netlist of the clone are equal byte for byte to those of that run. The
table below gives the main figures against the README's targets.

=============================  ===========================  ======================================
Target                         Specification                Release run
=============================  ===========================  ======================================
Core clock, setup at SS        709 ps, 0 ps slack           +9.8 ps in func, +239.5 ps in shift
Hold at SS, TT and FF          0 ps slack                   +13.5 ps worst, at FF
Port skew at port registers    at most 35.45 ps             27.1 ps at SS
Clock slew at the pins         at most 60 ps at TT          31.7 ps
Static IR drop per rail        at most 2.5%                 1.69% VDD, 1.69% VSS
Power, workload at TT          none given                   117.6 mW
Router and deck DRC            none                         0
LVS                            clean                        0 opens of 92,922 nets, 0 shorts
Die area                       at most 37,761 um2           37,761 um2
SLVT and RVT after recovery    at most 28%, at least 35%    14.6%, 63.6%
Throughput at the DAC port     at least 1,228.8 MS/s        1,253.6 MS/s
Global route overflow          a flow figure, not a target  2 edges by 1 track each, open
=============================  ===========================  ======================================

4. What Was Not Run or Is Estimated
===================================

The deck ran on 80 of the die's 396 windows, the sign-off command's default,
and the other windows have only the router's own check. The SRAMs have
typical-only timing views and no power data, so every slack through an SRAM,
the power, the IR drop and the leakage totals with the SRAMs are estimates.
The SPEF holds one extraction, which every corner reads. The SRAMs have no
layout, so LVS traced the metal to their LEF pins and the DRC took them as
black boxes. The global route ends with 2 gcell edges over the adjusted
capacity, which stand open in ``signoff/pending`` (``runs/grt_fence.rst``,
section 3); the release bars of the sign-off command do not judge that
item.
