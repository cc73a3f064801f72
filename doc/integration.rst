===========================
Emory-DPD Integration Notes
===========================

1 Block
=======

Emory-DPD is the predistortion actuator of one transmit chain, and the
transceiver holds four of them, one for each chain. Each is the hardened
level ``dpd`` on ASAP7, with about 84,000 placed cells and 10 SRAMs. The
outline is a rectangle at 1.2:1, wider than tall, set from the first
synthesis and fixed at RTL freeze. The plan's estimate is a core of
214 x 178 um. The outline of the first synthesis is given in ``runs/``.
The ports, registers and their timing are specified in the Emory-DPD
Interface, and the design in the Emory-DPD Specification.

2 Clocks and Resets to Provide
==============================

The chip must provide the clocks and resets listed below.

=============  ====================================================================
Port           Requirement
=============  ====================================================================
``clk``        709 ps (1.41 GHz), the core clock, timed at SS, 0.63 V, 100 C
``pclk``       10 ns (100 MHz), the APB clock, asynchronous to ``clk``
``rst_n``      core reset, active low, asynchronous, at least 40 ns low
``presetn``    APB reset, active low, asynchronous, at least 40 ns low
``scan_en``    0 in function, 1 in scan shift
``test_mode``  0 in function, 1 in scan shift
=============  ====================================================================

Both clocks are used as they enter, with no divider inside the block, and
both must run while either reset is low, because the resets are
synchronized and act as synchronous resets. In scan shift both clocks run
at 10 ns. The 32 scan chains enter at ``scan_in[31:0]`` and leave at
``scan_out[31:0]``, and each chain holds flops of one clock domain.

3 Reset Order
=============

At power-up both resets are held low for at least 40 ns with both clocks
running. They may be released in either order, and either may later be
asserted alone, with the outcomes given in the Emory-DPD Interface,
section 6.

An APB access may start in the first ``pclk`` cycle after ``presetn`` rises.
It is held with ``pready`` low until the APB domain leaves reset. An access
to a core resource (0x100 and above) in the first four ``pclk`` cycles after
``rst_n`` rises can end with ``pslverr``, so software waits four ``pclk``
cycles or repeats the access. The start-up sequence is then as follows.

#. Write the tables of bank 1 through the shadow bank, apply with the swap
   bit set, write the tables of bank 0, and apply with the swap bit set
   again.
#. Write the staged configuration and apply it.
#. Start band and observation traffic.

A core reset alone keeps the SRAM contents and the staged configuration but
returns the live configuration to its reset values, so the configuration
must be applied again before traffic.

4 Port Timing Budgets
=====================

Each interface has its own edge of the block and its own budget, as listed
below. Delays count from the mean clock arrival at the block's port
registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF. Minimum delays are 0, so the chip must hold each input until
the clock edge as seen at the port registers.

=========================================================  =====  ==========================  ===========================
Ports                                                      Clock  Budget outside the block    Edge
=========================================================  =====  ==========================  ===========================
``band_a_*``, ``band_b_*``                                 clk    input delay 284 ps (40%)    west
``dac_data``, ``dac_valid``                                clk    output delay 320 ps (45%)   east, above the keep-out
``obs_data``, ``obs_valid``                                clk    input delay 355 ps (50%)    south, west of the keep-out
``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``   pclk   input delay 4 ns            north
``prdata``, ``pready``, ``pslverr``, ``irq``               pclk   output delay 4 ns           north
``scan_in``, ``scan_en``, ``test_mode``                           50% of the mode's period    north
``scan_out``                                                      50% of the mode's period    north
``clk``, ``pclk``, ``rst_n``, ``presetn``                         clocks and resets           north
=========================================================  =====  ==========================  ===========================

The DAC outputs and ``irq`` come straight from registers. The SRAMs have
only a typical timing view, so every timing figure of the hand-off views that
passes through an SRAM is an estimate.

5 Keep-out
==========

The block leaves a keep-out of 30 x 30 um at its southeast corner for the
DAC sampling-clock PLL. It holds no cells, rows, straps, pins or wires on any
layer from M1 to M9. The DAC pins lie on the east edge above it and the
observation pins on the south edge west of it, so the chip routes the DAC bus
and the observation input around the PLL.

6 Power
=======

The block's power pins are its M9 straps, for VDD and VSS, and the chip's
grid feeds the block by contacting them. Below them the block has its own
mesh on M8 and M9, sparse M7 straps, M5 and M6 straps with a macro grid on
M5 over each SRAM, and M1 and M2 followpins. Signals of the block use M2 to
M7, and the block covers every layer up to M9, so no chip signal crosses it.

The static drop inside the block, from its M9 pins to the cells, is held to
2.5% on each rail at the workload's power, with 6 mW added for each gain
table and 2 mW for each capture memory (44 mW for the ten SRAMs), because
the SRAM views carry no power data. The chip's grid above the M9 pins needs
its own share of the chip's drop budget, since the drops of the two levels
add. The measured power and drop are given in ``runs/``.

7 Hand-off Views
================

The views below are delivered for integration. ``make views`` writes them
from the final database into ``build/dpd/views/`` and checks them against
the final DEF (``scripts/check_views.py``): the outline and every port of
the abstract, every signal port and the timing arcs of each Liberty model,
both clocks in each SDC, and the headers of the other files.

======================================  =================================================================
View                                    Contents
======================================  =================================================================
``dpd.gds``                             merged GDS with the cell layouts, SRAMs as their LEF abstracts
``dpd.lef``                             abstract, CLASS BLOCK, 286 pins, every layer in use blocked
``dpd_ss.lib``                          timing model at SS (0.63 V, 100 C)
``dpd_tt.lib``                          timing model at TT (0.70 V, 25 C)
``dpd_ff.lib``                          timing model at FF (0.77 V, 0 C)
``dpd.v``                               final netlist with scan, taps and fill
``dpd.spef``                            extraction of the final database, one set of RC rules
``dpd_func.sdc``, ``dpd_shift.sdc``     constraints of each mode with the port budgets as numbers
``dpd_vt_mix.txt``                      Vt mix before and after leakage recovery
======================================  =================================================================

Each timing model is written in a session that loads only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output delays. The models come from the func constraints without
``set_driving_cell``, which the model would otherwise count into every arc
from the clock port. The written SDC gives each port budget as a delay
against the clock pin of one of the block's registers (``-reference_pin``),
so it serves flat timing of the chip with the block's netlist. The SPEF
holds one extraction, which the sign-off command reads for every corner.
