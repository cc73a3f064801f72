=======================
Emory-DPD Specification
=======================

1 Design
========

Emory-DPD is the digital predistortion actuator of one transmit chain of a
5G radio unit. It takes two bands of 16-bit I/Q samples at 307.2 MS/s,
interpolates each by four, shifts each by its own frequency offset and adds
them into one composite stream of up to one sample per core cycle. A memory
polynomial of K taps, whose complex gains are read from envelope-addressed
tables, and two IM3 cancellation terms act on the composite, and the result
is rounded, saturated and driven to the RF-DAC port. Two observation filters
bring the feedback-ADC stream of each band back to zero frequency and
decimate it by four for capture. Software reaches every function over APB.

The block is hardened as one flat level on ASAP7, with the top module
``dpd``. The tap count K is the parameter ``NUM_TAPS`` (planned 6, range 2
to 7, set to 4 after the first synthesis) and is the sizing parameter of the block. A flat level was chosen
because the planned size fits one sign-off run, and because the 256-bit
table buses and the composite fan-out cross every unit boundary of the core.
Its sign-off configuration is ``signoff/dpd.toml``, and the specification's
limits stand in ``signoff/dpd.limits.toml``.

The targets of the block are listed below.

=============================  ===============================================================
Target                         Value
=============================  ===============================================================
Core clock ``clk``             709 ps (1.41 GHz) at SS, 0.63 V, 100 C, with 5% OCV
APB clock ``pclk``             10 ns, asynchronous to ``clk``
Throughput                     a composite sample in any cycle, never stalled
Workload rate at the DAC port  at least 1,228.8 MS/s
Latency                        12 cycles from composite register to DAC port register
                               (the specification's limit is 14)
Size                           about 84,000 placed cells and 10 SRAMs
Uncertainty                    21 ps setup, 8 ps hold
Modes                          functional (``func``) and scan shift at 100 MHz (``shift``)
Static IR drop                 2.5% on each rail
Vt mix after recovery          SLVT at most 28%, RVT at least 35% of the placed cells
Routing layers                 signals on M2 to M7, M8 and M9 for power
Outline                        1.2:1, wider than tall, 63% starting utilization
Keep-out                       30 x 30 um at the southeast corner
=============================  ===============================================================

Hold is checked at SS and FF, and the sign-off command judges the block in
both modes at SS, TT and FF. The ports, registers and the behaviour seen at
them are specified in the Emory-DPD Interface document. What the chip
integration must provide is in the Emory-DPD Integration Notes.

2 Data Flow and Units
=====================

Samples flow from west to east. Each band enters a FIFO, is interpolated
1:4, rotated by its offset and added into the composite register. From
there the envelope unit addresses the three gain tables of the active bank,
the taps multiply the delayed composite by the summed gains, and the tap sum
and the IM3 terms are rounded and saturated into the DAC register. The
observation filters and the capture unit sit beside this path and never
hold it up.

The units and their planned sizes at K = 6 are listed below. Cell counts are
synthesized estimates before scan, clock tree and repair.

======================  ======================  =====================  =============  ==========================================================
Unit                    Module                  Instance               Planned cells  Function
======================  ======================  =====================  =============  ==========================================================
Band combiner A         ``dpd_combiner``        ``u_combiner_a``       7,000          input FIFO, 1:4 interpolator, 24-bit NCO, rotator
Band combiner B         ``dpd_combiner``        ``u_combiner_b``       7,000          the same for band B
Pair issue              ``dpd_issue``                                                 pairing, apply acceptance, pair counter, FIFO flags
Envelope unit           ``dpd_envelope``        ``u_envelope``         1,500          squared magnitude, 6-bit address, lag 1 and lag 2
Gain tables             ``dpd_gain_tables``     ``u_gain_tables``      2,500          six table wrappers, bank select, write and read-back port
Taps                    ``dpd_taps``            ``u_taps``             20,000         lag sums, K complex multiplies, delay line, tap reduction
IM3 generator           ``dpd_im3``             ``u_im3``              16,000         x1^2 conj(x2), x2^2 conj(x1), coefficient products
Output                  ``dpd_output``          ``u_output``           2,000          final add, rounding, saturation, DAC register
Observation filter A    ``dpd_obs_filter``      ``u_obs_filter_a``     4,500          input register, NCO at minus the offset, 4:1 decimator
Observation filter B    ``dpd_obs_filter``      ``u_obs_filter_b``     4,500          the same for band B
Capture                 ``dpd_capture``         ``u_capture``          1,500          four capture wrappers, trigger, packing, read port
APB registers           ``dpd_regs``            ``u_regs``             3,500          APB slave, staged configuration, interrupt
Core control            ``dpd_core_ctrl``       ``u_core_ctrl``                       command handling and apply on the core side
======================  ======================  =====================  =============  ==========================================================

The 3,500 cells on the APB registers cover all the control, that is
``dpd_regs``, ``dpd_core_ctrl``, ``dpd_issue`` and the crossing modules.
Every complex product is built from three real multipliers. The data-side
pre-addition (I + Q of the composite) is formed once per sample and travels
down the delay line, and the gain-side sums are formed in the lag-sum stage,
so the multiplier stages carry no extra adder. At about 1,000 cells for each
real multiplier of 18 or 19 bits with its share of adders and registers, the
taps hold 18 multipliers and the IM3 generator 16. The plan comes to about
71,000 synthesized cells, which the expected 15% of scan, clock tree and
repair takes to about 82,000 placed. The tap count is set after the first
synthesis, from the measured count of each unit, so that the placed count
comes nearest 84,000. The synthesized counts by unit are given in
``runs/``. Measured at K = 6, 5 and 3, each tap costs 2,400 to 3,500
synthesized cells and the IM3 generator alone about 19,000, so the fixed part
of the block is larger than planned and K = 4 brings the placed count nearest
84,000. ``NUM_TAPS`` is 4 from then on, and the derivation is in
``runs/tap_count.rst``.

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``dpd_sram_gain``, ``dpd_sram_capture``, ``dpd_clock_gate`` and
``dpd_sync`` (with ``dpd_reset_sync`` for the resets). The four-phase
crossing is built from ``dpd_handshake_req`` and ``dpd_handshake_ack``, and
the rotator sine table ``dpd_nco_table`` is generated by
``scripts/gen_nco_table.py``. Arithmetic blocks such as the carry-save
compressors and split multipliers have files of their own with the
``dpd_`` prefix.

3 Arithmetic and Formats
========================

The RTL is bit-exact to the model in ``model/``. This section fixes every
rounding point and width. The products of all taps and the IM3 terms are
reduced in carry-save form and meet one carry-propagate adder, as in
"VLSI Designs for Redundant Binary-Coded Decimal Addition", section 2, and
the carry-save multipliers of "Digit-Serial Arithmetic", section "LSDF
Multiplication". Results are exact integers, so the order of the reduction
does not change them.

3.1 Formats and Rounding
------------------------

Band inputs, observation input and DAC output are 16-bit two's-complement
I/Q words packed as {I[15:0], Q[15:0]} with I in bits 31:16. Gains and IM3
coefficients are complex Q2.14 words packed the same way. Every rounding and
saturation acts on each component of a complex value::

    rnd(v, s) = sign(v) * floor((|v| + 2^(s-1)) / 2^s)
              = (v + 2^(s-1) - (v < 0)) >>> s
    sat_n(v)  = min(max(v, -2^(n-1)), 2^(n-1) - 1)

Rounding is to nearest with ties away from zero. Only the DAC output and the
decimated observation samples saturate. Every other result is sized so that
it cannot overflow.

3.2 Band Combiners and Composite
--------------------------------

Each band b (A or B) keeps a history s(m) of its popped samples, 16 bits per
component, zero at reset and zero for every index before the first popped
sample. For pair m the interpolator gives the four phases j = 0 to 3::

    u(4m + j) = rnd( sum_{i=0..3} c[j][i] * s(m - 3 + i), 7 )

The coefficients, a Catmull-Rom cubic at t = 0, 1/4, 1/2 and 3/4 in units of
1/128, are given in the following table.

=====  =======  =======  =======  =======
Phase  c[j][0]  c[j][1]  c[j][2]  c[j][3]
=====  =======  =======  =======  =======
0      0        128      0        0
1      -9       111      29       -3
2      -8       72       72       -8
3      -3       29       111      -9
=====  =======  =======  =======  =======

The result u is 17 bits and never saturates (\|u\| <= 40,960, reached in
phase 2, whose coefficient magnitudes add up to 160).

The NCO of each band is a 24-bit accumulator ``acc``, zero at reset and held
at zero while the band is disabled. Composite sample n uses the phase
acc(n), and then acc(n + 1) = acc(n) + F(n) mod 2^24, where F(n) is the
band's FREQ word in force at sample n. The accumulator advances on every
issued composite sample while the band is enabled.

The rotator uses the phase index p = acc[23:16] and a quarter-wave table of
65 entries, Qt[i] = rnd_half_away(16384 * sin(2 pi i / 256)) for i = 0 to 64,
computed in double precision (Qt[0] = 0, Qt[64] = 16384). With q = p[7:6]
and r = p[5:0], sinv(p) is Qt[r], Qt[64 - r], -Qt[r] and -Qt[64 - r] for
q = 0, 1, 2 and 3, and cosv(p) = sinv((p + 64) mod 256). The rotated band
sample is::

    xI = rnd(uI * cosv(p) - uQ * sinv(p), 14)
    xQ = rnd(uI * sinv(p) + uQ * cosv(p), 14)

It is 17 bits and never saturates (\|x_b\| <= 57,926). The composite is
x(n) = x_A(n) + x_B(n), 18 bits, and cannot overflow (\|x\| <= 115,852).
A disabled band contributes zero. In the IM3 terms x1 = x_A and x2 = x_B.

3.3 Predistortion
-----------------

The envelope is e(n) = xI^2 + xQ^2 (35 bits, unsigned) and the table address
is a(n) = min(63, floor(e(n) / 2^S(n))), where S is ENV_SHIFT (6 bits) in
force at sample n. A shift of 35 or more gives address 0. The lag addresses
a(n - 1) and a(n - 2) are zero after reset and advance only on issued
composite samples, as does the composite delay line x(n - k), k = 0 to K - 1.

The gain of tap k sums the three lag tables of the bank B(n) in force at
sample n::

    G_k(n) = sum_{l=0..2} T[l][B(n)][a(n - l)][k]        (18-bit complex, exact)

Entry [k] is bits [32k+31:32k] of the 256-bit table word, a complex Q2.14
gain.

The IM3 terms are formed from the rotated bands::

    sq1 = rnd(x1(n)^2, 15)        p1 = rnd(sq1 * conj(x2(n)), 16)
    sq2 = rnd(x2(n)^2, 15)        p2 = rnd(sq2 * conj(x1(n)), 16)

All four are 18 bits and never saturate (\|sq\| <= 102,410, \|p\| <= 90,524).
With C1 and C2 the IM3_COEF1 and IM3_COEF2 words in force at sample n, the
output is::

    acc(n) = sum_{k=0..K-1} G_k(n) * x(n - k) + C1 * p1(n) + C2 * p2(n)
    y(n)   = sat_16( rnd(acc(n), 14) )

The sum is exact and fits 40 signed bits. ``dac_data`` carries {yI, yQ}, one
word for each issued composite sample, in order.

3.4 Rounding Points
-------------------

The rounding points and widths of the datapath are summarized below. The
bounds are the largest magnitudes that any input can give, per component,
and the model checks them on worst-case patterns.

=========================  ==========================  ==========  ======================
Quantity                   Operation                   Width       Bound or limit
=========================  ==========================  ==========  ======================
Interpolated band u        rnd(sum c s, 7)             17          \|u\| <= 40,960
Rotated band x_b           rnd(u (cos + j sin), 14)    17          \|x_b\| <= 57,926
Composite x                x_A + x_B                   18          \|x\| <= 115,852
Envelope e                 xI^2 + xQ^2                 35          unsigned, exact
Table address a            min(63, e >> S)             6           saturates at 63
Tap gain G_k               sum of three lag gains      18          exact
Squares sq1, sq2           rnd(x_b^2, 15)              18          \|sq\| <= 102,410
IM3 products p1, p2        rnd(sq conj(x), 16)         18          \|p\| <= 90,524
Tap and IM3 sum acc        sum of products             40          exact
DAC output y               sat_16(rnd(acc, 14))        16          saturates
Observation mix w_b        rnd(z (cos - j sin), 14)    17          never saturates
Decimated output d_b       sat_16(rnd(sum h w, 4))     16          saturates
=========================  ==========================  ==========  ======================

4 Pipeline and Latency
======================

The datapath is a fixed-latency pipeline that carries a valid bit with each
sample and never stalls. Each stage has one core period, and the SRAM access
has a stage of its own, with the address registered by the macro at the end
of S4. The stages from the composite register to the DAC port register are
given below.

=====  ====================================================================  ===========================================
Stage  Tap path                                                              IM3 path
=====  ====================================================================  ===========================================
S0     composite register x(n), x1(n), x2(n), valid
S1     I^2 and Q^2 partial products                                          x1^2 and x2^2 partial products
S2     squared magnitude, carry-propagate                                    squares rounded to 18 bits
S3     shift and saturation to the address, lag history                      pre-additions of the squares
S4     address multiplexer into the SRAM pins, which register it             partial products with conj(x2), conj(x1)
S5     SRAM read, bank multiplexer, read-data register                       product sums
S6     lag sums to 18-bit gains, with the pre-sums of the gain side          products rounded to 18 bits, coefficients
                                                                             loaded
S7     complex multiply, partial products                                    coefficient partial products
S8     every tap reduced to one carry-save pair                              both terms reduced to one carry-save pair
S9     taps, IM3 terms and rounding bias joined into one carry-save pair
S10    carry-propagate add
S11    rounding and saturation
S12    DAC port register
=====  ====================================================================  ===========================================

The composite register loads sample n at an edge E, and the DAC port
register carries y(n) from edge E + 12. The latency of 12 cycles is binding.
Where placed timing asks for it, stages may be added up to the
specification's limit of 14 cycles, with this document and the interface
changed to the new figure. From the band input
registers to the composite register the path takes 10 cycles (FIFO,
interpolator, NCO and rotator), so a band sample reaches the DAC port 22
cycles after it is registered. The exact rules at the ports are in the
Emory-DPD Interface, section 3.4.

Lags and tap delays count composite samples, not cycles, so every history
register advances only on a valid sample. Every register whose old value
reaches an output is reset to the model's start state: valid bits, phase
counters, NCO accumulators, FIFO pointers, interpolator and decimator
histories, the composite delay line, the lag addresses, counters and flags.
Registers that only carry a sample behind a valid bit that is reset need no
reset.

The constant ``DRAIN_CYCLES`` (a localparam in ``rtl/dpd.sv``) is the number
of cycles from the acceptance of an apply to the moment every sample issued
before the named pair has left the SRAM read stage. An apply is accepted in
the issue cycle of the last phase of the previous pair, which reaches the
composite register 8 cycles later and the read-data register 5 cycles after
that, so ``DRAIN_CYCLES`` is 13. The figure is exact because the pipeline
never stalls.

5 Band Pairing
==============

Each band enters through a FIFO of four samples. A band's FIFO is written by
its valid when the band is enabled in the live configuration and the core is
out of reset. A sample that arrives at a full FIFO is dropped and sets the
sticky flag OVERRUN of that band. A disabled band has its FIFO held empty,
its interpolator history held at zero and its NCO accumulator held at zero,
and it adds zero to the composite.

A pair is popped when at least one band is enabled, the FIFO of every
enabled band holds a sample and the combiner is ready. The combiner is ready
when it is idle or in the cycle of the last phase of the previous pair. A
pair produces the four composite samples n = 4P + j (j = 0 to 3) in four
consecutive cycles, and the next pair can follow without a gap, so one
composite sample per cycle is sustained. Pairs are numbered P = 0, 1, 2 and
so on from core reset, in the 16-bit counter PAIR_COUNT, which wraps.

Because pairs are formed by sample index and not by cycle, a skew of up to
two band samples between the two valids is absorbed without loss. The skew
is the difference between the counts of samples taken on the two bands. It
may be at most two while each band carries at most one sample every four
cycles. The
sticky flag UNDERRUN of band b is set in any cycle in which both bands are
enabled, the FIFO of band b is empty and the FIFO of the other band is full,
that is when a pair is due and band b has no sample. The FIFO output word of
each band in each pair is the band reference for capture, so its latency to
the DAC port is fixed.

6 Configuration Apply
=====================

The configuration registers written over APB are held in the APB domain
(the staged configuration). The core holds the live configuration, which has
the same reset values (BAND_CTRL = 3, all other fields 0, active bank 0). An
access to APPLY moves the whole staged configuration, with the swap bit, to
the core in one handshake. CAP_WORDS is not part of it and is taken at each
capture start.

The core accepts an apply at a pair boundary, in a cycle in which it could
pop a pair (idle, or the cycle of the last phase of the previous pair). If
the named pair of the previous apply is still on its way to the last stage
that loads from it, acceptance waits until it has arrived. An apply thus
never waits for traffic. The first pair popped after acceptance is the named
pair P, and APPLY_INDEX returns P. When no traffic runs, P is the next pair
to be issued. Every field takes effect
at composite sample 4P. The band enables act on the pairing of pair P, FREQ
at the NCO, ENV_SHIFT at the envelope, the active bank at the tables and the
IM3 coefficients at the IM3 generator. Each stage loads its new copy when
sample 4P reaches it, by a load strobe delayed by the depth of the stage,
which is exact because the pipeline never stalls. OBS_DELAY and the
observation offsets act at the observation filters as section 8 states.

If the swap bit is 1, the active bank flips for samples from 4P on. The bank
swap is a field of the apply, so new tables and new coefficients of one
adaptation step take effect on the same sample.

Table writes and read-back use the shadow bank, the complement of the active
bank after the latest accepted apply. After acceptance the core waits
``DRAIN_CYCLES`` cycles, until every sample issued before P has passed the
SRAM read, then switches the write bank and only then acknowledges. The
APPLY access therefore ends only after the switch, and a table write that
follows it can never reach a bank that a sample still reads, whether or not
traffic runs. The wait needs no new sample.

Note that the cycle of acceptance is not visible at the ports. A band that
an apply enables or disables starts or stops taking samples from that cycle,
so band enables are best changed while the band in question carries no
traffic.

7 Gain Tables and Banks
=======================

The tables hold T[l][b][addr], a 256-bit word for lag l (0 to 2), bank b (0
or 1) and envelope bin addr (0 to 63). Tap k uses bits [32k+31:32k] as a
complex Q2.14 gain {I, Q}. Bits above 32K are written as zero and never read.
Each lag and bank is one ``fakeram7_64x256`` macro, so the six macros are
the three lags of bank 0 and the three lags of bank 1.

In every valid cycle the three macros of the active bank are read at the
addresses a(n), a(n - 1) and a(n - 2), one macro for each lag. The shadow
bank is written or read back over APB through a 256-bit staging register in
the APB domain (TABLE_DATA0 to TABLE_DATA7), and the write itself is issued
in the core domain. The bank multiplexer of each lag sits in the SRAM row of
that lag, so only one 256-bit read bus per lag enters the tap channel.

A table is loaded before traffic by writing bank 1 through the shadow,
swapping, writing bank 0 and swapping back, or it is updated during traffic
by writing the shadow bank and applying with the swap bit set.

8 Observation Filters
=====================

The observation input samples z(i), i = 0, 1, 2 and so on, are counted from
core reset in the 18-bit counter OBS_COUNT, which wraps. Each is registered
at the port on ``obs_valid``. For each band b, an NCO accumulator oacc_b,
zero at reset, turns the stream back by the band's offset::

    w_b(i)      = rnd( z(i) * (cosv(p) - j sinv(p)), 14 ),   p = oacc_b(i)[23:16]
    oacc_b(i+1) = oacc_b(i) + Fo_b(i) mod 2^24

The 4:1 decimator uses h = [1, 2, 3, 4, 3, 2, 1] with w_b(i) = 0 for i < 0::

    d_b(m) = sat_16( rnd( sum_{t=0..6} h[t] * w_b(4m + 3 - t), 4 ) )

Sample d_b(m) is produced when z(4m + 3) arrives. The decimated index m is
counted from reset and compared modulo 2^16. The observation filters run
whether or not a band is enabled.

Fo_b is the observation frequency of band b and is 0 at reset. For an apply
named at pair P, whose new configuration has OBS_DELAY = D, Fo_b takes the
new FREQ_b from observation sample i = 4 x ((P + D) mod 2^16). The load
waits until OBS_COUNT equals that value (compared modulo 2^18), and until
then the previous value stays. If the observation stream has already passed
that sample when the apply is accepted, the load waits until the counter
comes round. A load stays pending from the acceptance of its apply until
observation sample i is taken, even when OBS_COUNT already equals i.
STATUS bit OBS_PENDING is set while a load waits, and shows the load of the
latest accepted apply, which replaces a load still pending. Software must
leave at least D + 4 band periods between two applies, or the later apply
may replace the pending load of the earlier one before it takes effect. The
model uses the same rule.

9 Capture
=========

The four capture memories hold band A reference (memory 0), band A
observation (1), band B reference (2) and band B observation (3). Each holds
2W samples, where W is CAP_WORDS (0 means 256), two samples a word. Word w
is {sample 2w + 1 [63:32], sample 2w [31:0]}.

CAPTURE_START is accepted when no capture runs. The first pair popped after
acceptance is P_t, which CAPTURE_INDEX returns. The reference memory of band
b stores the FIFO output words of pairs P_t to P_t + 2W - 1. The observation
memory of band b stores d_b(m) for m = O to O + 2W - 1, where
O = (P_t + D) mod 2^16 and D is OBS_DELAY of the live configuration in
force at P_t, so an APPLY accepted after CAPTURE_START and before P_t is
popped sets it. Both
captures start by sample index, with both counters counted from core reset,
so the cycle in which the trigger lands does not move the pairing of
reference and observation samples. D is chosen to cover the loop delay from
the DAC port through the transmitter and feedback ADC, in decimated samples.
If the observation stream has already passed O, the capture waits until the
16-bit index comes round again. O counts as passed when d(O) has left the
decimator before P_t is popped. The decimator output register takes d(m) 9
``clk`` cycles after the edge that takes z(4m + 3), and P_t is popped 8
cycles before its phase 0 enters the composite register.

A band that is disabled at P_t has both its memories skipped, and they are
marked done at once. If both bands are disabled the capture ends at once,
and so it does when an APPLY disables both bands before P_t is popped.
Every done flag is then set, no memory is written and CAPTURE_INDEX keeps
its value.
Each memory has its own done flag, and a capture runs while a started
capture has a memory that is not done. The memories are read over APB only
while no capture runs. The write rate is one word every two band periods for
each memory (307.2 MS/s samples in the radio).

10 Clocks, Resets and Modes
===========================

Two clocks enter the block. They are listed below.

=========  ==========  =============================================================
Clock      Period      Domain
=========  ==========  =============================================================
``clk``    709 ps      datapath, observation filters, capture, core control
``pclk``   10 ns       APB slave, staged configuration, staging register, interrupt
=========  ==========  =============================================================

The clocks are asynchronous to each other. Each has its own reset,
``rst_n`` for the core and ``presetn`` for the APB domain, both active low
and asynchronous at the port. Each reset passes a two-flop synchronizer
(``dpd_reset_sync``) in its own domain and acts there as a synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. For the same reason
each clock must run while either reset is asserted. Each domain also has a
two-flop synchronized copy of the other domain's reset, so that a handshake
left open by one reset is closed on both sides.

Every command from APB to the core is a four-phase handshake with held data.
The request and acknowledge are reset low, and the core accepts a request
only after it has seen that request low once since its own reset, so a
request held across a core reset is never carried out late. The crossings
are built as follows.

- The reset inputs and the cross-domain reset copies pass two-flop
  synchronizers with nothing between the stages.
- Request and acknowledge pass two-flop synchronizers (``dpd_sync``).
- Command data, staged configuration and response data are held stable
  while the request or acknowledge is high, and are sampled only once the
  synchronized level is seen. They are qualified crossings.
- The core event levels (capture done, overrun, underrun) pass two-flop
  synchronizers. They are levels, not pulses.

Every crossing and both reset inputs are bounded in the constraints by a
``set_max_delay`` of one core period with ``set_false_path -hold``. There are
no clock groups and no blanket false paths. What a reset of each domain does
at the ports, and the minimum reset length, are specified in the Emory-DPD
Interface, section 6.

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run
at 10 ns, and ``scan_en`` and ``test_mode`` are held at 1 by case analysis.
In ``func`` both are 0.

11 Test
=======

The block has full scan with 32 chains of at most 600 flops each, and every
chain holds flops of one clock domain only. The ports ``scan_in[31:0]``,
``scan_out[31:0]``, ``scan_en`` and ``test_mode`` are declared in the RTL,
and ``scan_out`` is tied low until the scan stage stitches the chains. The
flow swaps plain flops for scan flops after the floorplan, so that placed
timing includes them, and stitches the chains by location after the first
global placement. No chain ends on the first stage of a synchronizer. From
the flop counts of the first synthesis, chains 0 to 29 take the flops of
``clk`` (about 335 each) and chains 30 and 31 those of ``pclk`` (about 245
each), so the ports of chains 30 and 31 are timed on ``pclk`` in both modes.
Each chain ends at the end nearer the scan ports, because in ``func`` the scan
outputs are timed at the core clock's rate. Synchronizer stages stand at the
head of a chain, first stage before second.

The scan ports have half the period of their chain's clock as their port
budget in both modes. Layout reads one more constraint file, which is the
``func`` constraints with ``scan_en`` and ``test_mode`` left free and their
setup, and that of the scan inputs, not repaired, so that the shift paths
get hold repair together with the functional paths.

Every clock gate is ``dpd_clock_gate``, which holds one
``ICGx1_ASAP7_75t_R`` (pins ENA, SE, CLK, GCLK). Its SE pin is driven by
``scan_en | test_mode``, formed by one OR gate in the top, so every gated
register shifts in test. A gate serves each enabled register group of about
16 flops or more, and no single flop is gated. The gated groups are the
input and history registers on their valids, the interpolator and decimator
phases, the capture registers, the configuration registers and the APB
registers. Each gate enable includes the reset of its domain, so that a
synchronous reset reaches the registers behind it. The gate of the core's
table read-back word is the exception, since the word has no reset and the
reset closes its gate. The APB side may still take the word after the
acknowledge of a TABLE_READ that a core reset follows, as it may the
response word and error flag, which have no gate and no reset.

12 Memories
===========

The ten SRAMs are the kit's single-port macros, with their pins on one
vertical edge on M4 and one typical timing view (read 218 ps, setup and hold
50 ps). They are listed below.

===================  ====================  ==============  =====  ===============================================================
Use                  Macro                 Size (um)       Count  Access
===================  ====================  ==============  =====  ===============================================================
Gain table           ``fakeram7_64x256``   33.25 x 46.8    6      active bank read each valid cycle, shadow bank written or read
                                                                  back over APB
Capture memory       ``fakeram_256x64``    16.72 x 42.0    4      written at 307.2 MS/s, two samples a word, read over APB when
                                                                  idle
===================  ====================  ==============  =====  ===============================================================

Both have the pins ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and
``rd_out``. A read registers the address at the rising edge with ``ce_in``
at 1 and ``we_in`` at 0, and ``rd_out`` is valid after that edge. A write
takes ``ce_in`` and ``we_in`` at 1. The read data is undefined after a cycle
with ``ce_in`` low, so every read-data register loads only in the cycle
after a read. The simulation models in ``rtl/models/`` drive ``rd_out`` to X
after any edge with ``ce_in`` low or with a write, so that misuse shows.

The floorplan scripts find the macros by their instance names. Gain table
lag l of bank b is ``u_gain_tables/u_lag<l>_bank<b>/u_sram``, and capture
memory i is ``u_capture/u_mem<i>/u_sram``.

13 Floorplan
============

13.1 Outline
------------

The outline is a rectangle at 1.2:1, wider than tall, at 63% starting
utilization. Utilization is the synthesized standard-cell and macro area
over the core area less the keep-out. The outline is set by the floorplan
script from the area of the first synthesis of the real RTL and is fixed at
RTL freeze. The derivation below uses the plan's estimate. The synthesized
figure is given in ``runs/``.

=========================================================  ===============
Item                                                       Area (um2)
=========================================================  ===============
Standard cells, 71,000 at about 0.16 um2                   11,360
Gain tables, 6 x 33.25 x 46.8                              9,337
Capture memories, 4 x 16.72 x 42.0                         2,809
Cells and macros                                           23,506
Core less keep-out, 23,506 / 0.63                          37,310
Keep-out, 30 x 30                                          900
Core                                                       38,210
=========================================================  ===============

With width 1.2 h and 1.2 h^2 = 38,210 um2, the height is 178.4 um and the
width 214.1 um. The plan uses a core of 214 x 178 um, which gives 63.2%.

At RTL freeze the outline below was fixed from the synthesized area of the
frozen RTL (10,108.3 um2 of cells and 12,145.6 um2 of macros, 63.01%). The
floorplan script places the core at these sizes from then on and only
reports the size that the synthesized area would give.

=========================  ===========================
Item                       Size (um)
=========================  ===========================
Die                        212.868 x 177.390
Core                       208.548 x 173.070
Core margin                2.16 on every side
=========================  ===========================

13.2 Regions
------------

The first floorplan places the units as below, with x from the west edge and
y from the south edge of the 214 x 178 um core. Region sizes are scaled to
the real core and sized again from each unit's synthesized area, so that no
region exceeds about 65% placed density after the expected 15% growth.

============  ===============  ============  ==============================================================  =======
Region        x (um)           y (um)        Contents                                                        Density
============  ===============  ============  ==============================================================  =======
West          0 to 50          84 to 178     band FIFOs, combiner A above combiner B, composite register      55%
                                             on the east side
Capture       0 to 50          0 to 84       four capture SRAMs in two columns of two, capture engine         50%
Bank 0        50 to 83.25      37 to 178     bank 0 gain tables, lag 0 at the top
Tap channel   83.25 to 148.75  37 to 178     envelope unit at the north end, staging register, bank           53%
                                             multiplexers, lag sums, taps, delay line, tap reduction, last
                                             IM3 stage at the south end
Bank 1        148.75 to 182    37 to 178     bank 1 gain tables, lag 0 at the top
East          182 to 214       30 to 178     final add, rounding, DAC register, APB registers and control     39%
                                             at the north end, observation filter B at the south end
South         50 to 184        0 to 37       observation input registers, observation filter A, IM3           65%
                                             generator
Keep-out      184 to 214       0 to 30       nothing on any layer
============  ===============  ============  ==============================================================  =======

Each lag's two banks sit in one row and face each other across the tap
channel, so the bank multiplexer of a lag is equally far from both. Bank 0
macros are mirrored (MY) with their pins facing east, and bank 1 macros are
placed R0 with their pins facing west. The capture SRAMs stand at the
southwest corner in two columns of two, the left ones mirrored, with their
pins facing a shared channel of 6.5 um, next to both of their sources (the
band references at the FIFO outputs and the observation filters). Every
macro has a halo and sits on the manufacturing grid and on track.

The macros block M1 to M4, and over a column only M6 runs east and west, so
the traffic across the columns is kept small. Global placement holds the
east region to the output stage and observation filter B by a fence, which
is dropped before repair, so that the tap and IM3 datapaths stay west of
bank 1. The composite and its
pre-sum cross bank 0, one carry-save pair crosses bank 1, and only
``pwdata`` reaches the staging register in the channel.

13.3 Keep-out
-------------

A keep-out of 30 x 30 um at the southeast corner is left for the DAC
sampling-clock PLL. It gets a hard placement blockage and routing blockages
on M1 to M9, and holds no rows, straps, pins or cells.

13.4 Pins
---------

Each interface has its own edge, chosen from the data flow. The pin sides
are listed below.

=====================  =========================================================  ======================================
Interface              Ports                                                      Edge
=====================  =========================================================  ======================================
Band A, band B         ``band_a_*``, ``band_b_*``                                 west, beside the combiners
DAC                    ``dac_data[31:0]``, ``dac_valid``                          east, above the keep-out
Observation            ``obs_data[31:0]``, ``obs_valid``                          south, west of the keep-out, between
                                                                                  the two observation filters
APB                    ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,  north, over the east region
                       ``prdata``, ``pready``, ``pslverr``, ``irq``
Clocks and resets      ``clk``, ``rst_n``, ``pclk``, ``presetn``                  north, over the east region
Test                   ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``      north, over the tap channel
=====================  =========================================================  ======================================

13.5 Power Grid and Routing Layers
----------------------------------

The power grid has M1 and M2 followpins, M5 and M6 straps with a macro grid
on M5 over each SRAM to reach its M4 pins, sparse M7 straps for the via
stacks, and a mesh on M8 and M9. The M9 straps are the block's power pins,
and the block is fed over them where the chip's grid contacts them. The
vias from M6 to M7 and from M8 to M9 are placed at the cut pitches that the
kit's rules require, and M8 and M9 get their resistance by
``set_layer_rc``, which the flow's drop analysis needs.

Signals route on M2 to M7 only. M8 and M9 carry power.

14 Timing and Power Budgets
===========================

14.1 Stage Budget
-----------------

The logic budget of a stage between two LVT scan flops at SS is derived
below. The clock branch that launch and capture do not share is taken as
150 ps until the clock tree is built. The measured insertion delay and skew
are given in ``runs/``.

==============================================================  ==========
Item                                                            ps
==============================================================  ==========
Core period                                                     709
Setup uncertainty                                               -21
Clock derate, 5% late and 5% early on 150 ps of unshared tree   -15
LVT scan flop, 60 ps clock to output and 30 ps setup, +5%       -95
Path available with derate                                      578
Logic at SS without derate (578 / 1.05)                         551
==============================================================  ==========

An RVT scan flop costs about 30 ps more, which leaves about 520 ps. Stages
that are not multiplier or adder trees should leave about a quarter of the
period free, so that leakage recovery can move their cells to RVT.

14.2 SRAM Stages
----------------

The SRAMs have only a typical view, so their delays are derated by 10%. A
read then takes 218 x 1.10 = 240 ps, and the input setup is
50 x 1.10 = 55 ps. The SRAM clock pins are balanced with the register tree
and may be moved about 50 ps early. The two stages on either side of the
macro are derived below with the early clock.

==========================================  ===============  ==================
Item                                        S4 address (ps)  S5 read data (ps)
==========================================  ===============  ==================
Core period                                 709              709
Setup uncertainty and clock derate          -36              -36
SRAM clock 50 ps early                      -50              +50
Launch (flop clock to output, or read)      -63              -240
Capture setup (SRAM pin, or flop)           -55              -32
Path available with derate                  505              451
Logic at SS without derate                  481              430
==========================================  ===============  ==================

The early clock also covers the SRAM input hold of 50 ps (55 ps with the
derate). Without it the hold margin at the SRAM inputs at FF is only 0 to
14 ps, so both the early clock and hold repair are checked at FF.

14.3 Port Budgets
-----------------

Port delays count from the mean clock arrival at the port registers, so the
clock insertion delay drops out. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Each port has a
register next to its pins and no logic on the port side of it. The budgets
are derived below.

================  =============  ============  ===================================================
Ports             External       Inside (ps)   Derivation
================  =============  ============  ===================================================
``band_*`` in     40%, 284 ps    354           (709 - 284 - 21 - 32 setup) / 1.05
``obs_*`` in      50%, 355 ps    287           (709 - 355 - 21 - 32 setup) / 1.05
``dac_*`` out     45%, 320 ps    290           (709 - 320 - 21 - 63 clock to output) / 1.05
APB in            4 ns           5,664         (10,000 - 4,000 - 21 - 32 setup) / 1.05
APB out           4 ns           5,634         (10,000 - 4,000 - 21 - 63 clock to output) / 1.05
Test in shift     50%, 5 ns      4,711         (10,000 - 5,000 - 21 - 32 setup) / 1.05
================  =============  ============  ===================================================

In ``func`` the test ports are held to 50% of the core period. Minimum
delays are 0 on every port.

14.4 IR Drop
------------

The static drop limit is 2.5% of the supply on each rail at the workload's
power. The sign-off command judges the drop at the typical corner unless its
configuration names another. At 0.7 V the limit is 17.5 mV for VDD and
17.5 mV for VSS. The SRAM views carry no power
data, so a fixed figure is added for each macro, as listed below.

========================  =====  ==============  ==========
Macro                     Count  Power (mW)      Total (mW)
========================  =====  ==============  ==========
``fakeram7_64x256``       6      6.0             36.0
``fakeram_256x64``        4      2.0             8.0
Macros                    10                     44.0
========================  =====  ==============  ==========

The macros alone draw about 63 mA at 0.7 V. The standard-cell power comes
from the workload run on the final netlist. The measured power and drop are
given in ``runs/``. The 2.5% is the share of this level from its M9 pins to
the cells. The chip's grid above the pins has a budget of its own, since the
drops of the levels add.

14.5 Vt Mix
-----------

Synthesis and timing closure may use SLVT, LVT and RVT cells. After routing
and closure, a recovery stage raises the threshold of cells, by up to two
steps, where their slack at every corner allows it, without moving them,
and the GDS is then streamed again. After recovery at most 28% of the placed standard cells may
be SLVT and at least 35% must be RVT, counted without fill, tap and decap
cells, with timing met at every corner. LVT is not limited.

The recovery stage works on the routed and extracted database and changes
masters only, so no cell moves and every wire stays. Clock buffers, clock
gates, SRAMs, synchronizer flops and the ``scan_en`` tree keep their
threshold. In each of two passes the other SLVT and LVT cells are ranked by
their worst setup slack at SS, the most slack first, and raised one step in
batches of 2,000. A raised cell whose slack falls below the guard of 15 ps
goes back at once, and a batch after which setup at SS (WNS or TNS) or hold
at any corner is worse than before recovery goes back and is tried again in
quarters. Cells that drive a raised cell can slow its other paths, so after
each batch every changed cell below the guard goes back one step. A cell
that went back is not tried again.

The guard of 15 ps is the setup margin of timing repair in the earlier
stages. It covers the difference between the flow's timing of the routed
database and the sign-off command's, and leaves the ECO stage paths that it
can repair without undoing the recovery. The recovery's own figures at SS,
TT and FF, before and after, are in the delivered Vt mix view and in the
Emory-DPD Integration Notes, section 9.

15 Verification
===============

15.1 Model and Case Files
-------------------------

The model ``model/dpd_model.py`` is a bit-exact Python model of the whole
block in sample space, without cycles. Its inputs are the popped band sample
sequences, the observation sample sequence, the table contents, the initial
configuration and a list of applies, each with its named pair. It fixes every
rounding point of section 3 and the pairing, apply, observation-offset and
capture rules of sections 5 to 9. ``python3 model/gen_cases.py --out
tests/cases`` regenerates every case, and ``--check`` regenerates them into
a temporary folder and fails if anything differs from the committed files.
``model/test_model.py`` checks the model itself.

Each case in ``tests/cases/<case>/`` holds the files below, as
``$readmemh`` text with one 8-digit hex word a line.

===============  ========================================================================================
File             Contents
===============  ========================================================================================
``params.hex``   32 words, laid out in the next table
``tables.hex``   entries of 9 words, {bank[16], lag[9:8], addr[5:0]} then TABLE_DATA0 to TABLE_DATA7.
                 The entries of bank b are what bank b holds before traffic, and every word that the
                 model reads is listed.
``band_a.hex``   N words, the popped sample of band A in each pair (N zero words for an absent band)
``band_b.hex``   N words, the same for band B
``obs.hex``      the observation samples
``dac.hex``      C expected output streams back to back, stream c for the mid-run apply named at pair
                 P_lo + c
``dec_a.hex``    C streams of d_A(m), m = 0, 1, 2 and so on
``dec_b.hex``    C streams of d_B(m)
===============  ========================================================================================

The words of ``params.hex`` are as follows.

=========  =======================================================================================
Word       Meaning
=========  =======================================================================================
0 to 7     initial staged configuration: BAND_CTRL, FREQ_A, FREQ_B, ENV_SHIFT, IM3_COEF1,
           IM3_COEF2, OBS_DELAY, CAP_WORDS, applied once before traffic
8 to 15    configuration of the mid-run apply in the same order (equal to the first when none)
16         swap bit of the mid-run apply
17         N, pairs in the stimulus
18         number of observation samples
19         samples in each expected DAC stream (4 x pairs that the model ran)
20         P_lo, the named pair of the first candidate stream
21         C, the number of candidate streams (1 without a mid-run apply)
22         number of entries in ``tables.hex``
23         decimated samples in each dec stream
24         K that the case was made for
25 to 31   0
=========  =======================================================================================

The cases are ``basic``, ``fullscale`` (the workload, about 2,000 pairs of
full-scale data), ``saturate``, ``lost_b`` (band B misses one sample in
mid-stream and band A is one longer), ``disabled_b`` (BAND_CTRL = 1),
``apply`` (the second configuration changes offsets, shift and coefficients
and swaps the bank), ``capture`` (observation traffic with a small W),
``tables`` (random full words for write and read-back), ``reset_start``
(traffic straight after reset with the reset configuration), ``ties``
(observation samples placed on rounding ties of both observation filters,
with a capture of W = 256), ``tx_ties`` (band samples placed on rounding
ties at both rotators and at the squares and products of both IM3 terms,
with gains and coefficients that leave about half the outputs on a tie) and
``edge_ties`` (band and observation samples near full scale on rounding
ties at every rounding point of both paths, before and after a mid-run
apply that moves both offsets, changes the coefficients and swaps the bank,
with a capture of W = 128) and ``full_rate`` (the full-rate workload, about
2,000 pairs of full-scale data with both banks loaded, a mid-run apply that
changes offsets, shift, coefficients, OBS_DELAY and the bank, and a capture
of W = 64).
Each is made for the default ``NUM_TAPS`` of ``rtl/dpd.sv``.

15.2 Testbench
--------------

The self-checking testbench ``tb/dpd_tb.sv`` is written from this
specification and the Emory-DPD Interface by an engineer other than the
authors of the RTL. It drives APB as a master, loads the tables, applies the
configuration, replays the band and observation streams of a case with the
pacing of the run, checks every ``dac_valid`` word against the model, and
adds its own checks of the interface rules. Its runs, each selected by
``+test``, are listed below.

===============  ===============================================================================================
Run              What it covers
===============  ===============================================================================================
``workload``     both bands at one sample every 4.5 cycles on average with full-scale data (``fullscale``),
                 printing ``FIGURE composite_msps``, which must be at least 1,228.8
``fullrate``     full-rate workload: each band at one sample every 4 cycles, so a composite sample in every
                 cycle (``full_rate``), with a capture and a mid-run apply with a bank swap, no gap in
                 ``dac_valid``, printing ``FIGURE full_rate_msps``, which must be one sample per ``clk`` period
``skew``         band B skewed 0 to 8 cycles against band A, 4- and 5-cycle spacing, a 3-cycle gap, skews of
                 0, 3 and -2 at 4-cycle spacing, ``lost_b``
``disabled``     band B disabled (``disabled_b``) and output saturation (``saturate``)
``overrun``      band B stopped, overrun and underrun flags, ``irq``, STATUS_CLEAR
``apply``        mid-traffic apply with a bank swap at each cycle offset of a band period, checked on both
                 sides of the named sample, and an apply in a pause followed by a table write, then traffic
``tables``       table write and read-back, unmapped addresses, writes to read-only and reads of write-only
                 registers
``capture``      triggers in each cycle of a band period giving the same pairing, band B disabled, read-out
                 during a capture
``resets``       each reset alone and both together at the minimum length, in mid-traffic, across every cycle
                 of a handshake, traffic and an access in the first cycle after each reset ends
``reset_start``  traffic straight after reset from a random start state (``reset_start``)
``ties``         exact rounding ties of both signs at the mix products and the decimated outputs of both
                 observation filters, d(3) to d(514) of both bands compared (``ties``), then ties near full
                 scale at every rounding point of both paths, before and after a mid-run apply with a bank
                 swap at full rate, with a capture through the apply (``edge_ties``)
``tx_ties``      exact rounding ties of both signs at the interpolators, rotators, IM3 squares and products and
                 the DAC output, both bands every 4 cycles (``tx_ties``)
===============  ===============================================================================================

The workload at 4.5 cycles a band sample gives 4 / (4.5 x 0.709 ns) =
1,253.7 MS/s at the DAC port, 2% above the radio's rate. The full-rate
workload gives one sample a cycle, 1 / 0.709 ns = 1,410.4 MS/s. Every run
takes its timing from ``+period_ns`` and passes at 0.678 ns as well. The measured
figure is given in ``runs/``. The testbench runs in Verilator under the
sign-off command and in the four-state simulator.

15.3 Checks
-----------

The sign-off command judges the block in both modes at SS, TT and FF. It
runs the testbench on the RTL and on the netlists, and judges coverage and
mutants. The project's own scripts measure what it does not: utilization,
the placed cell count, the Vt mix before and after recovery, scan shift
through every chain, a four-state simulation in which no control output is
unknown after reset, clock skew and latency, and the floorplan rules of
section 13 (``scripts/check_floorplan.tcl``). Each of these checks must
fail when it cannot run, and each is shown to fail once on a bad input. The
runs and their results are recorded in ``runs/``.

15.4 Release Sign-off
---------------------

A release is signed off when all of the following hold.

- A whole run of its sign-off configuration gives SIGNOFF PASS.
- A clean clone built by ``make release`` alone gives SIGNOFF PASS for the
  same configuration under the release bars.
- The project's checks of section 15.3 pass on the same layout, and none of
  them passes only because ``signoff/pending`` lists it.

The global-route overflow is not a target of this specification. It is a
figure of the flow, since detailed routing starts only from a nearly clean
global route, and the routing is signed off by the router's count of 0
violations and by the sign-off command's routing, DRC and LVS checks. The
route check reports the overflow at the end of global routing
(``scripts/check_overflow.py``), and the table of layout runs in ``runs/``
gives it for every run. Where it is not zero, ``signoff/pending`` keeps a
row for it under the level's key, with the figure in gcell edges and its
cause, as an open flow item.

The overflow check reports an overflow up to the figure of that row as open
and a larger one as failed, so an overflow cannot grow unseen. ``make
grt-check`` and the route check of every release (``make route-check``,
``make fix-route-check`` and the routed checks that CI runs, and ``make
eco-route-check``, ``make grade-route-check`` and ``make
spare-route-check`` of the earlier releases) end with an error on a failed
overflow, each against the row under its own key, and the faults
``grt_overflow_added`` and ``fix_overflow_added`` of the sign-off
configurations show this in every whole run.

The releases stand as listed below. The later release runs
``release_2_0`` and ``release_2_0_wide`` rebuilt releases 1.0 and 1.1 as
well, with the same verdicts.

========  ==========================  ======  ===================  ====================  ======================  =====
Release   Sign-off configuration      Clock   Whole run            Release run           Open flow item          Edges
========  ==========================  ======  ===================  ====================  ======================  =====
1.0       ``signoff/dpd.toml``        709 ps  ``grt_pass``         ``release_1_0``       ``grt_overflow``        2
1.1       ``signoff/dpd_eco.toml``    709 ps  ``eco_clip_count``   ``release_1_1``       ``eco_grt_overflow``    144
2.0       ``signoff/dpd_1475.toml``   678 ps  ``grade_west_wide``  ``release_2_0_wide``  ``grade_grt_overflow``  8
2.1       ``signoff/dpd_2_1.toml``    678 ps  ``spare_pass``       ``release_2_1``       ``spare_grt_overflow``  6
2.2       ``signoff/dpd_2_2.toml``    678 ps  ``fix_pass``         ``release_2_2``       ``fix_grt_overflow``    3
========  ==========================  ======  ===================  ====================  ======================  =====

Each of the five gave SIGNOFF PASS in both runs, and the project's checks
passed, so all five releases are signed off. Release 1.1 is the signed-off
release at 709 ps, release 2.0 is its second speed grade at 678 ps,
release 2.1 is release 2.0 with spare cells, and release 2.2 is release
2.1 with the three RTL faults of section 20.1 mended, which releases 1.0
to 2.1 carry. The release run ``release_2_1`` rebuilt releases 1.0, 1.1
and 2.0 as well, and ``release_2_2`` rebuilt release 1.0, with the same
verdicts.

16 RTL Freeze
=============

The RTL is frozen at the commit titled "Freeze the RTL at K = 4 and fix the
outline", whose RTL is that of the K = 4 tap count. The outline of section
13.1 is fixed there. From then on an RTL change needs a reason from a
report, a review or a failing test, written in its commit and in ``runs/``.

17 Release 1.1
==============

Release 1.1 adds CLIP_COUNT, a count of clipped DAC output samples readable
and clearable over APB (Emory-DPD Interface, section 8). Chip integration
builds on the views of release 1.0, so the change is made as an ECO on the
release 1.0 routed database and not as a rebuild. Release 1.0's RTL, model,
testbench, constraints and flow scripts stay as they are, and ``make`` still
rebuilds the release 1.0 database exactly.

17.1 Clipped Output Counter
---------------------------

The change touches three units. Their new registers are listed below.

===============  ===================================  ======  =====  ============================================
Unit             Register                             Clock   Flops  Function
===============  ===================================  ======  =====  ============================================
``u_output``     ``clip``                             clk     1      S11: a valid sample had I or Q limited
``u_core_ctrl``  ``clip_count``                       clk     16     saturating count, reset by ``rst_n``
``u_core_ctrl``  ``clip_clear``                       clk     1      clear pulse of STATUS_CLEAR bit 11
``u_core_ctrl``  ``command_data[11]``                 clk     1      command data bit 11, behind the command
                                                                     clock gate like bits 10:0
``u_regs``       ``req_wdata[11]``                    pclk    1      write-data bit 11 of the request, behind
                                                                     the request clock gate like bits 10:0
===============  ===================================  ======  =====  ============================================

The output stage already compares each rounded part with the 16-bit range
at S11. The OR of the two limit flags, qualified by the S10 valid, is
registered as ``clip`` beside the saturated sample, so the flag is 1 in the
cycle in which the sample waits for the DAC register. At the next edge the
DAC register takes the sample and the counter adds 1 unless it is at
0xFFFF. The count therefore changes at the edge at which ``dac_valid`` rises
for the sample, and the lag of the register is 0 cycles.

A STATUS_CLEAR access is carried out at edge H, where a read would be
sampled, and registers ``clip_clear`` beside the flag clears of bits 9:6.
The counter gives the clear priority, so at edge H + 1 a clipped sample is
lost. The read multiplexer of the core takes the count at address 0x2C, and
the APB side decodes 0x12C as a core read. Release 1.0 held only bits 10:0
of the request's write data, since nothing read bit 11, so release 1.1 adds
that bit to the request register and carries it into ``command_data``.

The path from ``clip`` to the counter crosses from the output stage to the
core control logic in one 709 ps cycle. The flag leaves a flop, and the
counter's increment is a 16-bit carry chain, so the path has the whole
cycle less the wire.

The release 1.1 bench found a fault of release 1.0 in the same response
path. The core's response word and error flag were reset by the core reset,
so a core reset in the pclk cycles after the APB side had seen the
acknowledge, but before it saw the reset, let a core read end without
``pslverr`` and return 0. Release 1.1 keeps both registers through a core
reset, which gives the outcome of the Emory-DPD Interface, section 6.4. A
register that only carries a response behind the acknowledge needs no reset
(section 4).

17.2 ECO
--------

The ECO starts from the release 1.0 final database and changes only what
the patched RTL needs. The steps are listed below, each saving its
database.

=========  ====================================================================================
Step       Action
=========  ====================================================================================
Netlist    The patched RTL is synthesized by the release's own script. Both netlists are
           simulated over 2^20 random patterns of their registers, ports and macro outputs,
           and every register, clock-gate enable and SRAM input whose next value differs is
           an endpoint of the change. An endpoint takes c ? g : old through one AO22 where
           its new function differs from the old one only where a new net c is 1 and there
           equals a net g. Otherwise it takes its new cone from synthesis, cut wherever a
           net of the release has the same function. Logic left without loads is removed.
Placement  Each new cell goes to the nearest 2 um tile, next to its logic, whose fill has
           room for it. Fill is removed only there, and every release cell stays locked.
Scan       New flops become SDFH scan flops and join the nearest chain of their own clock,
           just ahead of a chain flop, whose scan enable net they take. The chain report is
           written anew.
Clock      Each new flop hangs on the nearest leaf of its RTL group's clock, behind the
           same clock gate where the RTL has one, and no leaf takes more than three. A
           leaf is a net that feeds registers alone, so that no tree buffer moves.
Routing    The nets whose pins changed are routed again, incrementally, with the timing
           of both corners loaded, since both routers work by slack.
Repair     Setup and hold are repaired on extracted wires only where a path misses, with
           every release cell kept as it is, so that only new cells are sized and only
           buffers are added. Fill is removed only around them.
=========  ====================================================================================

17.3 Sign-off
-------------

Release 1.1 is signed off at 709 ps by the rule of section 15.4, with its
whole run ``eco_clip_count`` and its release run ``release_1_1``, and is
the signed-off release at that clock. The ECO's global route ends with 144
gcell edges over the adjusted capacity beside the new core control logic,
and detailed routing clears them with 0 violations. The figure stays in
``signoff/pending`` as the open flow item ``eco_grt_overflow``.

18 Release 2.0
==============

Release 2.0 is release 1.1 at a second speed grade, 678 ps (1,474.9 MHz)
at SS, 0.63 V and 100 C with 5% OCV, for the radio's 400 MHz variant, in
which each band runs at 368.64 MS/s and the DAC port at 1,474.56 MS/s. It
is a drop-in for release 1.1. The die, every pin with its layer, shape and
order, the keep-out and the supply pins are those of release 1.0, and every
port and every register that APB reaches behaves as in release 1.1, cycle
for cycle. Only the timing models and the SDC's clock and budgets differ
for chip integration. Releases 1.0 and 1.1 stay as they are.

18.1 Targets
------------

Every target of this specification holds for the grade, except the clock
and the figures that follow from it, which are listed below.

=============================================  ==================  ==================
Item                                           Release 1.x         Release 2.0
=============================================  ==================  ==================
Core clock at SS, 5% OCV                       709 ps              678 ps
Band inputs (40%)                              283.6 ps            271.2 ps
DAC outputs (45%)                              319.1 ps            305.1 ps
Observation inputs (50%)                       354.5 ps            339.0 ps
Port skew at port registers (5%)               35.45 ps            33.9 ps
Longest ``set_max_delay``                      709 ps              678 ps
SRAM power for IR drop, gain table, capture    6.0 and 2.0 mW      7.2 and 2.4 mW
Activity for power and IR drop                 ``workload`` run    ``fullrate`` run
Rate at the DAC port, ``fullrate`` run         not a target        1,474.56 MS/s
=============================================  ==================  ==================

The SRAM budgets follow the access rate, not the clock. A gain table is
read once per composite sample and a capture memory written once per band
sample, so both rise by 1,474.56 / 1,228.8 = 1.2. The full-rate workload
gives both bands a sample every 4 cycles, so the composite register takes a
sample at every edge. The latency stays at 10 cycles from the band ports
to the composite register and 12 from there to the DAC port register.

18.2 Budgets at 678 ps
----------------------

The stage budget of section 14.1 at the grade's period is derived below.

==============================================================  ==========
Item                                                            ps
==============================================================  ==========
Core period                                                     678
Setup uncertainty                                               -21
Clock derate, 5% late and 5% early on 150 ps of unshared tree   -15
LVT scan flop, 60 ps clock to output and 30 ps setup, +5%       -95
Path available with derate                                      547
Logic at SS without derate (547 / 1.05)                         521
==============================================================  ==========

The stages on either side of an SRAM, with the clock 50 ps early as in
section 14.2, are derived below.

==========================================  ===============  ==================
Item                                        S4 address (ps)  S5 read data (ps)
==========================================  ===============  ==================
Core period                                 678              678
Setup uncertainty and clock derate          -36              -36
SRAM clock 50 ps early                      -50              +50
Launch (flop clock to output, or read)      -63              -240
Capture setup (SRAM pin, or flop)           -55              -32
Path available with derate                  474              420
Logic at SS without derate                  451              400
==========================================  ===============  ==================

The port budgets of section 14.3 at 678 ps are derived below.

================  ===============  ============  ===================================================
Ports             External         Inside (ps)   Derivation
================  ===============  ============  ===================================================
``band_*`` in     40%, 271.2 ps    337           (678 - 271.2 - 21 - 32 setup) / 1.05
``obs_*`` in      50%, 339.0 ps    272           (678 - 339.0 - 21 - 32 setup) / 1.05
``dac_*`` out     45%, 305.1 ps    275           (678 - 305.1 - 21 - 63 clock to output) / 1.05
================  ===============  ============  ===================================================

APB, the scan shift mode and the test ports keep the budgets of section
14.3. In the grade's ``func`` mode the test ports are held to 50% of 678 ps.

18.3 RTL
--------

The grade's RTL is release 1.1's. Its build copies release 1.1's sources and
applies any patch of ``grade/`` on top, so that a stage could be rebalanced
at fixed latency without touching releases 1.0 and 1.1. None was needed.
Synthesized at 678 ps and placed with scan flops, clock gates, OCV and
uncertainty, release 1.1's RTL meets setup at SS on ideal clocks with
+15.9 ps. Its worst paths are the IM3 coefficient stage, the IM3 products,
the tap complex multiply and the band B rotator, each within 2 ps of the
others, so no stage stands out to be split. The RTL was frozen there, since
the bound for freezing is a placed miss of at most 5% of the period
(33.9 ps). The records are in ``runs/grade_layout.rst``.

18.4 Layout
-----------

The grade runs release 1.0's stages into its own folder with the settings of
``flow/settings_1475.tcl`` on top of the release's. The differences are
listed below, each with the reason that the grade's runs gave for it.

=================  =============================================================================
Item               Grade
=================  =============================================================================
Pins               Placed from ``grade/pins.def``, the die and the 284 signal pins of release
                   1.0's final DEF as ``make grade-pins`` extracts them, not from the regions.
                   Every whole run extracts them again and compares.
Tap channel        67.5 um on the plan's 214 um core, 2 um wider than release 1.0's on the real
                   one. Bank 1 moves east by that much, and the east region gives the room.
West column        58.5 um on the plan's core, 8.5 um wider than release 1.0's. Bank 0, the
                   channel and bank 1 move east with it, and the east region gives the room.
                   The west and capture regions, where repair puts the hold buffers of the
                   capture memories, then stay under 65%. Bank 0 stands east of the core
                   strap pair at x 56.5 um, which feeds the strip between the capture
                   memories and bank 0 over its full height.
M5 straps          Every 10.8 um instead of 5.4 um, since the via stacks of each strap pair to
                   the rails take M2 and M4 tracks where the channel's wiring is densest.
Read bands         Global placement holds the channel to 45% density over a band 14 um high at
                   the foot of the lag 0 and lag 1 SRAMs, where the read-data pins of both
                   banks lie. The bands are dropped before repair, like the east fence.
Hold repair        May use the kit's RVT delay cells (``HB1xp67`` to ``HB4xp67``), which are
                   barred from synthesis and setup repair.
Spreading          After repair, global routing pads the cells within 1.5 um of each overflowing
                   gcell edge by two sites on each side, places them again and reroutes, for up
                   to three rounds.
Tree buffers       The ECO sizes a tree buffer whose output slew is over 50 ps at SS up to three
                   times, where release 1.0 does it once.
=================  =============================================================================

With the wider strap pitch and the wider west column the grade's static
drop is 1.88% at the full-rate workload, within the 2.5% of section 14.4,
and every region holds at most 62.3% placed density after growth.

The floorplan check of the grade holds the die and every pin to
``grade/pins.def``, reports the start utilization in the fixed die, and
holds each region to at most 65% placed density after growth, with fill
taken out. The sign-off configuration ``signoff/dpd_1475.toml`` holds the
ports, pins, pin order and outline to release 1.0's final DEF
(``[frozen]``).

18.5 Sign-off
-------------

Release 2.0 is signed off at 678 ps by the rule of section 15.4, with its
whole run ``grade_west_wide`` and its release run ``release_2_0_wide``. Its
global route ends with 8 gcell edges over the adjusted capacity on two M5
strap columns in the tap channel, and detailed routing clears them with 0
violations. The figure stays in ``signoff/pending`` as the open flow item
``grade_grt_overflow``.

19 Release 2.1
==============

Release 2.1 is release 2.0 with spare cells in its base layers, so that a
later functional or timing fix can be made by rewiring them in metal and
vias alone. It keeps release 2.0's RTL (release 1.1's), constraints,
netlist, die, pins, pin order, keep-out and supply pins, and every target
of section 18 at 678 ps, and is a drop-in for releases 1.1 and 2.0. The
spares add no function. Releases 1.0, 1.1 and 2.0 stay as they are.

