=========================
First Whole Sign-off Run
=========================

1. Design
=========

``make signoff`` rebuilt the block from the RTL to the GDS in about 4
minutes and ran the whole sign-off in 22 minutes with 6 cores. The layout
holds 91,569 standard cells (12,999 um2) beside the 10 SRAMs, at 67.7%
utilization, with 9,059 buffers, 694 clock buffers and 585 cells in the
``scan_en`` tree. Before recovery 37.6% of the cells are SLVT, 22.9% LVT and
39.5% RVT, against the specification's 28% and 35% after recovery.

2. Verdict
==========

The run ended ``SIGNOFF FAIL``. The checks placement, macros, grid, antenna,
power, ir, drc, lvs, equiv, rtl, gatesim, corners, parasitics, sdc,
constrained and exceptions failed only on rows of the pending list under
which nothing fails any more, and those rows are removed. The open items
are listed below with their figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -392 ps at SS, -72 ps at FF, shift -4.72 ns
     - ``scan_en`` to SE pins, pclk chain ports, 9 chain ends to ``scan_out``
   * - clocks
     - port skew 54 ps at SS, 39 ps at TT (limit 35 ps)
     - ``scan_en`` makes every register a port register
   * - routing
     - 6 M4 spacing markers
     - pins at the top edge of SRAMs stacked without a gap
   * - electrical
     - 5 ports without a buffer
     - ``band_a_valid``, ``band_b_valid``, ``scan_in[13]``, ``scan_in[20]``, ``test_mode``
   * - crossings
     - 980 crossings without an entry
     - no ``[[crossing]]`` entries yet
   * - structure
     - 2 unread inputs
     - ``paddr[0]``, ``paddr[1]``
   * - record
     - no ``runs/signoff.csv``
     - no run recorded yet

3. Timing
=========

Every register path meets setup at SS, the worst by 27 ps
(``u_obs_filter_b.sample_i_3[9]`` to ``imaginary_high_r[22]``), and hold
meets in both modes at every corner, the worst by 12 ps at FF. The setup
misses all start or end at test ports::

    slack max setup -0.392442 u_regs.g_table_word[2].word[22]$_SDFF_PP0_/SE scan_en
    slack max setup -0.334466 u_capture.g_memory[2].u_gate.u_icg/SE         scan_en
    slack max setup -0.065471 u_regs.g_table_word[0].word[23]$_SDFF_PP0_/SI scan_in[20]
    slack max output setup -0.072835 scan_out[14] u_core_ctrl.capture_words[2]$_DFF_P_/QN

The ``scan_en`` tree takes 322 ps from the port to the SE pins with the
extracted wires of sign-off, against about 200 ps by the router's own
extraction, and the SE setup of the scan flop is 67 ps at SS. The port
buffer was sized down to BUFx2 and two load buffers were added before the
tree was marked dont_touch. Paths to pclk registers and clock gates also
carry the 334 ps clk latency of the input delay's reference pin under a
``set_max_delay 709 -ignore_clock_latency``, which no layout meets.

4. Clocks and power
===================

The mean clock arrival at the registers is 334 ps at SS, 245 ps at TT and
194 ps at FF for ``clk``, and 249, 185 and 148 ps for ``pclk``. Skew is
69 ps and the worst clock-pin slew 27 ps. Power on the workload is 118.7 mW,
83.5 mW of it in the SRAMs' fixed figures, and the static drop is 13.2 mV
(1.89%, limit 2.5%).

The project's clock report (``make clock-report``) reads the register
arrivals below, from its own extraction in OpenROAD.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk mean (ps)
     - clk skew (ps)
     - pclk mean (ps)
     - pclk skew (ps)
     - SRAM pins early (ps)
   * - SS
     - 189.7
     - 64.6
     - 178.1
     - 9.6
     - 21 to 50
   * - TT
     - 138.4
     - 43.4
     - 129.1
     - 8.7
     - 16 to 37
   * - FF
     - 109.7
     - 33.4
     - 101.6
     - 7.2
     - 13 to 30

Its latency at SS is 145 ps below the sign-off figure, so its extraction
must be brought in line with the sign-off's before it can stand in for it.
The clock gates arrive about 70 ps before the registers.

5. Not checked
==============

The deck ran on 84 of the die's 418 windows. No leakage recovery has run.
