=======================
Emory-DPD Design Review
=======================

1 Findings
==========

Emory-DPD is the dual-band predistortion actuator of one transmit chain,
hardened as one flat level on ASAP7 at 709 ps. Before design work its plan
was reviewed against the requirements by working concrete cases through it
step by step, and every fault that a case could show was fixed. The
findings are listed below, each with the test or flow stage that covers it.
Testbench runs are named by their ``+test`` name. Findings DR-11 to DR-13
still held for the fixed plan and are fixed in the Emory-DPD Specification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Band A valid at cycles 0, 4 and 9, band B at 2, 6 and 11 (4.59 cycles
       a band sample). Pair 0 issues its phases in cycles 3 to 6, but A(1)
       overwrites the single input register of band A at cycle 4, so phases
       2 and 3 use the wrong history and samples of different index are
       summed. No rule covered a disabled band, a lost valid or a gap of
       less than four cycles.
     - serious
     - A FIFO of four samples for each band. Phases are issued only when
       every enabled band holds a sample, and a disabled band adds zero and
       is not waited for. A full FIFO drops the sample and sets a sticky
       overrun flag, and an underrun is flagged. The reference is captured
       at the FIFO output.
     - ``skew``, ``disabled``, ``overrun``, ``fullrate``
   * - DR-2
     - With a valid every cycle, an apply loads every field at edge t, but
       the offset is used before S0, the envelope shift at S3 and the IM3
       coefficients at S5. Samples in flight from t - 5 to t + d - 1 see a
       mix of old and new fields, and the bank swap, in a handshake of its
       own, lands up to 28 samples away from the coefficients of the same
       adaptation step. The model cannot be bit-exact to that.
     - serious
     - The apply is accepted between pairs and names pair P. Every field
       acts from sample 4P, each stage loading its copy by a strobe delayed
       by its depth, and the bank swap is a field of the apply.
     - ``apply``, at each cycle offset of a band period
   * - DR-3
     - The NCO accumulators, interpolator and decimator histories, x(n - 1)
       to x(n - 5) and a(n - 1), a(n - 2) had no reset. From a random start
       the phase is wrong for good and the first DAC words use random
       history. Clock gates opened only on valids and APB writes, which
       reset holds off, so a synchronous reset never reached gated registers
       and ``irq`` could stay unknown.
     - serious
     - Every register whose old value reaches an output is reset to the
       model's start state, and the clock gate of every register with a
       reset includes the reset in its enable.
     - ``reset_start``, ``resets``, and the four-state simulation with
       valids and APB idle through reset
   * - DR-4
     - Reference A at cycles 0, 5 and 9 and decimated observation A at 2, 7
       and 11. A trigger at cycle 1 pairs r1 with o0 and one at cycle 3 pairs
       r1 with o1, a shift of 3.3 ns between captures. With band B disabled
       its memory never fills, the capture never ends, and a read-out that
       waits for idle hangs APB.
     - serious
     - The reference capture starts at the next pair and the observation
       capture by index (DR-11). Each memory has its own done flag, the
       memories of a disabled band are skipped, and a read-out during a
       capture ends with ``pslverr``.
     - ``capture``
   * - DR-5
     - ``rst_n`` held 15 ns during a table write. The core leaves reset near
       17 ns and carries out the still-held write at 18.4 ns, while the APB
       side sees the core reset at 20 ns and ends the access with
       ``pslverr``. The word is written but an error is reported. After
       ``presetn`` rises a master may start an access before the APB logic
       leaves reset, and that access is lost.
     - moderate
     - Handshakes are four-phase and reset low, and the core accepts a
       request only after seeing it low once since its reset. ``pready``
       stays low until the synchronized APB reset has ended. Each reset lasts
       at least 40 ns (4 ``pclk``, 57 ``clk`` cycles), and the Emory-DPD
       Interface states the outcome of every access that meets a reset.
     - ``resets``, with each reset at the minimum length across every cycle
       of a handshake and the first four ``pclk`` cycles after release
   * - DR-6
     - The first tap channel was 46 x 147 um (6,762 um2) for about 30,000
       cells, 4,808 um2 at 0.16 um2 each. That is 71% before and 82% after
       the expected 15% growth, with 3,072 SRAM data pins on its sides, while
       the west and east regions sat at 31% and 38%.
     - serious
     - The bank columns move outward and the channel is 65.5 um wide. Every
       region is sized from the synthesized area of its units for at most
       about 65% placed density.
     - Placement stage, which reports the density of each region after
       global placement (``flow/report_regions.tcl``), and global routing
       with usage and overflow by layer and region. Run ``grt_pass``:
       channel 60.0% and west 60.0% after global placement, 2 tracks over
       the adjusted capacity in the channel (listed in ``signoff/pending``),
       and 0 router violations.
   * - DR-7
     - Four capture macros of 16.72 um side by side need 66.9 um from x 0,
       but the bank 0 column started at x 52 and, holding 140.4 um of macros
       in 147 um, reached down to y 39.6, below the 42 um top of the capture
       macros. The columns were also 33.0 um wide for macros of 33.25 um.
     - serious
     - The capture SRAMs stand in two columns of two at the southwest corner
       with their pins facing a shared channel. The bank columns are
       33.25 um wide, with halos.
     - Floorplan stage, with ``check_placement`` and the macro overlap and
       halo check of ``scripts/check_floorplan.tcl``, which CI runs on the
       placed and the final DEF. Run ``grt_pass``: no overlap, no cell
       within the 2 um halo, and stacked macros 1.44 um apart.
   * - DR-8
     - The two IM3 terms need about 20 real multipliers with complex
       products of four multipliers, about 20,900 cells at the 980 cells a
       multiplier of the taps, not 12,000. At K = 6 the placed count would be
       about 94,000, and K = 4 would come nearest 84,000.
     - moderate
     - Every complex product uses three real multipliers, with the
       pre-additions formed where the operands are made. This gives about
       71,000 synthesized and 82,000 placed cells at K = 6.
     - Synthesis stage, with the cell count of each unit at the first
       synthesis, before K and the outline are set
   * - DR-9
     - Over a gain-table column only M6 runs east and west. The carry-save
       outputs of six taps (888 wires), the IM3 operands and a 256-bit write
       bus would cross bank 1 in one stage with no repeater sites.
     - moderate
     - The taps are reduced to one carry-save pair inside the channel and the
       256-bit staging register sits in the channel, so only that pair and
       ``pwdata`` cross.
     - Global routing stage, with usage and overflow per layer over the bank
       1 column, and ``make review-layout`` for the slack of the paths into
       the output stage. Run ``grt_pass``, with the east region fenced to
       the output stage and observation filter B at global placement:
       12,143 um of M6 over bank 1 (24,696 um before the fence) with no
       track over the adjusted capacity and no router violation, and the
       output stage meets by 23.1 ps at SS.
   * - DR-10
     - At FF the SRAM input hold of 50 ps, derated by 10%, leaves 0 to 14 ps
       of margin from the nearest launching flops.
     - minor
     - The SRAM clock pins may arrive about 50 ps early, and hold repair is
       checked at FF.
     - Clock tree stage, which moves the SRAM clock pins up the tree, and
       ``make review-layout`` for the hold slack at every SRAM input. Run
       ``grt_pass``: the least hold at an SRAM input is 24.5 ps (the
       worst corner, by the flow's extraction).
   * - DR-11
     - The observation capture started at the first decimated sample after
       the trigger pair. With a band period of 4.59 cycles, pair 0 and
       observation 0 both in cycle 0 give an offset of 1, but pair 5 in
       cycle 22 and observation 5 in cycle 23 give an offset of 0. The
       pairing of reference and observation then slips by one sample
       (3.26 ns) depending on which pair was triggered.
     - serious
     - The observation capture starts by index, at decimated sample
       (P_t + OBS_DELAY) mod 2^16, with both counters counted from core
       reset.
     - ``capture``, with a trigger in each cycle of a band period giving the
       same pairing
   * - DR-12
     - After an apply in a traffic pause, a table write overwrote the tables
       about to go live, because the table stage changed bank only when the
       next sample reached it.
     - serious
     - After accepting an apply the core waits until every sample issued
       before the named pair has passed the SRAM read, then switches the
       write bank and only then acknowledges. This needs no new sample.
     - ``apply``, with an apply in a pause followed by a table write, then
       traffic
   * - DR-13
     - No sample was named at which the observation filters take a new band
       offset, so the model and the RTL could load it at different samples.
     - moderate
     - The observation filter of band b loads the new offset at observation
       sample 4 x ((P + OBS_DELAY) mod 2^16), P being the named pair. The
       model uses the same rule.
     - ``capture``, with an apply during the capture that changes the band
       offsets, checked against the decimated streams of the model

2 Release 1.1
=============

The plan of release 1.1, the clipping counter made as an ECO, had the same
review. Its findings are listed below with the test or run that covers
each. E-4 was found later by the release 1.1 testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - An APB read of 0x12C. The APB side mapped no register there, so the
       access never reached the core and ended with ``pslverr`` and
       ``prdata`` at 0.
     - serious
     - The APB side decodes 0x12C as a core read, a write there ends with an
       error, and the unmapped range becomes 0x130 to 0x1FC.
     - ``clip`` (reads of the count, writes with ``pslverr`` and the count
       unchanged), ``tables`` (read-only and unmapped lists), faults
       ``clip_read_error`` and ``clip_write_to_core``
   * - E-2
     - A write of 0x800 to STATUS_CLEAR at a count of 5. The core kept only
       write-data bits 10:0, so the clear was lost. A new bit flop on a plain
       ``clk`` leaf would load at every edge, where its group sits behind the
       command clock gate.
     - serious
     - ``command_data`` is 12 bits wide, its bit 11 flop hangs on the leaf of
       the command clock gate, and the APB side gains write-data bit 11,
       which the release 1.0 netlist did not hold.
     - ``clip`` (bit 11 alone, bits 9:6 alone, both), run ``eco_clip_count``
       (clock of each new flop, equivalence with the patched RTL)
   * - E-3
     - The new flops stitched into the nearest chain. The shift check reads
       each chain's length from the chain report, and the nearest chain to
       the core control may be a ``pclk`` chain.
     - minor
     - Each new flop joins the nearest chain of its own clock, the chain
       report is written anew for the ECO database, and the shift
       simulation runs on the ECO netlist.
     - Scan shift through every chain of the ECO netlist, run
       ``eco_clip_count``
   * - E-4
     - A core reset 16 to 33 ns after the setup of a core read. The APB side
       had seen the acknowledge and took the response word, which the core
       reset had already cleared, so the read ended without ``pslverr`` and
       returned 0. The fault is in release 1.0 as well.
     - serious
     - The response word and its error flag keep their values through a
       core reset (Emory-DPD Specification, section 17.1).
     - ``clip`` (core reset swept across a CLIP_COUNT read)

3 Release 2.0
=============

The plan of a second speed grade at 678 ps (1,474.56 MS/s at the DAC port)
had the same review. Finding S-1 concerns the testbench, which that grade
keeps unchanged, and is fixed in the bench of both releases 1.0 and 1.1
before work on the grade starts. S-2 to S-6 concern the grade itself.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 28 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The ``workload`` run paces each band at 4.5 cycles a sample on
       average, and no setting changes that. At 709 ps it gives 1,253.7 MS/s
       and at 678 ps 1,311.0 MS/s, so the grade's rate of 1,474.56 MS/s
       could never be shown, and the power activity would be 8/9 of the
       radio's.
     - serious
     - The ``fullrate`` run becomes a full-rate workload (case
       ``full_rate``). Both bands carry a sample every 4 cycles, so the
       composite register takes a sample at every edge, with full-scale
       data, tables in both banks, a mid-run apply with a bank swap, IM3
       enabled, observation traffic and a capture through the apply. It
       checks every output against the model, checks that ``dac_valid``
       has no gap, and prints ``FIGURE full_rate_msps``, which must be one
       sample per ``clk`` period. Every run of the bench derives its timing
       from ``+period_ns``.
     - ``fullrate`` at 0.709 and 0.678 ns (run ``full_rate_bench``), fault
       ``dac_valid_gap``
   * - S-2
     - Release 1.0 ended at +22.3 ps before recovery and +9.8 ps after it,
       worst in ``u_im3``, which at 678 ps is about -9 and -21 ps, and
       synthesis aimed at 650 and 600 ps stopped near 688 ps. The bench and
       the Interface fix the latency at 10 and 12 cycles, so the latency
       bound's spare stages cannot be used.
     - serious
     - The premise was tested at placement before any stage was split.
       Release 1.1's RTL, synthesized at 678 ps and placed with scan flops,
       clock gates, OCV and uncertainty, meets setup at SS on ideal clocks
       with +15.9 ps, its worst stages within 2 ps of each other, so no
       stage was rebalanced and the grade's RTL is release 1.1's (Emory-DPD
       Specification, section 18.3). A patch in ``grade/`` would apply to a
       copy of release 1.1's sources.
     - Placed setup of run ``grade_first``; the bench's latency checks at
       0.678 ns in ``signoff/dpd_1475.toml``; routed setup at every corner
       in the grade's whole sign-off run
   * - S-3
     - The floorplan check holds start utilization to 63 +/- 0.5% of the
       frozen core, 9,928 to 10,281 um2 of synthesized area, which a
       growing netlist leaves although its outline is right.
     - serious
     - The grade's floorplan check holds the die and pins to release 1.0's,
       reports the start utilization in the fixed die (62.3% at 678 ps), and
       holds each region to 65% placed density after growth.
     - ``make grade-check-floorplan`` on the placed and final DEF, fault
       ``grade_pin_moved``
   * - S-4
     - Narrowing the tap channel moves bank 1, the east region and the 86
       APB, clock and reset pins with them, so ``[frozen]`` pins fails and
       the abstract changes.
     - serious
     - The grade places its pins from ``grade/pins.def``, the pins of
       release 1.0's final DEF, which every whole run extracts again and
       compares. The grade's channel is 2 um and its west column 8.5 um
       wider, with every pin in place (run ``grade_west_wide``).
     - ``[frozen]`` ports, pins, pin order and outline against release 1.0's
       final DEF; ``make grade-pins-check``; the grade's floorplan check
   * - S-5
     - The plan scaled the SRAM budgets by 709 / 678 = 1.046, where the
       gain tables are read once per composite sample and the capture
       memories written once per band sample, both a factor of 1.2.
     - minor
     - The grade's budgets are 7.2 and 2.4 mW, with the basis stated
       (Emory-DPD Specification, section 18.1).
     - Static IR drop of the grade's whole sign-off run with the
       ``fullrate`` activity
   * - S-6
     - With only the grade's lock, design and bench checks in CI, a landing
       that breaks the grade's routing or slack passes CI.
     - minor
     - CI places and routes the grade through detailed routing, with its
       early sign-off, placed slack, floorplan check, route check,
       equivalence and scan shift of the routed netlist. To stay within 30
       minutes, CI stops release 1.0 at detailed routing too; ``make
       signoff`` runs the rest (README, section Test).
     - The CI run of the grade's first landing (``runs/grade_layout.rst``)
