.. ============================================================================
.. grade_via_gaps.rst : via gaps and a table word fence in the grade
.. ============================================================================

==================================================================
Attempts G1 to G12: via gaps and a table word fence (not adopted)
==================================================================

1. Cause
========

In run ``grade_west_wide`` (``runs/grade_west_wide.rst``) all 8 edges of
overflow are horizontal and lie on the gcell columns of the M5 strap pairs
at x 110.5 and 132.1 um, between y 54 and 66 um, among the nets of the APB
registers and core control. The grade's earlier layouts put their
overflow on the same strap columns (``runs/grade_layout.rst``,
``runs/grade_west.rst``). Each strap pair reaches every M2 rail through a
via stack (V2, V3 and V4), one stack every 0.54 um per net, as read from the
grid's database:

.. code-block:: text

    VDD 110.652 60.21 VIA45_1_2_58_58 M4-M5
    VDD 110.652 60.21 VIA34_1_2_58_52 M3-M4
    VDD 110.652 60.21 VIA23_1_3_36_36 M2-M3
    VSS 110.46  60.48 VIA45_1_2_58_58 M4-M5
    ...

The M4 landings of these stacks take most of the M4 tracks that would
cross the strap column, so a horizontal route there has only M2 between
the rails and M6 between its straps. The overflow follows the strap
columns wherever placement puts the densest wiring.

2. Change tried
===============

The power grid stage gained the setting ``strap_via_gaps``, a list of boxes
inside which the via stacks from the rails to the M5 straps, with their M3
and M4 shapes, are taken out after the grid is built. The rails inside a
box then draw their current from the strap pairs 10.8 um away on either
side, and ``check_power_grid`` still finds every shape connected. Global
routing gained ``spread_growth``, the sites added to the padding of a cell
that a later round of spreading pads again, since the rounds of
``grade_west_wide`` padded the same cells by the same amount and moved
nothing once the edges stopped moving. Both are off by default, so that
release 1.0 and ``grade_west_wide`` build as before.

Each attempt was built from the synthesized netlist of ``grade_west_wide``
to global routing in a build folder of its own at 4 or 6 threads, with the
settings of ``flow/settings_1475.tcl`` and those below. Placement differs
between attempts, because global placement reads the grid's blockages.

=====  ==============================================  ======  ========  =========  ===========
Try    Gaps (strap pair, y from and to in um)          Rounds  Growth    Overflow   Setup, grt
=====  ==============================================  ======  ========  =========  ===========
G1     110.5: 55.5-66.0, 132.1: 53.5-56.5              3       0         2 edges    +10.7 ps
G2     99.7 and 110.5: 55.5-66.0, 132.1: 53.5-56.5     3       0         1 edge     +6.2 ps
G3     99.7, 110.5 and 132.1: 53.5-66.5                3       0         3 edges    +10.7 ps
G4     as G3                                           6       0         2 edges    +10.7 ps
G5     99.7 and 110.5: 55.5-66.0, 132.1: 53.5-66.0     6       0         1 edge     -1.3 ps
G6     as G5                                           6       2         1 edge     -3.8 ps
G7     as G3                                           6       2         3 edges    +10.8 ps
=====  ==============================================  ======  ========  =========  ===========

``grade_west_wide`` itself ends with 8 edges and +14.5 ps at the same point.

3. Result
=========

Every attempt cleared the strap columns that it opened, and its overflow
stood at 1 to 6 edges before spreading and 1 to 3 after it, against 16
and 8 in ``grade_west_wide``. The edges that stay move with each change of
placement, onto the next strap column (G2: x 131.7 um, y 59.3 um) or to
gcells away from any strap (G3 and G4 at x 116.9 um and x 96.3 um, G5 and
G6 at x 127.7 um, each over by one track). More rounds of spreading, with
or without growth, moved the last edge but did not remove it, so no
attempt reached 0. G5 and G6 ended global routing with negative setup
(-1.3 and -3.8 ps), which later repair would have to recover.

G2 was taken on to the GDS: detailed routing and the ECO ended with 0
violations and the flow's final setup at SS read +2.3 ps (+4.2 ps in
``grade_west_wide``), with SLVT at 24.4% and RVT at 56.3% after recovery.
The sign-off command's static drop check alone (``--only ir``, with a copy
of ``signoff/dpd_1475.toml`` whose ``[files]`` name G2's folder) passed:

.. code-block:: text

    drop/VDD 2.1836 % (at most 2.5), 15.3 mV at clkbuf_leaf_19_clk (22.626, 57.51)
    drop/VSS 2.0996 % (at most 2.5), 14.7 mV at clkbuf_leaf_19_clk (22.626, 57.24)

The worst point lies in the west region, far from the gaps, against 1.88%
at the lag 0 bank 0 SRAM in ``grade_west_wide``; the drop at the gaps
themselves was not read apart.

The overflow of the grade is therefore not a matter of one column of via
stacks. The APB registers in the lower channel hold the 256-bit table
staging word (264 flops at x 96 to 118 um, y 51 to 68 um in
``grade_west_wide``), and core control's 256-bit table word register,
loaded from it, drives the write data of all six gain-table SRAMs on both
sides of the channel. Horizontal demand across the channel at that height
therefore stays near capacity wherever the strap columns stand. Spreading
those registers along the height of the SRAMs' pin edges would take that
demand out of one band; section 4 tries it.

4. Table word fence (G8 to G12)
===============================

Global placement gained the setting ``table_word_box``: a box of the
channel inside which it holds the registers of the table word (core
control's ``table_wdata`` and the APB staging word, 520 flops), dropped
before repair like the east fence. It is off by default. Each attempt was
built as above from the synthesized netlist of ``grade_west_wide``, without
via gaps.

=====  ==========================  ======  ========  ===========  ===========
Try    Box (x, y in um)            Rounds  Growth    Overflow     Setup, grt
=====  ==========================  ======  ========  ===========  ===========
G8     96 to 154, 85 to 170        3       0         2 edges      +8.1 ps
G9     96 to 154, 70 to 130        3       0         12 edges     -3.9 ps
G10    as G8                       5       2         3 edges      -44.7 ps
G11    as G8                       6       0         1 edge       -6.6 ps
G12    as G8, via gap at 132.1     6       0         5 edges      -9.1 ps
=====  ==========================  ======  ========  ===========  ===========

In G8 the registers spread over y 85 to 157 um and no edge is left in the
band between y 50 and 70 um, which confirms that band's cause. Its two
edges lie at (131.7, 73.0) um on a strap column and at (149.3, 22.8) um in
the south region. In G9 the registers pile up at the fence's lower edge and
the overflow follows them (11 edges at y 69 to 75 um). More rounds with
growing padding (G10) padded the same cluster harder, left 3 edges and
cost 53 ps of setup at global routing, so growth is not a fix. Three more
rounds without growth (G11) took G8 from 2 edges to 1 and its setup at
global routing to -6.6 ps, and a via gap from y 66 to 80 um on the strap
pair at x 132.1 um, where G8's edge lay (G12), moved placement again and
left 5 edges.

5. Not done
===========

No attempt was signed off, and G2 alone had its static drop read. G8 was
not taken past global routing. The gap boxes and the fence box are set by
hand from the overflow of ``grade_west_wide``, so they would not follow a
later move of the strap grid or the channel. ``grade_west_wide`` stays the
grade's layout, and ``grade_grt_overflow`` stays open with its 8 edges.
