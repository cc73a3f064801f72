.. ============================================================================
.. release_2_0_wide.rst : release run with the grade_west_wide layout
.. ============================================================================

================================
Release run release_2_0_wide
================================

The run ``release_2_0_wide`` is the release run of all three releases with
the grade's layout of run ``grade_west_wide``. The repository was cloned
afresh at the commit titled "Record run grade_west_wide: whole sign-off run
with --record gives SIGNOFF PASS dpd_1475 ...", and built by ``make
release`` alone, with 8 threads, in an empty ``build/`` and with an empty
HOME. The target runs the same steps as in run ``release_2_0``
(``runs/release_2_0.rst``): release 1.0 from synthesis with its checksum
check, the ECO of release 1.1 on that database, release 2.0 from synthesis
at 678 ps with its pin check, and the sign-off command with ``--release``
and the project's checks for each.

1. Verdicts
===========

The sign-off command ended as below for the three configurations.

::

    release 1.0 rebuilt exactly
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_eco: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS dpd_1475: 31 passed; not applicable: lock, antenna, levels

``make release`` ended with exit 0 after 9,061 s (151 minutes). The run
took 22 minutes longer than ``release_2_0`` because other layout runs
shared the machine during it (CI, attempts G1 to G7 of
``runs/grade_via_gaps.rst`` and a rebuild of release 1.0). The grade's
final DEF equals the one of run ``grade_west_wide`` byte for byte. The
``record`` check of each configuration compared its figures with
``runs/signoff.csv`` and passed (18 of 18 items each).

==============================  ===============  ===============  ===============
Figure                          Release 1.0      Release 1.1      Release 2.0
==============================  ===============  ===============  ===============
Clock                           709 ps           709 ps           678 ps
Setup at SS, func (ps)          +9.8             +9.8             +7.5
Setup at SS, shift (ps)         +239.5           +222.7           +251.1
Hold, worst corner (ps)         +13.5            +13.7            +13.3
Port skew, either mode (ps)     27.1             28.3             30.5
Static drop, VDD (%)            1.69             1.69             1.88
Placed cells                    83,186           83,589           82,934
Power on the workload (mW)      117.6            117.6            121.7
Power workload (ns)             26,473           26,533           80,943
DRC violations                  0                0                0
==============================  ===============  ===============  ===============

The grade's power check reads the full-rate run: its item names
``test=fullrate,cases=cases`` and its ``workload_ns`` is 80,943 ns.

2. Project checks
=================

Each release passed the views check, the floorplan check, the route check
of both modes, the equivalence check (EQUIVALENT, exit 0), the scan shift
through all 32 chains (10,528 flops in release 1.0, 10,548 in releases 1.1
and 2.0), the four-state check, the clock report and the Vt mix (SLVT
14.6%, 14.8% and 18.6%; RVT 63.6%, 63.4% and 58.7%). ``grade/pins.def``
equals the pins of the rebuilt release 1.0 final DEF. The grade's floorplan
check passed every region, the capture region's density among them. Three
items passed only as listed in ``signoff/pending``, the global-route
overflow of each release: ``grt_overflow`` (2 edges), ``eco_grt_overflow``
(144 edges) and ``grade_grt_overflow`` (8 edges).

3. CI
=====

``.ci/run`` on a clean clone of the same commit, with an empty HOME and
``CI=true``, passed in 881 s (15 minutes) at 8 threads, while this run went
on beside it.

4. Not run
==========

``lock`` was not applicable, since the clone stood where no locked copy of
the limits lies beside it; the limits files of the clone are the locked
ones, unchanged. The layout pictures were not drawn again; the committed
ones come from the same layouts.
