.. ============================================================================
.. fix_pass.rst : release 2.2, the mended RTL laid out again
.. ============================================================================

=========================
Runs fix_first, fix_pass
=========================

1. First layout (fix_first)
===========================

Release 2.2 is release 2.1 with three faults of the RTL mended: the IM3
coefficient's negated sum -(C_I + C_Q) widened from 17 to 18 bits, a
disabled band's NCO held at zero whether or not pairs are issued, and the
table read-back word kept through a core reset (Emory-DPD Specification,
section 20.1). The faults reach a multiplier, so the release was
synthesized and laid out again rather than made as a metal change on
release 2.1's spares, which hold one flop and nine gates a cluster. The
layout took release 2.1's settings unchanged (``make fix-gds`` at 8
threads, 10 minutes from synthesis to GDS):

.. code-block:: text

    spares: 99 clusters (97 on the grid, 15 grid points left out), 1287 cells, 0 cells beyond the reach, pitch 30.00 um, reach 16.00 um
    placed: setup WNS 5.6 ps, TNS 0.0 ps, hold WNS 28.5 ps
    spreading round 3: 3 edges before, 89 cells padded, 3 edges after
    5_4_route slow  setup WNS    11.1 ps, TNS       0.0 ps, hold WNS    28.2 ps, TNS      0.0 ps
    6_final slow  setup WNS     3.5 ps, TNS       0.0 ps, hold WNS    27.5 ps, TNS      0.0 ps

The whole run (``make fix-signoff SIGNOFF_FLAGS=--record``) failed on one
check of the sign-off command and on one project check:

.. code-block:: text

    FAIL  faults       8 of 9 items passed, 318 s
    SIGNOFF FAIL dpd_2_2 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
    FAIL slack_setup_func_slow        -0.4 ps
    route check: slack_setup_func_slow fails and is not listed

The fault ``im3_sum_17_bits`` planted nothing. It wrote the 17-bit sum as
``18'(17'(a) + 17'(b) + 17'sd2)``, and a sized cast takes its operand at
the cast's own width, so the sum kept 18 bits. The fault now casts the sum
itself to 17 bits, and the ``apply`` run failed on it at the first
coefficient of 0x8000_8000, as it did on release 2.1's RTL. The other two
faults were caught by the ``disabled`` and ``resets`` runs.

The route check times the functional mode with ``scan_en`` and
``test_mode`` held at 0, while the flow's repair on extracted wires times
them free. Its worst path was the widened product itself, from
``u_im3.coef_negative_sum[1][17]``, behind the coefficient clock gate, to
``u_im3.g_term[1].coef_real_low_r[25]``, at -0.35 ps against +3.5 ps in the
flow. The sign-off command read +6.3 ps there. The repair of release 2.2
now works to a 10 ps setup margin (``flow/settings_2_2.tcl``), against 3 ps
in the other releases.

2. Whole run fix_pass
=====================

The layout was built again with the margin (``make fix-gds`` at 8 threads,
from the floorplan on, since the settings changed; every stage before the
ECO gave the same result). The ECO sized 339 cells and added 32, and the
flow's final timing read +8.0 ps. Views, picture and the whole run followed
with ``make fix-views-commit``, ``make fix-picture`` and ``make fix-signoff
SIGNOFF_FLAGS=--record`` (35 minutes). The sign-off run and the project's
checks ended as below:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 391 s
    PASS  faults       9 of 9 items passed, 277 s
    SIGNOFF PASS dpd_2_2: 31 passed; not applicable: antenna, levels, record
    PASS  region_density         every region at most 65%, densest 62.2%
    FLOORPLAN CHECK PASS
    SPARE CHECK PASS
    PASS slack_setup_func_slow        7.2 ps
    OPEN grt_overflow        3 gcell edges over the adjusted capacity by 3 tracks, listed in signoff/pending with 3
    SCAN PASS 32 chains, 10554 flops
    four-state check: pass
    PASS  SLVT 21.9% (at most 28%), RVT 58.0% (at least 35%)

The equivalence of the final netlist with the RTL passed (EQUIVALENT).
The sign-off command's worst setup path at SS runs from the band A rotator
to the composite register's band sum (+10.8 ps), and the route check's
from the widened coefficient product (+7.2 ps). The bench faults failed as
below, each first on the segment written for it:

.. code-block:: text

    im3_sum_17_bits          apply      im3_coef_1: DAC mismatch at sample 2 (pair 0 phase 2): got 0x00180004 expected 0xfff00004
    nco_kept_while_disabled  disabled   restart: DAC mismatch at sample 41 (pair 10 phase 1): got 0x005e0046 expected 0xff8effe3
    table_word_reloaded_...  resets     TABLE_READ of lag 0 address 22 met a core reset 15.5 ns after its setup and ended
                                        44.9 ns after it without pslverr: TABLE_DATA0 reads 0x525f8560

The figures of release 2.1 and release 2.2 are compared below. Port skew
is given in the functional mode, whose bound is 33.9 ps, and in the shift
mode.

=================================  ===================  ===================
Figure                             ``spare_pass``       ``fix_pass``
=================================  ===================  ===================
Synthesized cells                  70,969               70,930
Flops on the scan chains           10,548               10,554
Global route overflow (edges)      6 (7 tracks)         3 (3 tracks)
Densest region after growth        south 64.0%          south 62.2%
Setup at SS, func (ps)             +6.8                 +10.8
Setup at SS, shift (ps)            +239.1               +162.1
Hold, worst corner (ps)            +13.0                +12.8
Port skew at SS, func and shift    15.2, 31.3           14.6, 44.3
Static drop, VDD and VSS (%)       1.97, 1.95           2.06, 1.97
SLVT and RVT after recovery (%)    22.0, 58.8           21.9, 58.0
Placed cells                       87,021               86,111
Spare cells, farthest reach        1,287, 15.15 um      1,287, 15.17 um
Power, full-rate at TT (mW)        122.3                122.3
Wire length (um)                   651,950              667,646
Scan chain lengths (flops)         244 to 341           243 to 338
Router and deck DRC                0, 0                 0, 0
=================================  ===================  ===================

The six more flops are the widened coefficient sum and the widened
registers of its two partial products, in both IM3 terms. Setup in the
shift mode is lower than in release 2.1. Its worst path runs from the
core's response error flag to a table word clock gate of the APB side,
and the cause of the difference was not analyzed, since the mode has
162 ps to spare.
