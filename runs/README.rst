====
Runs
====

1. Synthesis by unit
====================

The block is synthesized at SS with LVT, RVT and SLVT cells, every register
kept under its RTL name, and the units of the top level kept as modules. The
table below gives the cells of each unit in a synthesis of the full RTL at
K = 6, with the plan's estimate beside it. Flops are counted before the scan
swap, and the 10 SRAMs apart from the cells. Taps, buffers, the clock tree and
repair come later.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Planned cells
   * - ``u_combiner_a``
     - 7,001
     - 1,049
     - 977.8
     - 7,000
   * - ``u_combiner_b``
     - 6,949
     - 1,049
     - 975.9
     - 7,000
   * - ``u_issue``
     - 832
     - 247
     - 116.8
     - 
   * - ``u_composite``
     - 686
     - 178
     - 101.0
     - 
   * - ``u_envelope``
     - 2,054
     - 173
     - 260.7
     - 1,500
   * - ``u_gain_tables``
     - 3,134
     - 842
     - 465.8
     - 2,500
   * - ``u_taps``
     - 22,502
     - 2,445
     - 3,180.5
     - 20,000
   * - ``u_im3``
     - 18,743
     - 1,875
     - 2,498.8
     - 16,000
   * - ``u_output``
     - 706
     - 147
     - 102.1
     - 2,000
   * - ``u_obs_filter_a``
     - 5,707
     - 1,048
     - 809.9
     - 4,500
   * - ``u_obs_filter_b``
     - 5,688
     - 1,048
     - 811.4
     - 4,500
   * - ``u_capture``
     - 1,511
     - 450
     - 227.5
     - 1,500
   * - ``u_regs``, ``u_core_ctrl``, reset synchronizers
     - 3,218
     - 989
     - 467.6
     - 3,500
   * - Top-level glue
     - 60
     - 0
     - 4.0
     - 
   * - Total
     - 78,791
     - 11,540
     - 10,999.8
     - 71,000

At K = 6, the first placement of this RTL, made by the flow of the commit
titled "Add constraints by mode, the flow through placement, sign-off set-up
and CI" in a run that was given no name, held 87,921 standard cells after
repair beside 5,355 taps and end caps, against the plan's 84,000. The
released layout (run ``release_1_0``, K = 4) holds 83,186 placed cells.
``make synth`` writes the current table to
``build/dpd/reports/1_synth_units.txt``.

On an earlier version of the same RTL, barring the full adder cell FAx1 gave
97,412 cells (13,045 um2) against 78,803 with it, and a placed setup WNS of
-54 ps against -72 ps, but a TNS of -27.7 ns against -6.9 ns. The cell is
kept, since its weak drive costs only on the worst paths of the reduction
stages, which the RTL can split.

2. Layout runs
==============