19.1 Spare Clusters
-------------------

The spares stand in clusters of 13 cells. Each cluster holds enough to
build one of the changes below with metal alone.

=============================================  ==================================================
Change                                         Cells of the cluster
=============================================  ==================================================
Register bit with an enable                    ``SDFHx1``, its scan multiplexer as the enable
Register bit with a synchronous clear          ``SDFHx1`` behind a ``NOR2x1`` and an ``INVx1``
Any two-input function                         ``NAND2x1`` (2), ``NOR2x1`` (2), ``INVx1`` (2)
2:1 multiplexer                                ``AO22x1`` with an ``INVx1`` on the select
Compare or count bit                           ``XOR2x1``
Long wire                                      ``BUFx4f``
Hold fix                                       ``HB1xp67`` delay cell
Constants                                      ``TIEHIx1`` and ``TIELOx1``
=============================================  ==================================================

Every spare is RVT. A spare waits for years at full leakage, and RVT leaks
least of the three thresholds. A spare that a change puts on a control path
at SS costs about 10 ps more than its LVT twin, which the slack of those
paths covers (section 19.2). The spares count in the Vt mix of section
14.5 like any other cell.

The inputs of the NAND gates sit on the cluster's ``TIEHIx1`` and every
other spare input on its ``TIELOx1``, so either constant stands in each
cluster for a change. The spare outputs are unconnected. A change breaks a
tie in metal and connects the spare to the logic. The spares and their tie
nets are ``dont_touch`` and placed FIRM, so that no later stage (repair,
the tree builder, leakage recovery, the ECO stage) removes, moves or
resizes them. A change must clear ``dont_touch`` on the cells and nets that
it rewires.

