.. ============================================================================
.. signoff_k4.rst : whole sign-off run of the K = 4 layout
.. ============================================================================

================================
Sign-off Run of the K = 4 Layout
================================

1. Result
=========

``make signoff`` on the routed K = 4 layout ended ``SIGNOFF OPEN``: 24 checks
passed, among them bench, gatesim, coverage, mutants, equiv, rtl, structure,
placement, macros, grid, power, ir, drc, lvs, sdc, constrained and exceptions.
Every failure is on ``signoff/pending``. The lines below are from its report::

    OPEN  slack     setup/func/SS: -0.44898 ns, scan_en to u_regs.g_table_word[0].u_gate.u_icg/SE
    OPEN  slack     setup/shift/SS: -4.8511 ns, scan_in[9] to u_regs.u_event_sync.stage1[0]/SI
    OPEN  clocks    port_skew/func/SS/clk: 0.08229 ns (at most 0.03545)
    OPEN  routing   rules/Metal_Spacing/M4: 6
    OPEN  crossings unlisted/func: 14 crossings, test_mode (clk) to u_regs.u_gate_request.u_icg.SE (pclk)
    figures: synth_cells=73264 power_mw=118.45 hold_slack_ns=0.012918

2. Diagnosis
============

Every setup miss starts at a test port. ``scan_en`` reaches every scan flop
and clock gate through a tree of about 320 ps, against a port budget of
about 267 ps after the clock latency, so it also makes every register a port
register for the skew check. The pclk scan chain's ports are timed on clk
across a 709 ps bound, which no layout meets. The spacing markers sit where a
pin at the top edge of one SRAM meets the SRAM stacked on it. The
``[[crossing]]`` entries written for this run cleared the handshake and reset
crossings and the unread-input listing cleared structure.

3. Next
=======

Time ``scan_en`` and ``test_mode`` by case analysis in the functional mode and
the pclk chain's ports on pclk, buffer the four ports, leave a gap between
stacked SRAMs, end no chain on an APB register that feeds a scan output across
clocks, and recover leakage. Before recovery 33.6% of the cells are SLVT and
41.0% RVT.
