===================
Emory-DPD Interface
===================

1 Design
========

The block ``dpd`` has three sample streams in the core clock domain and an
APB slave in its own clock domain. Two band inputs and the observation input
carry 32-bit I/Q words with a valid, and the DAC output carries one
registered 32-bit word with a valid for each composite sample. Over APB,
software stages the configuration and table words in the APB domain and
moves them to the core by commands, each a four-phase handshake that holds
the APB access until the core has carried it out. The arithmetic, pairing,
apply and capture rules that the ports follow are given in the Emory-DPD
Specification, sections 3 to 9. Complex words are packed {I[15:0], Q[15:0]}
with I in bits 31:16.

The parameter ``NUM_TAPS`` (K) sets the tap count. Its default is 4 and its
range 2 to 7, and the testbench never overrides it.

2 Ports
=======

The ports of ``dpd`` are listed below. Every signal input is sampled and
every output is launched at the rising edge of the clock named.

=================  =====  =====  ========  ===============================================================
Port               Dir    Width  Clock     Meaning
=================  =====  =====  ========  ===============================================================
``clk``            in     1                core clock, 709 ps
``rst_n``          in     1      async     core reset, active low
``pclk``           in     1                APB clock, 10 ns, asynchronous to ``clk``
``presetn``        in     1      async     APB reset, active low
``band_a_data``    in     32     clk       band A sample {I, Q}
``band_a_valid``   in     1      clk       band A sample present
``band_b_data``    in     32     clk       band B sample {I, Q}
``band_b_valid``   in     1      clk       band B sample present
``obs_data``       in     32     clk       feedback ADC sample {I, Q}
``obs_valid``      in     1      clk       feedback ADC sample present
``dac_data``       out    32     clk       output sample {I, Q}, registered
``dac_valid``      out    1      clk       output sample present, registered
``paddr``          in     12     pclk      byte address, bits 1:0 ignored
``psel``           in     1      pclk      APB select
``penable``        in     1      pclk      APB enable
``pwrite``         in     1      pclk      APB write
``pwdata``         in     32     pclk      APB write data
``prdata``         out    32     pclk      APB read data
``pready``         out    1      pclk      APB ready
``pslverr``        out    1      pclk      APB error
``irq``            out    1      pclk      level interrupt, registered
``scan_in``        in     32     both      scan chain inputs, unused in the RTL; [29:0] on clk, [31:30] on pclk
``scan_out``       out    32     both      scan chain outputs, tied low in the RTL and stitched later; as ``scan_in``
``scan_en``        in     1      clk       scan shift enable
``test_mode``      in     1      clk       test mode
=================  =====  =====  ========  ===============================================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0. In scan
shift both are 1 and both clocks run at 10 ns.

3 Sample Interfaces
===================

3.1 Band Inputs
---------------

A band sample is taken at each ``clk`` edge at which its valid is 1, and
``band_x_data`` is ignored when its valid is 0. A band that is disabled in
the live configuration ignores its valid. Each band has a FIFO of four
samples, and a pair is issued as soon as every enabled band holds a sample
and the combiner is ready (Emory-DPD Specification, section 5). A pair
takes four cycles, so a band may run at one sample every four cycles without
loss, and a skew of up to two samples between the bands is absorbed. The
skew is the difference between the counts of samples taken on the two
bands, which may be at most two while each band carries at most one sample
every four cycles. A
sample that arrives at a full FIFO is dropped and sets OVERRUN of its band.
UNDERRUN of band b is set in any cycle in which both bands are enabled, the
FIFO of band b is empty and the FIFO of the other band is full. Both flags
are sticky until STATUS_CLEAR or a core reset. There is no back-pressure.

3.2 Observation Input
---------------------

An observation sample is taken at each ``clk`` edge at which ``obs_valid``
is 1, at any rate up to one a cycle. Observation samples are never dropped.
Each one advances OBS_COUNT at the edge after the one that takes it, so a
core read sampled at edge H (section 5.1) counts the samples taken at edges
up to H - 2. The decimated sample d_b(m) of each band is produced when
sample 4m + 3 arrives. The observation path has no latency
that the ports can see, because capture stores it by sample index.