The spare flop's clock pin sits on the low tie, off the clock tree, and
the flop is on no scan chain. The tree builder balances 10,548 registers
of ``clk`` with a skew of 11.0 ps in release 2.0, against a limit of 25 ps,
and port skew at SS stands at 30.5 ps in shift against the 33.9 ps bound.
A hundred unused sinks spread over the die on the grid would add leaf
buffers and wire to the tree for no function. A flop on a chain must be
clocked to shift, so it joins the chains only once it is clocked. A change
that uses the flop connects its clock pin to the nearest leaf net of the
tree, its scan enable to the nearest net of the ``scan_en`` tree, and its
scan input and output into the nearest chain, by reconnecting the scan
input of the chain's next flop. The reset of section 10 is synchronous, so
the flop is cleared by the NOR on its data input from the core's
synchronized reset.

19.2 Count, Grid and Reach
--------------------------

The spares make up 1 to 2% of the placed cells, the usual share for a block
that is expected to need a few metal-only fixes after its masks are made.
The reach of a cluster follows from the wire that a spare may add to a
control path at SS, derived below for a spare driven by and driving an x1
gate.

======================================================================  ===========
Item                                                                    Value
======================================================================  ===========
``NAND2x1`` (RVT, SS) delay per fF of load, 20 ps input slew            6.5 ps/fF
Signal wire capacitance, the kit's estimate                             0.173 fF/um
Load delay per um of wire                                               1.12 ps/um
Wire budget for one change, to the cluster and back (5.8% of 678 ps)    39 ps
Wire there and back within the budget (35.8 ps, and 2.9 ps of RC)       32 um
Reach, the longest distance from a logic cell to a cluster              16 um
======================================================================  ===========

