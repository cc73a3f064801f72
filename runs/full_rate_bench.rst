.. ============================================================================
.. full_rate_bench.rst : full-rate workload and the bench at 0.678 ns
.. ============================================================================

=====================
Run full_rate_bench
=====================

1. Cause
========

The ``workload`` run paces each band at 4.5 cycles a sample on average, so
its rate at the DAC port is 1,253.6 MS/s at 709 ps and would be 1,310.9
MS/s at 678 ps (design review S-1). A speed grade at 678 ps must show
1,474.56 MS/s with the bench unchanged, and its power activity must be the
radio's full rate. This run adds a full-rate workload to the benches of both
releases, runs the whole bench at 0.678 ns, pins the lag of CLIP_COUNT, and
renews the sign-off record of both releases. No RTL, netlist, constraint or
layout changed.

2. Full-rate workload
=====================

The ``fullrate`` run now plays case ``full_rate``: 2,000 pairs of
full-scale random data on both bands and on the observation input, both
bands every 4 cycles with band B one cycle late, tables in both banks, IM3
coefficients and offsets set, a capture of W = 64 started near pair 900,
and an apply with a bank swap near pair 1,000 that changes offsets, shift,
coefficients and OBS_DELAY, which the capture runs through. The composite
register takes a sample at every edge. The run checks all 8,000 outputs
against the model and their edges against the issue rule, checks that
``dac_valid`` has no gap, compares the 128 samples of each capture memory,
and prints ``FIGURE full_rate_msps``, which must be at least 1,000 /
``period_ns``. Its former segments (case ``basic`` at 4-cycle spacing with
skews of 0, 3 and -2) moved to ``skew``, since the sign-off command allows
twelve runs. The figures are listed below.

=================================  ==============  ==============
Figure                             0.709 ns        0.678 ns
=================================  ==============  ==============
``full_rate_msps``                 1,410.4         1,474.9
``composite_msps`` (``workload``)  1,253.6         1,310.9
Named pair of the apply            1,002           1,003
First pair of the capture          903             903
=================================  ==============  ==============

