.. ============================================================================
.. release_2_0.rst : release run of releases 1.0, 1.1 and 2.0
.. ============================================================================

===========
Release 2.0
===========

The run ``release_2_0`` is the release run of all three releases. The
repository was cloned afresh at the commit titled "Record run grade_west:
a west column 4 um wider holds every region under 65% ...", and built by
``make release`` alone, with 8 threads, in an empty ``build/`` and with an
empty HOME. The target rebuilt release 1.0 from synthesis to its views,
checked its final DEF and netlist against ``runs/release_1_0.sha256``, ran
``signoff run signoff/dpd.toml -j 6 --release`` and the project's checks,
built the ECO of release 1.1 on that database and ran
``signoff run signoff/dpd_eco.toml -j 6 --release`` and its checks, then
built release 2.0 from synthesis at 678 ps into ``build/dpd_1475``, checked
``grade/pins.def`` against release 1.0's final DEF, and ran
``signoff run signoff/dpd_1475.toml -j 6 --release`` and the grade's
checks.

1. Verdicts
===========

The sign-off command ended as below for the three configurations.

::

    release 1.0 rebuilt exactly
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_eco: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS dpd_1475: 31 passed; not applicable: lock, antenna, levels

``make release`` ended with exit 0 after 7,732 s (128.9 minutes). The
final DEF and netlist of release 1.0 equal those of the release 1.0 run
byte for byte (``sha256sum --check``), and the grade's final DEF equals the
one of run ``grade_pass`` byte for byte. The ``record`` check of each
configuration compared its figures with ``runs/signoff.csv`` and passed
(18 of 18 items each); every figure below equals that of the recorded run.

==============================  ===============  ===============  ===============
Figure                          Release 1.0      Release 1.1      Release 2.0
==============================  ===============  ===============  ===============
Clock                           709 ps           709 ps           678 ps
Setup at SS, func (ps)          +9.8             +9.8             +7.0
Setup at SS, shift (ps)         +239.5           +222.7           +244.1
Hold, worst corner (ps)         +13.5            +13.7            +12.8
Port skew (ps)                  27.1             28.3             23.3
Static drop, VDD (%)            1.69             1.69             1.88
Placed cells                    83,186           83,589           82,671
Power on the workload (mW)      117.6            117.6            122.0
Power workload (ns)             26,473           26,533           80,943
``bench_full_rate_msps``        1,410.4          1,410.4          1,474.9
DRC violations                  0                0                0
==============================  ===============  ===============  ===============

The grade's power check reads the full-rate run: its ``workload_ns`` is
80,943 ns, the length of the ``fullrate`` run at 0.678 ns.

2. Project checks
=================

Each release passed the views check, the floorplan check, the route check
of both modes, the review figures, the equivalence check (EQUIVALENT, exit
0, for release 1.0's and release 2.0's final netlists against their RTL,
and for release 1.1's synthesized netlist against the patched RTL and its
final netlist against that), the scan shift through all 32 chains (10,528
flops in release 1.0, 10,548 in releases 1.1 and 2.0), the four-state check,
the clock report and the Vt mix (SLVT 14.6%, 14.8% and 23.4%; RVT 63.6%,
63.4% and 56.5%). ``grade/pins.def`` equals the pins of the rebuilt release
1.0 final DEF. Four items passed only as listed in ``signoff/pending``: the
global-route overflow of each release (``grt_overflow``, 2 edges;
``eco_grt_overflow``, 144 edges; ``grade_grt_overflow``, 15 edges) and the
capture region's density of release 2.0 (``grade_region_density``, 69.2%).

3. CI
=====

``.ci/run`` on a clean clone of the same commit, with an empty HOME and
``CI=true``, passed in 968 s (16 minutes) at 8 threads, while this run went
on beside it.

4. Not run
==========

``lock`` was not applicable, since the clone stood where no locked copy of
the limits lies beside it; the limits files of the clone are the locked
ones, unchanged. The layout pictures were not drawn again; the committed
ones come from the same layouts.