At SS after routing (run ``spare_grid``), 3,739 of the 3,932 register
inputs of the core control, issue and capture units keep at least 60 ps of
slack, which holds the wire budget and the spare's own delay of about 20 ps.
The other 193, the tightest at 10.8 ps, need the cluster's ``BUFx4f`` to
drive the longer wire, or a change placed nearer. The APB registers keep
234 ps. The clusters stand on a staggered grid: rows of points half a pitch apart,
every second row offset by half a pitch, so that diamonds of half the
pitch round the points tile the core in Manhattan distance. A pitch of
30 um covers every point of the core within 15 um, 1 um inside the reach,
which leaves room for the cells that legalization moves. Grid points up to
half a pitch outside the core are drawn in to its edge. A point in an SRAM,
its halo or the keep-out moves to the nearest free place within the reach,
and is left out where there is none, or where another cluster stands within
a quarter pitch. Where a cell beside an SRAM or in the channel between the
capture memories still lies beyond the reach, a cluster is added at the
nearest free place. A cluster stands in one row, or where the row is too
narrow, as between the capture memories, stacked one cell to a row.

The grid and its clusters are made by ``flow/spares.tcl``, from the pitch,
reach and mix of ``flow/settings_2_1.tcl``, after the first legalization of
placement, so that the coverage is measured on legal places.