Of the 8,000 outputs of the named stream, about 3,000 have a part at a
saturation limit (the case's ``clip.hex`` gives 3,069 for stream 2). The
case is drawn like ``fullscale``, whose 16,000 output parts have 3,258 at a
limit, so the full-rate activity sees the same clipping as the ``workload``
run's.

3. The bench at 0.678 ns
========================

At 0.678 ns the first full run of the release 1.0 bench failed ``apply``
and ``capture``::

    ERROR at 25218.217 ns: apply: named pair 60 outside the case window 16 to 39
    ERROR at 40844.915 ns: capture apply, band B disabled: named pair 51 outside the case window 16 to 39

An apply is set up on the first falling ``pclk`` edge after its earliest
cycle at which the cycle count, taken modulo the band period, has the wanted
offset. A ``pclk`` cycle holds 14.749 cycles at 0.678 ns, so that phase
moves by a quarter cycle a ``pclk`` cycle and the wanted offset can take
twenty ``pclk`` cycles, about 60 pairs, to come round. At 0.709 ns (14.104
cycles) it comes within a few. Each access that must meet a phase now picks
the start of its traffic, within one band period, so that the first
``pclk`` edge after its earliest cycle is already at that phase. Where that
edge was already right the traffic starts where it did before, so most
runs at 0.709 ns are unchanged. The other figures that depend on the
period were read: reset lengths are in ns, the watchdog and the APB time-out
are far above both periods, and the ``workload`` bound is the radio's
1,228.8 MS/s. ``make bench PERIOD=0.678`` runs both releases' benches, and
all 24 runs passed at both periods (``tb/README.rst``, section 3).

The same 24 runs passed in the four-state simulator at both periods, with
the same figures (``make -C tb sim PERIOD=0.678`` for release 1.0, and
``make -C build/dpd_eco/src/tb sim PERIOD=0.678
SIM_MK=$PWD/tools/bench.mk`` after ``make eco-src`` for release 1.1, and
both again at 0.709 ns); each set of twelve took under 10 s.

4. CLIP_COUNT lag
=================

The release 1.1 bench took the read edge H from CLIP_COUNT itself, so a
count one edge late passed (``runs/eco_clip_count.rst``, section 6). H now
comes from OBS_COUNT. The Emory-DPD Interface, section 3.2, now states that
OBS_COUNT moves at the edge after the one that takes an observation sample,
as the RTL of both releases does, so a read of v while a sample is taken at
every edge is sampled two edges after the edge of sample v - 1. Four reads
of OBS_COUNT, each followed by a read of CLIP_COUNT at the same clock phase
in a stream that clips at every edge, gave H at 3 edges after the setup
edge at both periods, and each CLIP_COUNT read left out exactly the sample
at H. The planted fault ``clip_count_late`` (the counter fed by a copy of
the clip flag one edge later) fails the ``clip`` run::

    ERROR at 3838.217 ns: CLIP_COUNT lag: a read sampled at H = setup edge + 3 left out the clipped sample at setup edge + 2, so the count changes 1 edges after dac_valid rises
    ERROR at 13778.217 ns: after the clipped stream: CLIP_COUNT reads 0x00002d23, expected 11554

The fault ``dac_valid_gap`` drops ``dac_valid`` for one cycle after 6,000
outputs back to back and loses that sample. Only ``fullrate`` reaches it
(``tx_ties`` has 4,096 back to back), and it fails there on the output
count, the data, the gap and the rate::

    ERROR at 50198.217 ns: full_rate, named pair 1002: 7999 DAC outputs, expected 8000
    ERROR at 50258.217 ns: full_rate: DAC output 6000 came 2 edges after output 5999, not back to back
    check full-rate rate FAILED with 1 errors

``workload``, ``skew`` and ``ties`` passed with it. Both faults stand in
``signoff/dpd_eco.toml``, and its ``faults`` check passed 6 of 6.

5. Sign-off of the bench change
===============================

Both configurations were signed off in whole runs with ``--record`` on the
release databases, which this change does not touch, with the new bench and
the tree of the commit titled "make bench runs both releases' benches at
PERIOD, ...". Both ended SIGNOFF PASS::

    SIGNOFF PASS dpd: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dpd_eco: 31 passed; not applicable: antenna, levels, record

The checks that the bench feeds are listed below.

============================  =======================  =======================
Check                         Release 1.0 (``dpd``)    Release 1.1 (``dpd_eco``)
============================  =======================  =======================
bench, 12 runs on the RTL     pass, 9.6 s              pass, 10.9 s
gatesim, both netlists        24 of 24                 24 of 24
coverage, lines and branches  100%, 100%               100%, 100%
mutants, all and control      30 of 30, 20 of 20       30 of 30, 19 of 20
faults                        6 of 6                   6 of 6
power, workload run           117.594 mW               117.646 mW
static IR drop                1.69%                    1.69%
setup at SS, hold             +9.8 ps, +13.5 ps        +9.8 ps, +13.7 ps
============================  =======================  =======================

The one survivor of release 1.1 is mutant 92, the core reset taken out of
the response word's logic alone, which no port can show and which was
listed at the release (``runs/eco_clip_count.rst``, section 6). The
earlier runs of the design, bench, coverage, mutants and faults checks
alone gave the same verdicts. Every recorded figure is what it was, and the
record of ``runs/signoff.csv`` gains ``bench_full_rate_msps`` = 1,410.4 for
both releases. ``make release-1.0-check`` passed on the release 1.0 build,
whose final DEF and netlist are byte-equal to ``runs/release_1_0.sha256``.

6. Equivalence of the ECO netlist
=================================

The project's equivalence check of the ECO netlist against the patched RTL
had ended twice without an answer (``runs/eco_clip_count.rst``, section 7).
The 62 registers that its log named found no partner because they are dead
upper bits of the reference (``u_regs.req_wdata[31:12]``, the top bits of
biased rounding registers and of ``phase_select``), which synthesis removes:
10,662 registers in the reference, 10,600 in the netlist. Release 1.0 has
63 such bits and proved in 22 s. None is in ``u_output``, whose release
cells are unchanged in the ECO netlist apart from one scan input. The cause
was the structure hints. The ECO netlist is release 1.0's synthesis with
cones of the patched synthesis spliced in, and the patched synthesis reuses
internal names for other logic (in ``u_output`` only 154 of 581 shared
names keep their cell type), so the search was led to the wrong structure
and stopped with 44,378 compare points undecided.

The third attempt proves it in two steps, as ``make eco-equivalence`` now
runs them. All runs used 8 threads.

================================  ===================  =============  =====  ====  ==============================
Golden                            Candidate            Hints          Time   Exit  Result
================================  ===================  =============  =====  ====  ==============================
patched RTL                       ECO netlist          ECO synthesis  780 s  2     no answer (recorded run)
patched RTL                       ECO netlist          release        600 s  2     no answer (recorded run)
patched RTL                       patched synthesis    ECO synthesis  34 s   0     equivalent, 2,114 points
patched synthesis                 ECO netlist          none           51 s   0     equivalent, 23,210 points
patched synthesis                 ECO netlist, one     none           68 s   1     differs at ``dac_data[0]``
                                  NOR2 made an OR2
================================  ===================  =============  =====  ====  ==============================

``make eco-equivalence`` ran both steps on the release 1.1 build in 57 s
and both ended ``EQUIVALENT (exit 0)``. Given a copy of the ECO netlist
with ``u_output._0983_`` made an OR2, the same target failed at its second
step (``NOT-EQUIVALENT (exit 1)``, make exit 2). The row
``eco_equivalence`` is gone from ``signoff/pending``. The check of release
1.0 (``make equivalence``) still proves its netlist, in 22 s.

7. CI
=====

A run of ``.ci/run`` on a clean clone of the commit titled "Record run
full_rate_bench: both releases SIGNOFF PASS with the full-rate workload
...", with an empty ``HOME``, passed in 1,506 s (25 minutes) at 8 threads.
Its design, bench, coverage and mutants checks of ``signoff/dpd.toml`` and
its design and bench checks of ``signoff/dpd_eco.toml`` passed with the new
bench, each giving ``bench_full_rate_msps=1410.4``; the bench checks took
33 s and 39 s.

8. Not run or open
==================

The gate-level runs of the new bench ran only within the whole
sign-off runs of section 5, at 0.709 ns. The full-rate case is uniform
random data, not a radio signal, and its outputs clip as often as the
``workload`` run's. Its apply is taken at one cycle phase of the 4-cycle
band period, and the capture reads 128 samples of each memory. As for the
``workload`` run, the power activity of ``fullrate`` covers the whole run,
table loading included.