3.3 DAC Output
--------------

``dac_valid`` is 1 for one cycle for each issued composite sample, in the
order of n, and ``dac_data`` carries y(n) in that cycle. Gaps occur only
when no pair can be issued. ``dac_data`` is not defined while ``dac_valid``
is 0, and it may be unknown until the first output after power-up.
``dac_valid`` is never unknown once the core reset has acted.

3.4 Latency
-----------

The composite register loads sample n at an edge E, and the DAC port
register carries y(n) from edge E + 12. The latency of 12 cycles is fixed,
and the specification's limit is 14.

At the ports, let E0 be the ``clk`` edge at which the later of the two band
samples of a pair is registered, or the edge of the single sample when one
band is disabled. With the combiner idle, phase 0 of the pair loads the
composite register at edge E0 + 10, and ``dac_valid`` for it rises at edge
E0 + 22. Phases 1 to 3 follow at edges E0 + 23 to E0 + 25. A pair that
becomes ready while the previous pair is still issuing follows it without a
gap. In general, phase 0 of pair P appears at the DAC port at the later of
edge E0(P) + 22 and the edge after phase 3 of pair P - 1. A pair that an
APPLY makes ready by disabling the band that it waited for takes as E0 the
edge one cycle before the cycle in which the core accepts the apply. The
ports do not show that cycle.

Every output y(n) with n >= 4P, where P is the named pair of an apply, uses
the new configuration, and every earlier output uses the old one.

4 APB
=====

4.1 Transfers
-------------

The slave follows APB3. It has no ``pstrb`` or ``pprot``, so the writes of
an APB4 master are whole words. Addresses are 12-bit byte
addresses, and bits 1:0 are ignored. An access starts with a setup cycle
(``psel`` at 1, ``penable`` at 0) followed by access cycles (``penable`` at
1), and ends in the access cycle in which ``pready`` is 1. ``prdata`` is
valid only in that cycle of a read without error, and ``pslverr`` only in
that cycle.

Registers at 0x000 to 0x0FF are APB-domain registers. They answer with
``pready`` at 1 in the first access cycle, so an access takes two ``pclk``
cycles. Registers at 0x100 to 0x1FF are core resources. An access to one
holds ``pready`` low while a four-phase handshake runs to the core and back,
and ends after the core has carried out the command. The number of wait
states is not fixed, because the clocks are asynchronous. The parts of the
wait are listed below for the nominal clock periods.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the wait
     - Bound
   * - return to zero of the previous core access (request low, seen by the
       core, acknowledge low, seen by the APB domain)
     - 4 ``pclk`` + 3 ``clk``
   * - request raised and synchronized into the core
     - 1 ``pclk`` + 3 ``clk``
   * - command carried out (for APPLY the pair boundary, a previous named
       pair still in the pipeline, and ``DRAIN_CYCLES``)
     - 40 ``clk``
   * - acknowledge synchronized into the APB domain and ``pready`` raised
     - 4 ``pclk``

An access to a core resource therefore ends within 16 ``pclk`` cycles of its
setup cycle, counting the setup cycle and the cycle with ``pready`` at 1, and
a longer wait is an error. Only one access is in progress at
a time, so two core requests never meet.

4.2 Errors
----------

An access ends with ``pslverr`` at 1 in the cases listed below. An access
that ends with an error changes no APB-domain register, and ``prdata`` is
not defined.

==========================================================  ================================================================
Case                                                        Effect
==========================================================  ================================================================
unmapped address                                            none
write to a read-only register                               none
read of a write-only register                               none
TABLE_WRITE or TABLE_READ with lag 3                        none
CAPTURE_START while a capture runs                          none, the running capture goes on
CAP_DATA while a capture runs                               none, CAP_ADDR is kept
core resource while the APB domain sees the core in reset   none
core enters reset before the acknowledge is seen            see section 6.4
==========================================================  ================================================================

The unmapped addresses are 0x030 to 0x03C, 0x060 to 0x0FC, 0x12C to 0x1FC
and 0x200 to 0xFFC. An error at an APB-domain address or an unmapped address
below 0x100 ends in the first access cycle.

