.. ============================================================================
.. release_2_1.rst : release run of releases 1.0 to 2.1
.. ============================================================================

=======================
Release run release_2_1
=======================

The run ``release_2_1`` is the release run of all four releases. The
repository was cloned afresh at the commit titled "Release 2.1: sign-off
configuration signoff/dpd_2_1.toml ...", and built by ``make release``
alone, with 8 threads, in an empty ``build/`` and with an empty HOME. The
target runs release 1.0 from synthesis with its checksum check, the ECO of
release 1.1 on that database, release 2.0 from synthesis at 678 ps with its
pin check, release 2.1 from release 2.0's netlist with its spare clusters,
and the sign-off command with ``--release`` and the project's checks for
each.

1. Verdicts
===========

The sign-off command ended as below for the four configurations.

::

    release 1.0 rebuilt exactly
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_eco: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS dpd_1475: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS dpd_2_1: 31 passed; not applicable: lock, antenna, levels

``make release`` ended with exit 0 after 10,431 s (174 minutes), 23
minutes longer than ``release_2_0_wide``, for the fourth release. Release
1.0's final DEF and netlist equal the hashes of ``runs/release_1_0.sha256``,
and the final DEFs of releases 2.0 and 2.1 equal those of runs
``grade_west_wide`` and ``spare_pass`` byte for byte. The ``record`` check
of each configuration compared its figures with ``runs/signoff.csv`` and
passed (18 of 18 items each).

The figures of the four releases are listed below.

==============================  ===========  ===========  ===========  ===========
Figure                          Release 1.0  Release 1.1  Release 2.0  Release 2.1
==============================  ===========  ===========  ===========  ===========
Clock                           709 ps       709 ps       678 ps       678 ps
Setup at SS, func (ps)          +9.8         +9.8         +7.5         +6.8
Hold, worst corner (ps)         +13.5        +13.7        +13.3        +13.0
Static drop, VDD (%)            1.69         1.69         1.88         1.97
Placed cells                    83,186       83,589       82,934       87,021
Spare cells                     none         none         none         1,287
DRC violations                  0            0            0            0
==============================  ===========  ===========  ===========  ===========

2. Project checks
=================

Each release passed the views check, the floorplan check, the route check
of both modes, the equivalence check (EQUIVALENT, exit 0), the scan shift
through all 32 chains (10,528 flops in release 1.0, 10,548 in the others),
the four-state check, the clock report and the Vt mix (SLVT 14.6%, 14.8%,
18.6% and 22.0%; RVT 63.6%, 63.4%, 58.7% and 58.8%). ``grade/pins.def``
equals the pins of the rebuilt release 1.0 final DEF. Release 2.1's spare
check passed on its final DEF with every cluster where its placed DEF has
it, and its route check counted the 99 spare flops on their ties apart.
Four items passed only as listed in ``signoff/pending``, the global-route
overflow of each release: ``grt_overflow`` (2 edges), ``eco_grt_overflow``
(144 edges), ``grade_grt_overflow`` (8 edges) and ``spare_grt_overflow``
(6 edges).

3. CI
=====

``.ci/run`` on a clean clone of the commit titled "tools/README: the tool
behind the spare stage, the spare check and map, and the release 2.1
targets", which builds the same layouts, passed in 948 s (16 minutes) at 8
threads with an empty HOME and ``CI=true``, while this run went on beside
it. It took release 1.0 and release 2.1 through detailed routing, and the
spare check passed on release 2.1's placed DEF (1,287 spare cells, 1.67% of
76,859 placed cells, the farthest cell 15.17 um from a cluster).

4. Not run
==========

``lock`` was not applicable, since the clone stood where no locked copy of
the limits lies beside it; the limits files of the clone are the locked
ones, unchanged. The layout pictures and the cluster map were not drawn
again; the committed ones come from the same layouts.
