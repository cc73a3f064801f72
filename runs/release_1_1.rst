===========
Release 1.1
===========

The run ``release_1_1`` is the release sign-off of both releases. The
repository was cloned afresh at the commit titled "Record the ECO sign-off
(SIGNOFF PASS dpd_eco, 31 passed) in runs/signoff.csv and
runs/eco_clip_count.rst; ...", and built by ``make release`` alone, with 8
threads, in an empty ``build/``. The target rebuilt release 1.0 from
synthesis to its views, checked its final DEF and netlist against
``runs/release_1_0.sha256``, ran ``signoff run signoff/dpd.toml -j 6
--release`` and the project's checks, then built the ECO from the patches
of ``eco/`` on that database, ran ``signoff run signoff/dpd_eco.toml -j 6
--release`` and the project's checks on the ECO database.

1. Verdicts
===========

The sign-off command ended as below for the two configurations.

::

    release 1.0 rebuilt exactly
    SIGNOFF PASS dpd: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS dpd_eco: 31 passed; not applicable: lock, antenna, levels

``make release`` ended with exit 0 after 6,346 s (105.8 minutes). The final
DEF and netlist of release 1.0 equal those of the release 1.0 run byte for
byte (``sha256sum --check``). Every figure of release 1.1 equals that of
the run ``eco_clip_count``: setup at SS +9.8 ps in func and +222.7 ps in
shift, hold +13.7 ps at FF, port skew 28.3 ps, IR drop 1.69%, 83,589 placed
cells, 511 cells added and 1,997 nets rerouted.

2. Project checks
=================

Both builds passed the views check, the floorplan check, the route check in
both modes, the review figures, the scan shift through all 32 chains
(10,528 flops in release 1.0, 10,548 in release 1.1), the four-state check,
the clock report and the Vt mix. Two items passed only as listed in
``signoff/pending``: the global-route overflow of each release
(``grt_overflow``, 2 edges; ``eco_grt_overflow``, 144 edges), and the
project's equivalence check of the ECO netlist, which gave no answer
(``eco_equivalence``; proved since in two steps, ``runs/full_rate_bench.rst``);
the equivalence check of release 1.0 proved its netlist.

3. Not run
==========

``lock`` was not applicable, since the clone stood where no locked copy of
the limits lies beside it; the limits file of the clone is the locked one,
unchanged. ``record`` compared both configurations with
``runs/signoff.csv``. The layout picture was not drawn again for release
1.1. CI runs the release 1.1 bench (41 s on a clean clone for
``make eco-src`` and the design and bench checks) but not the ECO's layout,
whose stages took about 11 minutes here and would take CI past 30 minutes.