4.3 Register Map
----------------

The registers are listed below. APB-domain registers are reset by
``presetn`` and core registers by ``rst_n``. Bits outside the listed fields
read as 0 and ignore writes.

=============  ==================  ======  ===============  ======  ============================================================
Offset         Name                Access  Reset            Domain  Fields
=============  ==================  ======  ===============  ======  ============================================================
0x000          ID                  RO      0x4450_01KK      APB     KK = K in hex (0x4450_0106 for K = 6)
0x004          BAND_CTRL           RW      0x3              APB     [0] band A enable, [1] band B enable
0x008          FREQ_A              RW      0                APB     [23:0] band A offset
0x00C          FREQ_B              RW      0                APB     [23:0] band B offset
0x010          ENV_SHIFT           RW      0                APB     [5:0] envelope shift S
0x014          IM3_COEF1           RW      0                APB     {I, Q} Q2.14, coefficient of x1^2 conj(x2)
0x018          IM3_COEF2           RW      0                APB     {I, Q} Q2.14, coefficient of x2^2 conj(x1)
0x01C          OBS_DELAY           RW      0                APB     [15:0] D in decimated samples
0x020          CAP_WORDS           RW      0                APB     [7:0] W, words per capture memory, 0 means 256
0x024          CAP_ADDR            RW      0                APB     [10:9] memory, [8:0] sample
0x028          IRQ_ENABLE          RW      0                APB     [0] capture done, [1] overrun, [2] underrun
0x02C          IRQ_STATUS          RO      0                APB     core event levels, synchronized, bits as IRQ_ENABLE
0x040-0x05C    TABLE_DATA0 to 7    RW      0                APB     TABLE_DATAi is bits [32i+31:32i] of the staging word (tap i)
0x100          APPLY               WO                       core    [0] swap bank
0x104          TABLE_WRITE         WO                       core    [5:0] address, [9:8] lag
0x108          TABLE_READ          WO                       core    [5:0] address, [9:8] lag
0x10C          CAPTURE_START       WO                       core    data ignored
0x110          STATUS              RO      0                core    see below
0x114          STATUS_CLEAR        WO                       core    [9:6] write 1 to clear the STATUS bit
0x118          APPLY_INDEX         RO      0                core    [15:0] P of the latest accepted apply
0x11C          CAPTURE_INDEX       RO      0                core    [15:0] P_t of the latest capture
0x120          PAIR_COUNT          RO      0                core    [15:0] pairs issued since core reset
0x124          OBS_COUNT           RO      0                core    [17:0] observation samples since core reset
0x128          CAP_DATA            RO                       core    [31:0] capture sample at CAP_ADDR
=============  ==================  ======  ===============  ======  ============================================================

The registers from BAND_CTRL to OBS_DELAY are the staged configuration,
which takes effect only at an apply. FREQ_A and FREQ_B are added to the
band's NCO at every composite sample, modulo 2^24, so the offset is
FREQ x f_s / 2^24 for a composite rate f_s and a negative offset is written
as 2^24 less its magnitude. CAP_WORDS is read at each CAPTURE_START.
TABLE_DATA words above tap K - 1 are stored as written, but TABLE_WRITE
writes zeros into those bits of the table.

The fields of STATUS are listed below.

======  ===============  =====================================================================
Bit     Name             Meaning
======  ===============  =====================================================================
0       ACTIVE_BANK      bank made active by the latest accepted apply, whose complement is the
                         shadow bank
1       CAPTURE_RUNNING  a started capture has a memory that is not done
5:2     CAPTURE_DONE     done flag of memory 0 to 3 (bit 2 is memory 0)
6       OVERRUN_A        sticky, band A sample dropped at a full FIFO
7       OVERRUN_B        sticky, band B sample dropped at a full FIFO
8       UNDERRUN_A       sticky, pair due while the band A FIFO was empty
9       UNDERRUN_B       sticky, pair due while the band B FIFO was empty
10      OBS_PENDING      the observation offset load of the latest accepted apply waits until its
                         sample is taken, even when OBS_COUNT already equals its index
