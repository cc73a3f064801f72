.. ============================================================================
.. release_2_2.rst : release run of releases 1.0 and 2.2
.. ============================================================================

=======================
Release run release_2_2
=======================

The run ``release_2_2`` is the release run of releases 1.0 and 2.2. The
repository was cloned afresh at the commit titled "Release 2.2: record run
fix_pass ...", and built by ``make release`` alone, with 8 threads, in an
empty ``build/`` and with an empty HOME. The target runs release 1.0 from
synthesis with its checksum check, release 2.2 from its own synthesis at
678 ps with its pin check, and the sign-off command with ``--release`` and
the project's checks for each. Releases 1.1, 2.0 and 2.1 are no longer part
of the target.

1. Verdicts
===========

The sign-off command ended as below for the two configurations.

::

    release 1.0 rebuilt exactly
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels
    grade/pins.def equals the pins of build/dpd/6_final.def
    SIGNOFF PASS dpd_2_2: 31 passed; not applicable: lock, antenna, levels

``make release`` ended with exit 0 after 6,244 s (104 minutes), against
174 minutes for the four releases of ``release_2_1``. Release 1.0's final
DEF and netlist equal the hashes of ``runs/release_1_0.sha256``, and release
2.2's final DEF and netlist equal those of run ``fix_pass`` byte for byte.
The ``record`` check of each configuration compared its figures with
``runs/signoff.csv`` and passed (18 of 18 items each). The bench faults of
release 2.2 failed the bench as in ``fix_pass`` (faults 9 of 9).

The figures of the two releases are listed below.

==============================  ===========  ===========
Figure                          Release 1.0  Release 2.2
==============================  ===========  ===========
Clock                           709 ps       678 ps
Setup at SS, func (ps)          +9.8         +10.8
Hold, worst corner (ps)         +13.5        +12.8
Static drop, VDD (%)            1.69         2.06
Placed cells                    83,186       86,111
Spare cells                     none         1,287
DRC violations                  0            0
==============================  ===========  ===========

2. Project checks
=================

Each release passed the views check, the floorplan check, the route check
of both modes (setup in the functional mode +6.5 and +7.2 ps by the
project's own timing), the equivalence check (EQUIVALENT, exit 0), the
scan shift through all 32 chains (10,528 flops in release 1.0 and 10,554
in release 2.2), the four-state check, the clock report and the Vt mix
(SLVT 14.6% and 21.9%, RVT 63.6% and 58.0%). ``grade/pins.def`` equals the
pins of the rebuilt release 1.0 final DEF. Release 2.2's spare check passed
on its final DEF with every cluster where its placed DEF has it. Two items
passed only as listed in ``signoff/pending``, the global-route overflow of
each release: ``grt_overflow`` (2 edges) and ``fix_grt_overflow`` (3
edges).

3. CI
=====

``.ci/run`` on a clean clone of the same commit passed in 926 s (15
minutes) at 8 threads with an empty HOME and ``CI=true``, while this run
went on beside it. It took releases 1.0 and 2.2 through detailed routing,
and the spare check passed on release 2.2's placed DEF.

4. Not run
==========

``lock`` was not applicable, since the clone stood where no locked copy of
the limits lies beside it; the limits files of the clone are the locked
ones, unchanged. The layout picture was not drawn again; the committed one
comes from the same layout. Releases 1.1, 2.0 and 2.1 were not built or
signed off in this run; their last release run is ``release_2_1``.