19.3 Spare Check
----------------

``scripts/check_spares.py`` holds a layout to the plan. It runs in CI on
the placed database and in ``make signoff`` on the final one, where every
cluster must also stand exactly where the placed database has it. It fails
when any of the rules below fails, and the fault ``spare_cluster_removed``
of the sign-off configuration shows that it does.

=========  ====================================================================
Rule       Holds when
=========  ====================================================================
count      The spares are 1 to 2% of the placed cells
mix        Every cluster holds its 13 cells, of the masters above, fixed
place      Every cell of a cluster lies within 4 um of the cluster's centre,
           clear of the SRAMs, their halo and the keep-out, and on the final
           database where the placed one has it
ties       Every spare input is on a tie cell of its own cluster, and a tie
           drives nothing outside its cluster
outputs    Every spare output is unloaded
reach      Every placed logic cell lies within 16 um of a cluster's centre
=========  ====================================================================

19.4 Layout
-----------

Release 2.1 runs release 2.0's stages into ``build/dpd_2_1`` by ``make
spare-STAGE``, with the settings of ``flow/settings_1475.tcl`` and then
``flow/settings_2_1.tcl`` on top of the release's, and takes the grade's
synthesized netlist and its synthesis hints (the RTL and constraints are
the same, which the synthesis stage's input hash shows). The differences
from release 2.0 are listed below.

=================  =============================================================================
Item               Release 2.1
=================  =============================================================================
Spare clusters     Placed after the first legalization of placement, fixed and ``dont_touch``,
                   on the grid of section 19.2
Scan chains        Stitched by location as in release 2.0, without the spare flops
ECO                Repairs slew, capacitance and fanout on the routed database ahead of setup
                   and hold, since leakage recovery left one RVT buffer of the table write data
                   over the slew limit at SS (run ``spare_grid``)
=================  =============================================================================

The floorplan check holds release 2.1 to release 2.0's rules: the die and
every pin to ``grade/pins.def``, and every region to at most 65% placed
density after growth. The spare check of section 19.3 runs beside it.

19.5 Sign-off
-------------

The sign-off configuration ``signoff/dpd_2_1.toml`` includes the locked
limits of release 2.0 (``signoff/dpd_1475.limits.toml``), takes release
2.0's design description and bench runs, the power workload of the
``fullrate`` run, and ``[frozen]`` ports, pins, pin order and outline
against release 1.0's final DEF. Its faults are release 2.0's on the 2.1
build and ``spare_cluster_removed``. Its views stand in ``views_2_1/``,
proved by ``[[rebuilt]]``. The sign-off command reported no spare as an
unread input, a constant output or an unmatched register, so the
configuration lists none. The project's own equivalence of the final netlist
(section 15.3) compares 2,114 points, the outputs and the SRAM pins, in
both netlists. The reference holds the same 10,662 registers as in release
2.0, and the netlist holds release 2.0's 10,600 and the 99 spare flops,
which reach no compare point.

Release 2.1 is signed off at 678 ps by the rule of section 15.4, with its
whole run ``spare_pass`` and its release run ``release_2_1``. Its global
route ends with 6 gcell edges over the adjusted capacity on the M5 strap
column at x 110.0 um, and detailed routing clears them with 0 violations.
The figure stays in ``signoff/pending`` as the open flow item
``spare_grt_overflow``.

20 Release 2.2
==============

Release 2.2 is release 2.1 with three faults of the RTL mended. Releases
1.0 to 2.1 keep them. Release 2.2 keeps release 2.1's constraints, flow
settings, spare grid, die, pins, pin order, keep-out and supply pins, the
latency of 12 cycles and every target of section 18 at 678 ps, and is a
drop-in for releases 1.1 to 2.1. It adds no port or function, and six
register bits for the widened IM3 coefficient product.

20.1 RTL
--------

The changes are the hunks of ``fix/rtl.patch`` on release 2.1's sources.
They are listed below with the rule that each restores.

======================================  =========================================  =========================================
Rule                                    Releases 1.0 to 2.1                        Release 2.2
======================================  =========================================  =========================================
C1 p1 and C2 p2 exact for every         -(C_I + C_Q) held in 17 bits, so           -(C_I + C_Q) held in 18 bits and
IM3_COEF value (section 3.3)            0x8000_8000 (-2 - 2j) gives -65,536 for    multiplied as an 18 by 18-bit product
                                        +65,536 and the real part is off by
                                        -2^17 Im(p)
NCO held at zero while the band is      cleared only at an issued pair of the      cleared in every cycle in which the band
disabled (sections 3.2 and 5)           disabled band, so it kept its phase while  is disabled in the live configuration,
                                        no pair was issued                         whose gate the disable opens
A core access whose acknowledge was     the table read-back word reloaded from     the word is not loaded while the core
seen completes normally (Emory-DPD      the gain tables in every core reset        is in reset
Interface, section 6.4)                 cycle, so TABLE_DATA could take another
                                        word
======================================  =========================================  =========================================

Every other pre-addition of the datapath is wide enough. The band and
composite sums and differences take 18 bits from 17-bit parts, the rotator
pre-sums of the combiners and observation filters stay within 23,170 (the
largest magnitude of cos + sin) in 17 bits, the gain sums of the taps
within 196,608 in 19 bits, the IM3 square and product pre-sums take 19 bits
from 18-bit parts, and C_Q - C_I stays within 65,535 in 17 bits.

The core hands the APB side three responses: the response word, its error
flag and the table read-back word. The first two have kept their values
through a core reset since release 1.1 (section 17.1), and release 2.2
keeps the third, so every response that the APB side may take after the
acknowledge survives the reset.

The model follows the NCO rule in the same way (``fix/model.patch``). A
band that any apply disables restarts at phase 0, even when a later apply
enables it again before the next pair, and ``model/test_model.py`` checks
this (check ``restart``).

20.2 Testbench
--------------

Release 2.2's bench is release 1.1's with three segments added at the end
of existing runs, since the sign-off command takes at most twelve runs
(``fix/tb.patch``). Each also runs alone with ``+test=NAME``. They are
listed below.

==============  ============  ==========================================================================
Segment         Run           Checks
==============  ============  ==========================================================================
``im3_coef``    ``apply``     cases ``im3_coef_1`` to ``im3_coef_3``: every gain zero, full-scale data on
                              both bands, both coefficients at their limits (0x8000_8000 on each term,
                              0x8000_0000, 0x7FFF_7FFF, 0x8001_8000, 0x7FFF_8000 and 0x8000_7FFF), every
                              DAC word against the model
``restart``     ``disabled``  cases ``restart`` (both bands disabled and enabled again by two applies with
                              the bands idle) and ``restart_b`` (band B alone, band A without traffic),
                              every DAC word against the model
``read_reset``  ``resets``    a core reset swept in 1 ns steps across TABLE_READ of lags 0 to 2 with and
                              without traffic, PAIR_COUNT reads and CAP_DATA reads. An access that ends
                              without ``pslverr`` returns the value from before the reset.
==============  ============  ==========================================================================

The sign-off configuration plants each fault back into the patched RTL
(``fix/faults/``), and the bench must fail on each. The segments leave
three situations out. The coefficients change only at an apply with the bands
idle, a band is disabled and enabled again only while no pair is issued,
and each swept read starts on a falling ``pclk`` edge, so the reset moves
against ``clk`` only by the drift between the clocks.

20.3 Layout
-----------

Release 2.2 runs release 2.1's stages into ``build/dpd_2_2`` by ``make
fix-STAGE``, from a synthesis of its own RTL, with the settings of
``flow/settings_1475.tcl``, ``flow/settings_2_1.tcl`` and
``flow/settings_2_2.tcl`` on top of the release's. The last sets the setup
margin of the repair on extracted wires to 10 ps, against 3 ps in the other
releases. The ECO times with ``scan_en`` and ``test_mode`` free, and the
functional mode, which holds them at 0, read 3.9 ps less setup on the
widened coefficient product. Synthesis gives 70,930 cells against release
2.0's 70,969, and the layout holds 86,111 placed cells, 1,287 of them
spares in 99 clusters (1.49%), with every logic cell within 15.17 um of a
cluster. Every region holds at most 62.2% after growth. Global routing ends
with 3 gcell edges over the adjusted capacity by 1 track each, in the tap
channel at x 96.9 to 99.8 um and y 120.8 to 122.6 um, and detailed routing
clears them with 0 violations. The figure stays in ``signoff/pending`` as
the open flow item ``fix_grt_overflow``.

20.4 Sign-off
-------------

The sign-off configuration ``signoff/dpd_2_2.toml`` includes the locked
limits of release 2.0 (``signoff/dpd_1475.limits.toml``), takes release
2.2's design description and bench runs, the power workload of the
``fullrate`` run, and ``[frozen]`` ports, pins, pin order and outline
against release 1.0's final DEF. Its faults are release 2.1's on the 2.2
build and the three faults of section 20.1, each planted back into the
patched RTL, on which the bench must fail. Its views stand in
``views_2_2/``, proved by ``[[rebuilt]]``.

The whole run ``fix_pass`` gave SIGNOFF PASS (31 passed), and each project
check that ``make fix-signoff`` runs passed on the same layout: the
floorplan and spare checks, the route check in both modes, the review of
the layout, the equivalence of the final netlist with the RTL, scan shift
through 32 chains, the four-state check, the clock report and the Vt mix.
The release run ``release_2_2`` built a clean clone by ``make release``
alone, rebuilt release 1.0 byte for byte and release 2.2's final DEF and
netlist equal to those of ``fix_pass``, and gave SIGNOFF PASS for both
configurations under the release bars. Release 2.2 is signed off at 678 ps
by the rule of section 15.4. Its global route ends with 3 gcell edges over
the adjusted capacity, which detailed routing clears with 0 violations, and
the figure stays in ``signoff/pending`` as the open flow item
``fix_grt_overflow``.