======  ===============  =====================================================================

CAP_ADDR selects sample CAP_ADDR[8:0] of capture memory CAP_ADDR[10:9]. The
memories are 0 band A reference, 1 band A observation, 2 band B reference
and 3 band B observation. Each CAP_DATA read without error adds 1 to the
11-bit CAP_ADDR, which goes on from sample 511 of one memory to sample 0 of
the next and from 0x7FF to 0. CAP_DATA returns the sample as stored, the
upper half of the 64-bit memory word for an odd sample and the lower half
for an even one. Samples at or above 2W and samples of skipped memories hold
whatever the memory held before.

5 Commands
==========

5.1 Command Outcomes
--------------------

Each access to a core resource is one command. The commands and their
outcomes are listed below. The access ends only after the effect in the
last column.

================  ==============================================================  ==========================================
Command           Effect                                                          Access ends after
================  ==============================================================  ==========================================
APPLY             moves the staged configuration and the swap bit to the core.     the write bank has switched
                  The core accepts it at a pair boundary and names pair P (the
                  first pair popped after acceptance, or the next pair when no
                  traffic runs). APPLY_INDEX = P. Every field acts from sample
                  4P, the active bank flips at 4P if the swap bit is 1, and the
                  observation offsets load at observation sample
                  4 x ((P + D) mod 2^16). After ``DRAIN_CYCLES`` the write bank
                  switches to the new shadow bank.
TABLE_WRITE       writes the staging word, with taps above K - 1 as zero, to       the SRAM write
                  the word at the address of the lag in the shadow bank
TABLE_READ        reads the word at the address of the lag in the shadow bank      the word is in TABLE_DATA0 to TABLE_DATA7
                  into TABLE_DATA0 to TABLE_DATA7
CAPTURE_START     clears the done flags and the capture-done level and starts a    acceptance, not the end of the capture
                  capture of W = CAP_WORDS words a memory from the next popped
                  pair P_t (CAPTURE_INDEX = P_t when that pair is popped)
STATUS_CLEAR      clears each of STATUS bits 9:6 written as 1                      the clear
Core reads        return STATUS, APPLY_INDEX, CAPTURE_INDEX, PAIR_COUNT or         the value is sampled
                  OBS_COUNT, sampled in the cycle in which the core handles the
                  request
CAP_DATA          returns the selected capture sample and adds 1 to CAP_ADDR       the read
================  ==============================================================  ==========================================

``DRAIN_CYCLES`` is the constant of the RTL defined in the Emory-DPD
Specification, section 4. The core accepts an apply at the next pair
boundary, later only while the named pair of the previous apply is still in
the pipeline, so an APPLY never waits for traffic. A capture, however, waits
for its first pair and stays running while no traffic runs. The memories
that a capture fills or skips are given in the Emory-DPD Specification,
section 9. When both bands are disabled, or an APPLY disables both before
P_t is popped, the capture ends at once with every done flag set and no
memory written, and CAPTURE_INDEX keeps its previous value.

5.2 Requests That Meet
----------------------

The outcome wherever two requests can meet on one address or resource is
given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - two APB accesses
     - cannot meet, since APB carries one transfer at a time
   * - APPLY against a pending table write or read-back
     - cannot meet, since APB serializes the accesses and a core access holds
       ``pready`` low until the core has completed it
   * - bank swap against table writes
     - the write bank switches only after the drain, before the APPLY access
       ends. With the swap bit at 1, writes before the APPLY go to the bank
       that becomes active at 4P, and writes after it go to the new shadow
       bank, which no sample from 4P on reads.
   * - table write or read-back against the table reads of the datapath
     - cannot meet, since they use the shadow and the active bank, which are
       different macros
   * - capture read-out against a running capture
     - ``pslverr``, no effect
   * - CAPTURE_START while a capture runs
     - ``pslverr``, the running capture goes on
   * - CAPTURE_START after an APPLY
     - the capture uses the OBS_DELAY in force at P_t, which is that of the
       latest apply accepted before P_t is popped, even one accepted after
       CAPTURE_START. With no traffic, P_t is the named pair of the apply.
   * - APPLY during a running capture
     - once P_t has popped, the capture goes on by index with its O kept.
       An apply that changes the band enables during a capture leaves the
       contents of that capture unspecified.
   * - APPLY within D + 4 band periods of the previous APPLY
     - the later apply may replace the pending observation load of the
       earlier one
   * - STATUS_CLEAR against a flag event in the same cycle
     - the event wins and the flag stays set
   * - CAPTURE_START against the capture-done level
     - the level clears at acceptance and rises again when the new capture
       completes
   * - CAP_ADDR write against CAP_DATA increments
     - in APB order, so a CAP_DATA read uses the latest written address
   * - TABLE_DATA writes against TABLE_READ
     - in APB order. TABLE_READ replaces all eight staging words.
   * - staged configuration writes against APPLY
     - in APB order. An APPLY carries the values written before it.
   * - core reads against counting
     - each value is a snapshot taken when the core handles the request
   * - any APB access against either reset
     - see section 6.4