Each layout run that decided something is listed below, with the stage it
reached and its figures at the slow corner for setup and the fast corner for
hold. Setup is given without the test ports, whose budgets section 3 of the
first-route record explains. Overflow counts the tracks over the adjusted
capacity of global routing. It is a figure of the flow and not a target
(Emory-DPD Specification, section 15.4), and each release's overflow stands
in ``signoff/pending`` as an open flow item. Area is the standard-cell and
macro area from the router. The last row gives the sign-off command's own
timing of the extracted layout, where the others give the router's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - ``layout_first_cts``
     - Clock tree
     - -212.3
     - 
     - 1.0
     - 
     - 
     - 24,830
   * - ``layout_first_route``
     - Routed, extracted
     - 40.6
     - 0.0
     - -29.9
     - 121
     - 6
     - 25,148
   * - ``signoff_first``
     - Whole sign-off run
     - 27.4
     - 0.0
     - 12.1
     - 168
     - 6
     - 25,301

   * - ``layout_k4_route``
     - Routed, extracted
     - 47.5
     - 0.0
     - -18.4
     - 153
     - 6
     - 24,283
   * - ``layout_closure``
     - Whole sign-off run
     - 25.1
     - 0.0
     - 14.0
     - 273
     - 0
     - 24,285
   * - ``placed_bound``
     - Whole sign-off run
     - 17.8
     - 0.0
     - 14.1
     - 278
     - 0
     - 24,289
   * - ``grt_fence``
     - Global route
     - 16.4
     - 0.0
     - 15.1
     - 2
     - 
     - 24,155
   * - ``grt_pass``
     - Whole sign-off run
     - 9.8
     - 0.0
     - 13.5
     - 2
     - 0
     - 24,159
   * - ``release_1_0``
     - Release run, clean clone
     - 9.8
     - 0.0
     - 13.5
     - 2
     - 0
     - 24,159
   * - ``eco_clip_count``
     - Release 1.1 ECO, whole sign-off run
     - 9.8
     - 0.0
     - 13.7
     - 175
     - 0
     - 24,202
   * - ``release_1_1``
     - Release run of both releases, clean clone
     - 9.8
     - 0.0
     - 13.7
     - 175
     - 0
     - 24,202
   * - ``full_rate_bench``
     - Bench change, whole sign-off runs of both releases
     - 9.8
     - 0.0
     - 13.7
     - 175
     - 0
     - 24,202
   * - ``grade_first``
     - Release 2.0 at 678 ps, final, the flow's timing
     - 4.1
     - 0.0
     - 13.5
     - 91
     - 0
     - 24,162
   * - ``grade_bands``
     - Release 2.0, whole sign-off run, SIGNOFF FAIL
     - 5.8
     - 0.0
     - 13.3
     - 22
     - 0
     - 24,022
   * - ``grade_pass``
     - Release 2.0, whole sign-off run
     - 7.0
     - 0.0
     - 12.8
     - 15
     - 0
     - 23,841
   * - ``release_2_0``
     - Releases 1.0, 1.1 and 2.0, release run of a clean clone (2.0 shown)
     - 7.0
     - 0.0
     - 12.8
     - 15
     - 0
     - 23,841
   * - ``grade_west``
     - Release 2.0, wider west column, whole sign-off run, SIGNOFF FAIL
     - 7.3
     - 0.0
     - 12.8
     - 15
     - 0
     - 23,916
   * - ``grade_west_wide``
     - Release 2.0, west column 8.5 um wider, whole sign-off run
     - 7.5
     - 0.0
     - 13.3
     - 9
     - 0
     - 23,931
   * - ``release_2_0_wide``
     - Releases 1.0, 1.1 and 2.0, release run of a clean clone (2.0 shown)
     - 7.5
     - 0.0
     - 13.3
     - 9
     - 0
     - 23,931
   * - ``spare_first``
     - Release 2.1, spares after global placement, global route
     - 16.7
     - 0.0
     - 15.1
     - 10
     - 
     - 
   * - ``spare_grid``
     - Release 2.1, spares on legal places, whole sign-off run, SIGNOFF FAIL
     - 6.8
     - 0.0
     - 13.0
     - 7
     - 0
     - 24,252
   * - ``spare_pass``
     - Release 2.1, slew repair in the ECO, whole sign-off run
     - 6.8
     - 0.0
     - 13.0
     - 7
     - 0
     - 24,252
   * - ``release_2_1``
     - Releases 1.0 to 2.1, release run of a clean clone (2.1 shown)
     - 6.8
     - 0.0
     - 13.0
     - 7
     - 0
     - 24,252
   * - ``fix_first``
     - Release 2.2, mended RTL, whole sign-off run, SIGNOFF FAIL
     - 6.3
     - 0.0
     - 12.8
     - 3
     - 0
     - 24,195
   * - ``fix_pass``
     - Release 2.2, 10 ps margin in the ECO, whole sign-off run
     - 10.8
     - 0.0
     - 12.8
     - 3
     - 0
     - 24,195
   * - ``release_2_2``
     - Releases 1.0 and 2.2, release run of a clean clone (2.2 shown)
     - 10.8
     - 0.0
     - 12.8
     - 3
     - 0
     - 24,195

