==================================
First Clock Tree and Routed Layout
==================================

1. Design
=========

These runs took the placed block of 78,426 synthesized cells and 11,282 flops
through scan stitching, the clock trees, global and detailed routing, all
with 8 threads, in an experiment folder. The whole flow from the RTL to the
routed DEF took about 4 minutes, and the GDS merge one more.

2. Scan enable
==============

Placement had buffered ``scan_en`` by timing repair into a net of 5,151
buffers and inverters over 14 levels. The scan stage now removes them and
builds a tree of its own: 470 leaf buffers over clusters of 24 flop pins,
40 above them and 4 at the top, behind a buffer at the port, 585 cells in 4
levels. The OR gate that feeds the clock gates' SE pins hangs on the port
buffer. The tree's nets and cells are marked dont_touch, so that later
repairs keep it.

3. Test ports and repair
========================

After the tree was built and the SDC read again, setup at SS read -596 ps,
and repair stopped early with the target judged out of reach. The worst
paths run from ``scan_en`` and ``scan_in`` to the pclk registers and clock
gates, and from pclk chain ends to ``scan_out``::

    355.00  705.51 ^ input external delay
      0.00  705.51 ^ scan_en (in)
                 ...
                1237.25   data arrival time
                 641.29   data required time
                -595.97   slack (VIOLATED)

The test ports have their delays on ``clk`` from the mean clock arrival, so
once the tree stands the launch includes about 350 ps of clk latency, while
the ``set_max_delay 709 -ignore_clock_latency`` between the clocks leaves the
capture side without any. No layout meets such a path. The repair steps now
leave setup from and to the test ports out, and restore it for the reports.
Hold on those ports is still repaired. The same paths fail in sign-off until
the constraints change, for example by giving the pclk chains' ports delays on
``pclk``.

The table below gives setup at SS before and after that change, at the clock
tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, all paths (ps)
     - Setup WNS, register to register (ps)
     - Hold WNS at FF (ps)
   * - Test ports in the repair
     - -349.0
     - -212.3
     - 1.0
   * - Test ports left out
     - -453.8
     - 5.3
     - 6.2

4. SRAM clock pins
==================

Taking the SRAM clock pins off before the tree and tapping them into the
register tree by a search of nearby tree nets left them between 98 ps late
and 18 ps early. The tree builder, given the pins, balanced them with the
registers (277 ps against a mean of 282 ps at SS). The stage now lets it do
so and then moves each SRAM pin to the input net of its driving buffer, once
or twice, until it is at least 33 ps early. At SS that gave 18 to 61 ps
early by the router's estimate, and 22 to 50 ps with extracted wires in
OpenROAD (13 to 30 ps at FF).

5. Routing
==========

Global routing with a 25% adjustment on M2 to M7 ended with 118 gcell edges
121 tracks over the adjusted capacity, all with free tracks, 78 of them in
the tap channel and 16 over bank 1. Over bank 1 the guides hold 22,725 um on
M6 against 9,364 um on M7 and 7,768 um on M5. Detailed routing took 16 s and
left 6 M4 spacing markers, each where a pin at the top edge of one SRAM meets
the obstruction of the SRAM stacked directly on it (two in the capture
columns, two in each bank column). They need a gap between stacked macros in
the floorplan.

6. Result
=========

The table below gives the routed and extracted figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS without test ports (ps)
     - 40.6
     - 233.9
   * - Setup WNS with test ports (ps)
     - -122.3
     - 97.8
   * - Hold WNS (ps)
     - -39.0
     - -29.9

The hold misses run from ``scan_in`` ports to their first flops, which met
hold on the global routes. Standard cells came to 90,124 with 8,139
buffers and 694 clock buffers, and 32.3% SLVT, 27.6% LVT and 40.2% RVT
before recovery. The hold margin of repair was raised from 5 to 15 ps for
the sign-off run.