6 Resets
========

6.1 Core Reset Alone
--------------------

``rst_n`` resets the core domain. Every core register whose value reaches an
output returns to its start state. The FIFOs are empty, the pipeline valids
clear, the NCO, interpolator and decimator histories, the delay line and the
lag addresses zero, PAIR_COUNT, OBS_COUNT, APPLY_INDEX and CAPTURE_INDEX
zero, every STATUS flag clear and the observation frequencies 0. The live
configuration returns to its reset values with active bank 0, so the shadow
bank is 1, and the capture is idle with no memory done. Every handshake is
idle, and the core accepts a new request only after it has seen the request
low once.

The contents of all ten SRAMs are kept. The APB-domain registers keep their
values, so the staged configuration, TABLE_DATA, CAP_ADDR and IRQ_ENABLE
survive, but the live configuration must be applied again. The APB domain
ends any pending or new core access with ``pslverr`` until it sees the core
out of reset. IRQ_STATUS follows the cleared event levels, and ``irq``
falls.

6.2 APB Reset Alone
-------------------

``presetn`` resets the APB domain. Every APB-domain register returns to its
reset value (the staged configuration to BAND_CTRL = 3 and all other fields
0, TABLE_DATA and CAP_ADDR to 0, IRQ_ENABLE to 0), the request to the core
is low, ``irq`` is low, and ``pready`` is held low until the reset is
released. IRQ_STATUS is not stored and goes on showing the core event
levels, which the APB reset does not clear. The core keeps its live
configuration, its traffic, its counters, flags and capture. The core
completes a command whose request rose before ``presetn`` fell and drops
one whose request rose after it, and within one ``clk`` period of the fall
either can happen. The core drops its acknowledge when it sees the request
low.

6.3 Reset Timing at the Ports
-----------------------------

Each reset passes a two-flop synchronizer, and its first stage may resolve
either way when the input changes near an edge. Let F be the first edge of
the domain's clock after the reset input falls, and R the first edge after
it rises. The domain is in reset from no later than edge F + 3 and leaves it
at edge R + 2 or R + 3. Before the reset acts the domain runs normally. The
rules at the ports are listed below.

==================================================  =====================================================================
Port                                                Rule
==================================================  =====================================================================
``band_a_valid``, ``band_b_valid``, ``obs_valid``   ignored from no later than edge F + 3. After release, ignored at edges
                                                    up to R + 1 and taken from edge R + 3 on, and at R + 2 either.
``dac_valid``                                       0 from no later than edge F + 3 until the first output after the reset
``pready``                                          0 from no later than ``pclk`` edge F + 3 until the APB domain leaves
                                                    reset at edge R + 2 or R + 3
core access, against ``rst_n``                      ends with ``pslverr`` if its setup cycle is sampled at a ``pclk`` edge
                                                    up to R + 1 after ``rst_n`` rises, is carried out if its setup cycle
                                                    is at edge R + 4 or later, and either in between
==================================================  =====================================================================

After both resets, traffic may start at edge R + 3 of ``clk``, and the first
outputs follow the latency of section 3.4 with the start state of section
6.1. Both clocks must run while either reset is asserted. Outside reset
either clock may stop. An access to an APB-domain register needs only
``pclk``, a core access waits until both clocks run, and ``irq`` follows the
core event levels only while ``pclk`` runs.