The records are ``runs/layout_first_route.rst`` for the first two rows and
``runs/signoff_first.rst`` for the third, all at K = 6. The last row is the
K = 4 layout of ``runs/tap_count.rst``, with the router's own extraction;
its worst hold misses start at ``scan_in`` ports, and a few register paths
from ``u_core_ctrl`` miss by up to 9 ps by that extraction. The router's
figures of that row were later found to come from the wires of the session
rather than from the extraction, which read the register paths at +16.8 ps.
The row ``layout_closure`` is the whole sign-off run of
``runs/layout_closure.rst``, after leakage recovery and the ECO. The run
``layout_pass`` of the same record gave the same figures and SIGNOFF PASS.
The row ``placed_bound`` (``runs/placed_bound.rst``) is the layout rebuilt
with the cells legalized before setup repair at placement, which took placed
setup on ideal clocks from -209.3 to +12.4 ps, and with the faster leakage
recovery. It also ended SIGNOFF PASS. The rows ``grt_fence`` and
``grt_pass`` (``runs/grt_fence.rst``) are the layout with the east region
fenced at global placement and the route adjustments derived from the
straps: the first gives the router's figures at the end of the grt stage,
the second the whole run on the layout whose ECO also sizes up slow clock
buffers. The row ``release_1_0`` (``runs/release_1_0.rst``) is the release
run of a clean clone under the release bars, with the same figures. The row
``eco_clip_count`` (``runs/eco_clip_count.rst``) is release 1.1, the
clipping counter made as an ECO on the release 1.0 database; its overflow
is that of the ECO's incremental global route, in the channel beside the
new core control logic. The row ``release_1_1`` (``runs/release_1_1.rst``)
is the release run of a clean clone that rebuilt release 1.0 exactly and
signed off both releases. The row ``full_rate_bench`` (``runs/full_rate_bench.rst``) is
the sign-off of both releases with the full-rate workload in the bench and
every run passing at 0.678 ns as well; the layouts are those of
``release_1_1``, and release 1.0's figures are unchanged. The rows ``grade_first``,
``grade_bands`` and ``grade_pass`` (``runs/grade_layout.rst``) are release
2.0, release 1.1's RTL at 678 ps: the first layout with release 1.0's
settings, the layout with read bands at global placement, whose sign-off
failed on port skew and static drop, and the kept layout with wider M5
strap pitch, bands for lags 0 and 1 and repeated sizing of slow tree
buffers. Their overflow stood open under ``grade_grt_overflow``, which now
gives that of ``grade_west_wide``. The row
``grade_west`` (``runs/grade_west.rst``) is a layout with the west column
4 um wider and spreading at the overflowing edges, which held every region
under 65% but failed the static drop (2.90%) in the strip beside bank 0, so
it was not kept; its overflow is 13 edges over by 15 tracks. The row
``release_2_0`` (``runs/release_2_0.rst``) is the release run of a clean
clone that rebuilt release 1.0 exactly and the grade as in ``grade_pass``,
and gave SIGNOFF PASS for all three configurations under the release bars.
The grade's floorplan check passed there only because ``signoff/pending``
listed the capture region's density (``grade_region_density``, 69.2%), so
that layout of the grade was not signed off. The row
``grade_west_wide`` (``runs/grade_west_wide.rst``) is the layout with the
west column 8.5 um wider, so that a strap pair feeds the strip beside bank
0 from each side, and three rounds of spreading: every region holds at most
62.3%, the static drop is 1.88%, and 8 edges of overflow stay an open flow
item. The row ``release_2_0_wide`` (``runs/release_2_0_wide.rst``) is the
release run of a clean clone with that layout, which rebuilt release 1.0
exactly and gave SIGNOFF PASS for all three configurations under the
release bars. Every project check of the targets passed, and only the
overflow of each release passed as listed, so releases 1.0, 1.1 and 2.0 are
signed off. The attempts G1 to G12 (``runs/grade_via_gaps.rst``) took the
via stacks out of the strap columns where that overflow lies, or held the
table word registers higher in the channel, and took the overflow at global
routing to 1 to 12 edges, none to 0. They are not in the table, since none
was signed off. The rows ``spare_first``, ``spare_grid`` and ``spare_pass``
(``runs/spare_grid.rst``) are release 2.1, release 2.0 with 99 clusters of
spare cells. The first placed the clusters on global places and failed the
spare check's count (2.07%), the second on legal places at a 30 um grid and
failed sign-off on one slew at SS (343 ps against 320), and the third,
whose ECO also repairs slew, gave SIGNOFF PASS with every project check
passing and 6 edges of overflow open as ``spare_grt_overflow``. The row
``release_2_1`` (``runs/release_2_1.rst``) is the release run of a clean
clone that rebuilt release 1.0 exactly and the layouts of releases 2.0 and
2.1 as in ``grade_west_wide`` and ``spare_pass``, and gave SIGNOFF PASS for
all four configurations under the release bars, so release 2.1 is signed
off. The rows ``fix_first`` and ``fix_pass`` (``runs/fix_pass.rst``) are
release 2.2, release 2.1 with three RTL faults mended and laid out again.
The first failed sign-off on a bench fault that planted nothing and the
route check on -0.4 ps in the functional mode, and the second, whose
repair on extracted wires works to a 10 ps margin, gave SIGNOFF PASS with
every project check passing and 3 edges of overflow open as
``fix_grt_overflow``. The row ``release_2_2`` (``runs/release_2_2.rst``) is the
release run of a clean clone that rebuilt release 1.0 exactly and release
2.2 as in ``fix_pass``, and gave SIGNOFF PASS for both configurations under
the release bars, so release 2.2 is signed off.