6.4 Accesses Against a Reset
----------------------------

The outcome of every APB access that meets a reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access
     - Outcome
   * - APB-domain register during a core reset
     - carried out normally, without wait states
   * - core resource whose setup cycle comes while the APB domain sees the
       core in reset
     - ``pslverr``, no effect
   * - core resource in progress when the core enters reset, before the
       acknowledge is seen
     - ``pslverr``. A TABLE_WRITE may or may not have been written. Everything
       else it would have done in the core is undone by the reset, and no
       APB-domain register changes (TABLE_DATA and CAP_ADDR are kept).
   * - core resource whose acknowledge was seen before the core reset
     - completes normally. The reset then clears its effects in the core,
       except a table write.
   * - any access while the APB domain is in reset
     - ``pready`` is held low, and the access is carried out after the reset
       ends, on the register values after reset
   * - core resource in progress when the APB domain enters reset
     - the core completes the command already started, as section 6.2
       gives. The access is held
       with ``pready`` low and, if the master still presents it when the reset
       ends, is carried out again from its start on the register values after
       reset.
   * - access in the first ``pclk`` cycle after ``presetn`` rises
     - held with ``pready`` low until the APB domain leaves reset, then
       carried out normally
   * - core access in the first ``pclk`` cycles after ``rst_n`` rises
     - ``pslverr`` while the APB domain still sees the core in reset, carried
       out after that, as section 6.3 gives

6.5 Minimum Length
------------------

Each reset must be held low for at least 40 ns, which is 4 ``pclk`` cycles
or 57 ``clk`` cycles, with both clocks running. The figure is derived below
from the clocks, pipeline and handshakes that each reset must clear. The
longest chain is in ``pclk`` for both resets, because the slower clock must
sample the reset at least once.

===========  ======================================================  ==========  ================
Reset        Step                                                    Cycles      Time (ns)
===========  ======================================================  ==========  ================
``rst_n``    sampled by the copy in the APB domain                   1 ``pclk``  10
``rst_n``    two synchronizer stages in ``pclk``                     2 ``pclk``  20
``rst_n``    APB side ends the pending access and drops the request  1 ``pclk``  10
``rst_n``    core synchronizer and pipeline reset, in parallel       4 ``clk``   2.8
``rst_n``    total                                                               40
``presetn``  sampled by the APB synchronizer                         1 ``pclk``  10
``presetn``  two synchronizer stages                                 2 ``pclk``  20
``presetn``  APB registers reset, request and ``pready`` low         1 ``pclk``  10
``presetn``  copy in the core, command finished, acknowledge low,    4 ``clk``   2.8
             in parallel
``presetn``  total                                                               40
===========  ======================================================  ==========  ================

The core pipeline needs only one cycle of its synchronized reset, because
every valid bit and history is reset at once and the clock gate of every
register with a reset includes the reset in its enable, so nothing has to
be flushed. The four-phase rule that
the core accepts a request only after seeing it low covers a request that is
still high when the core leaves reset. At 0.709 ns, 40 ns is 56.4 core
cycles, rounded up to 57.

7 Interrupt
===========

``irq`` is a registered level, the OR of the IRQ_STATUS bits that IRQ_ENABLE
selects. The IRQ_STATUS bits are the core event levels passed through
two-flop synchronizers into ``pclk``. The events are listed below.

===  ============  ==================================================  ============================================
Bit  Event         Set                                                 Cleared
===  ============  ==================================================  ============================================
0    capture done  when every memory of a capture is done              at CAPTURE_START acceptance, at core reset
1    overrun       while STATUS bit 6 or 7 is set                      by STATUS_CLEAR of both bits, at core reset
2    underrun      while STATUS bit 8 or 9 is set                      by STATUS_CLEAR of both bits, at core reset
===  ============  ==================================================  ============================================

``irq`` follows a change of a core event level within 5 ``pclk`` cycles,
and a write to IRQ_ENABLE within one ``pclk`` cycle after the access ends.
It is low while the APB domain is in reset.

8 Release 1.1
=============

Release 1.1 adds a counter of clipped output samples, so that software can
see how often the DAC output saturates and back off the gain tables. It is
made as an ECO on the release 1.0 layout. Sections 1 to 7 hold for release
1.1 except where this section changes them. No port, interrupt or STATUS
bit is added.

8.1 CLIP_COUNT
--------------

The new register is listed below in the form of section 4.3.

=============  ==================  ======  ===============  ======  ============================================================
Offset         Name                Access  Reset            Domain  Fields
=============  ==================  ======  ===============  ======  ============================================================
0x12C          CLIP_COUNT          RO      0                core    [15:0] clipped DAC output samples since the last clear
=============  ==================  ======  ===============  ======  ============================================================

Bits 31:16 read as 0. The rules of the counter are listed below.

=====================  =========================================================================================
Item                   Rule
=====================  =========================================================================================
One count              one DAC output sample (``dac_valid`` at 1) whose I part, Q part or both were limited by
                       the output saturation, that is, whose rounded value was above 32,767 or below -32,768
                       (Emory-DPD Specification, section 3.4). A sample with both parts limited counts once.
                       A rounded value of exactly 32,767 or -32,768 is not limited and does not count.
Limit                  the count holds at 0xFFFF, and further clipped samples are lost until a clear
Clear                  a write to STATUS_CLEAR with bit 11 at 1 sets the count to 0
Lag                    the count changes at the ``clk`` edge at which the clipped sample enters the DAC
                       register, the edge at which ``dac_valid`` rises for it, so the lag is 0 cycles
Read                   sampled at the edge H at which the core handles the request, like the other core reads.
                       The value includes every clipped sample that entered the DAC register before edge H.
Write                  ends with ``pslverr`` and leaves the count unchanged
Resets                 ``rst_n`` sets the count to 0. ``presetn`` alone leaves it unchanged.
=====================  =========================================================================================

STATUS_CLEAR acts at edge H + 1, where H is the edge at which a core read
of the same access would be sampled. Bits 9:6 clear their STATUS flags as
in section 5.1, and bit 11 clears the count. The STATUS_CLEAR field
becomes [11] clear CLIP_COUNT and [9:6] clear the STATUS bit, and the other
bits are ignored. The unmapped addresses become 0x030 to 0x03C, 0x060 to
0x0FC, 0x130 to 0x1FC and 0x200 to 0xFFC.

8.2 Requests That Meet
----------------------

The outcome wherever requests meet on the counter is given below. The rows
of section 5.2 and section 6.4 still hold.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - clear and a clipped sample at the same edge H + 1
     - the clear wins. The count after the edge is 0, and that sample is
       never counted. A clipped sample at edge H + 2 is counted.
   * - read and an increment at the same edge H
     - the read returns the count before the increment. A read sampled at
       any later edge includes it.
   * - clipped sample at the count 0xFFFF
     - the count stays at 0xFFFF
   * - write to CLIP_COUNT
     - ``pslverr``, the count is unchanged, and counting goes on
   * - STATUS_CLEAR with bit 11 alone
     - the count clears, and STATUS bits 9:6 are unchanged
   * - STATUS_CLEAR with bits 9:6 alone
     - those STATUS bits clear, and the count is unchanged
   * - STATUS_CLEAR with bit 11 and bits 9:6
     - both clear at the same edge H + 1
   * - STATUS_CLEAR against a flag event and a clipped sample at edge H + 1
     - the flag event wins for its flag (section 5.2), and the clear wins for
       the count
   * - ``rst_n`` alone, at any time
     - the count is 0 when the core leaves reset, and samples from before
       the reset are never counted
   * - ``presetn`` alone, at any time
     - the count keeps its value and goes on counting
   * - CLIP_COUNT read in progress when the core enters reset
     - ``pslverr`` (section 6.4), and the count is 0 after the reset
   * - CLIP_COUNT read in progress when the APB domain enters reset
     - the core completes the read. The access is carried out again after
       the reset, if the master still presents it, and returns the count of
       that later sample.
