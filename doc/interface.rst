..
   ==========================================================================
   interface.rst  Ports, registers and protocols of zsp
   ==========================================================================

========================================
Lefkada-ZSP zoom spectrometer: interface
========================================

1 Overview
==========

The block ``zsp`` takes the 16 coarse channels of the filterbank on its west
port, mixes up to 8 of them to baseband in zoom windows, and sends integrated
1,024-bin power spectra out of its east port. A control processor sets the
windows up through an asynchronous four-phase register port on the north
edge. Scan and clocks enter on the south edge.

Everything that can be seen at the ports is defined here. The signal
processing that turns samples into spectra is defined bit by bit in
section 7, and the reference model in ``model/`` follows it exactly.

2 Ports
=======

The block has the ports below. Directions are seen from the block.

===============  =====  ======  ============  =========================================
Port             Dir    Width   Clock         Function
===============  =====  ======  ============  =========================================
clk_in           in     1       (clock)       master clock, 120 MHz
scan_clk         in     1       (clock)       scan shift clock, 25 MHz
rst_n            in     1       async         reset, active low
scan_en          in     1       static        scan shift enable
scan_in          in     8       scan_clk      scan chain inputs
scan_out         out    8       scan_clk      scan chain outputs
smp_data         in     32      clk_in        sample, I in [31:16], Q in [15:0]
smp_chan         in     4       clk_in        coarse channel of the sample
smp_valid        in     1       clk_in        sample valid
smp_sync         in     1       clk_in        first sample of a round (channel 0)
spec_valid       out    1       clk_in        spectrum word valid
spec_ready       in     1       clk_in        packetizer ready
spec_power       out    32      clk_in        integrated power of one bin
spec_window      out    3       clk_in        window of the bin
spec_bin         out    10      clk_in        bin index
reg_addr         in     8       bundled       register address
reg_write        in     1       bundled       1 for a write, 0 for a read
reg_wdata        in     32      bundled       write data
reg_req          in     1       async         request, four-phase
reg_rdata        out    32      bundled       read data
reg_ack          out    1       async         acknowledge, four-phase
reg_irq          out    1       async         interrupt, active high
===============  =====  ======  ============  =========================================

No port is clocked by clk_div2 or clk_div4. The divided clocks never leave
the block.

3 West port: samples
====================

3.1 Sample stream
-----------------

The filterbank delivers one sample per clk_in cycle at most. A sample is
taken on a rising edge of clk_in where smp_valid is high. The channels come
in rounds in the order 0, 1, ..., 15, so each channel carries 7.5 MS/s when
smp_valid is always high. I and Q are two's complement.

smp_sync is high with the channel 0 sample of every round and low
otherwise. The block does not need it to align. It compares smp_sync with
``smp_chan == 0`` on every valid sample while the block is not idle
(section 6.3), and a mismatch sets the status bit
``sync_error`` (section 5.4). No sample is dropped or moved because of it.

3.2 Rounds and staging halves
-----------------------------

A round ends with the valid sample of channel 15. Thirty-two rounds make a
staging half. The block counts halves in a free-running 12-bit counter
``half_count``, which is 0 after reset and stops while the block is idle
(section 6.3). While the block is idle it takes no samples. After reset
and after each wake, the first valid channel 0 sample begins a new half,
and the first valid sample after each half ends begins the next one. A
half that is in progress when the block goes idle never ends, and the
half after the wake takes its number.

A window takes every sample of its channel during the halves in which it
runs. Windows start and stop only at half boundaries, so a window never
processes part of a half.

3.3 Window start and frame alignment
------------------------------------

Enables and disables take effect at the end of a half, which is the valid
channel 15 sample of its round 31, for the half that follows. An access
counts for the end of a half when its access edge, one clk_div4 cycle
before reg_ack rises, is no later than the edge that takes the half's last
sample. After reset and after each wake, until the channel 0 sample that
begins the new half, they take effect at once, for that half. A window that
is enabled starts at the first such half whose number h meets

    h mod (32 x D) = (4 x D x w) mod (32 x D)

where w is the window number and D = 2R is its overall decimation. Its
mixer, integrators, combs and FIR start from zero there, and its first
frame is its first 1,024 output samples. A frame of a window spans 32 x D
halves, so windows of one rate complete their frames an eighth of a frame
apart whenever each of them was enabled. Samples before the start are not
used and not counted as lost.

A window that is disabled stops at the next half boundary. Its samples that
are already in the pipeline are finished, and its spectra are sent or
discarded as section 4.3 states.

4 East port: spectra
====================

4.1 Transfer
------------

A word is transferred on a rising edge of clk_in where spec_valid and
spec_ready are both high. Once spec_valid is high, it stays high and
spec_power, spec_window and spec_bin stay unchanged until the word is
transferred. spec_ready may be low for any time.

4.2 Order
---------

An integration of window w is sent as 1,024 words for bins 0 to 1023 in
order, with no word of another integration between them. Integrations of
different windows are sent in the order in which their last spectra reach
the accumulator. Bin k is the frequency k x fs / 1024 of the window's output
rate fs, and bins 512 to 1023 are the negative frequencies.

4.3 What is sent
----------------

A window with S spectra per integration sends one integration after each S
spectra it has accumulated. The first spectrum of an integration is
written into the bins, and the later ones are added to them with
saturation at 2^32 - 1. An add that saturates is reported in IRQ_STATUS
(section 5.6). Every enable starts a new integration.

The accumulator decides what to do with a spectrum when bin 0 of the
spectrum reaches it, and the decision holds for the whole spectrum. The
spectrum is discarded, and not counted, when its window is disabled at
that moment, or has been enabled again since the samples of the spectrum
were taken (WIN_CONFIG.generation differs). This includes a spectrum
whose frame was already in the FFT at the disable. A spectrum whose bin 0
has reached the accumulator before the disable is added to its end, and
when it is the last of its integration, that integration is sent whole.

4.4 Back-pressure and lost samples
----------------------------------

While spec_ready is low the readout FIFO (16 words) fills, then the
accumulator stops, then the FFT's unload stops, and then the FFT buffers
stay occupied. A frame must start loading within one output-sample period
of its completion, or its oldest samples are overwritten. A load that starts
p output samples late takes the 1,024 newest samples, loses the p oldest,
adds p to the window's lost count, and the window's next frame starts from
that point. So a stall of spec_ready longer than one output-sample period of
a window (128 clk_div2 cycles at D = 16, 32 at D = 4) can lose samples, and
the loss is counted. Every late load counts, that of a window's first frame
too. Samples before a window's start are never counted.

A frame that waits for 1,024 output samples or more is counted while it
waits, 1,024 each time its ring of samples has been overwritten once more,
and its load adds the remainder. WIN_LOST read after the load therefore
holds p, and a read taken while the frame waits lies between the count
before the wait and that figure.

5 North port: registers
=======================

5.1 Four-phase protocol
-----------------------

The port has no clock. A transfer follows four phases.

1. The processor drives reg_addr, reg_write and, for a write, reg_wdata,
   and then raises reg_req. These bundled inputs must stay stable until
   reg_ack is high.
2. The block synchronizes reg_req to clk_div4 in two stages. On the first
   clk_div4 cycle that sees reg_req high with reg_ack low, it performs the
   access and loads reg_rdata. One clk_div4 cycle later it raises reg_ack.
3. The processor takes reg_rdata and lowers reg_req.
4. The block sees reg_req low and lowers reg_ack. reg_rdata keeps its value
   until the next access loads it.

reg_rdata is loaded one clk_div4 cycle (33.3 ns) before reg_ack. Both
outputs are bounded at 15 ns from their flops, so at the pins reg_rdata is
stable at least 18.3 ns before reg_ack rises. For a write, reg_rdata is
loaded with the value the register reads after the write, except that a
write to MAX_BURST or MAX_TRANSFORM returns 0. An access takes
three to four clk_div4 cycles from reg_req to reg_ack, and the processor
must see reg_ack low before its next request.

After reset the block waits for reg_req to be low before it accepts a
request (a low after the last clk_in edge before rst_n rises counts), so a
request that was open when reset began is never performed. A low of any
length counts, down to half a clk_in cycle, because after a reset reg_ack is
already low and the processor may raise its next request at once.

5.2 Register map
----------------

Addresses are word addresses. An address that is not listed reads 0, and a
write to it has no effect. Window w (0 to 7) has its registers at
0x10 + 4w.

=========  ===============  ======  ==========================================
Address    Name             Access  Function
=========  ===============  ======  ==========================================
0x00       ID               R       0x5A535002
0x01       STATUS           R       enables, busy windows, idle
0x02       IRQ_STATUS       R/W1C   sticky events
0x03       IRQ_ENABLE       R/W     interrupt mask, same layout as IRQ_STATUS
0x04       MAX_BURST        R/WC    longest burst with its state swap, clk_in cycles
0x05       MAX_TRANSFORM    R/WC    longest transform, clk_div2 cycles
0x10+4w    WIN_CONFIG       R/W     setup and enable of window w
0x11+4w    WIN_FREQ         R/W     NCO frequency word of window w
0x12+4w    WIN_LOST         R/WC    lost samples of window w
0x13+4w    WIN_STATUS       R       state of window w
=========  ===============  ======  ==========================================

WC means that any write clears the register to 0, and W1C that each bit
written as 1 is cleared.

The fields of STATUS are these.

=======  =============  ==================================================
Bits     Field          Meaning
=======  =============  ==================================================
7:0      enabled        WIN_CONFIG.enable of each window
15:8     busy           the window has started and not stopped, or still has data in the pipeline (5.5)
16       idle           the block is idle and its datapath clocks stopped
=======  =============  ==================================================

The fields of IRQ_STATUS and IRQ_ENABLE are these. reg_irq is high while
any bit of IRQ_STATUS is set whose IRQ_ENABLE bit is set.

=======  ================  ===============================================
Bits     Field             Set when
=======  ================  ===============================================
7:0      lost              window w lost samples, also while WIN_LOST holds 0xFFFF
15:8     dump              window w sent an integration to the readout FIFO
16       enable_refused    an enable was refused (5.5)
17       setup_refused     a setup write to an enabled window was refused
18       sync_error        smp_sync disagreed with smp_chan (3.1)
26:19    saturated         an add into a bin of window w saturated (5.6)
=======  ================  ===============================================

Each field of 8 bits has one bit per window, window 0 in its lowest bit.
Bits 31:27 read 0 and ignore writes.

The fields of WIN_CONFIG are these.

=======  =============  ====  ===============================================
Bits     Field          Rst   Meaning
=======  =============  ====  ===============================================
0        enable         0     window enabled
7:4      channel        0     coarse channel 0 to 15
10:8     log2_r         1     CIC decimation R = 2^log2_r, valid 1 to 6
23:16    spectra        0     spectra per integration minus 1 (S = 1 to 256)
24       generation     0     read only, toggles on every accepted enable
=======  =============  ====  ===============================================

Other bits read 0. The overall decimation of the window is D = 2R, from 4
to 128, and its output rate is 7.5 MS/s / D.

WIN_FREQ holds the phase increment f of the window's NCO per input sample.
The mixer shifts the frequency f x 7.5 MHz / 2^32 to 0.

WIN_LOST counts lost samples of the window and saturates at 0xFFFF.

The fields of WIN_STATUS are these.

=======  =============  ==================================================
Bits     Field          Meaning
=======  =============  ==================================================
0        enabled        WIN_CONFIG.enable
1        running        the window has started (3.3) and not yet stopped
2        busy           the window has started and not stopped, or still has data in the pipeline (5.5)
3        generation     WIN_CONFIG.generation
=======  =============  ==================================================

5.3 Setup and enable rules
--------------------------

The setup of a window (channel, log2_r, spectra and WIN_FREQ) can change
only while the window is disabled.

==========================  ==================  ==============================
Write                       Window state        Result
==========================  ==================  ==============================
WIN_CONFIG, enable = 0      any                 fields stored, window disabled
WIN_CONFIG, enable = 1      enabled             no change, setup_refused
WIN_CONFIG, enable = 1      disabled            enable checked (5.5)
WIN_FREQ                    disabled            stored
WIN_FREQ                    enabled             no change, setup_refused
==========================  ==================  ==============================

5.4 Requests that meet
----------------------

The block resolves every collision on one register or resource as the
table states. None of them depends on timing that the processor can see.

======================================  =====================================
Collision                               Outcome
======================================  =====================================
W1C of an IRQ_STATUS bit and a new      the bit stays set
event of that bit in one cycle
WC of WIN_LOST and a new loss in one    WIN_LOST holds the new loss alone
cycle
WC of MAX_BURST or MAX_TRANSFORM and    the register holds the new figure
a new figure in one cycle
enable of a window and a disable of     the disable wins at the next half
the same window within one half         boundary, and the window never starts
two windows on one channel              both take every sample of it
frames waiting for an FFT buffer        the lowest window number is loaded
                                        first when one FFT buffer is free,
                                        and two are loaded at once from the
                                        two frame buffers when both are free
frame load and FIR write on one         the load takes the 1,024 newest
frame buffer in one cycle               samples at its start, and the write
                                        waits one cycle
======================================  =====================================

5.5 Enable check
----------------

An enable of window w is refused, with enable_refused set and no change,
when any of these holds.

* log2_r in the written value is 0 or 7.
* The window is busy: a sample, frame or spectrum of its previous enable is
  still in the pipeline, from the selector up to the accumulator.
* The sum of 1/R over the enabled windows, with the new one, is above 1.

The last rule is the sustained rate of the block, which is met by 8 windows
at R = 8 or 2 windows at R = 2. A busy window stays busy after its disable
until its last frame has been transformed and unloaded. That frame can wait
for the frames of two other windows, so with the east port not stalled this
takes at most three transforms and an unload, about 33,500 clk_div2 cycles
(budgets, section 1.3).

5.6 Saturation flags
--------------------

The saturated bit of window w (IRQ_STATUS bit 19 + w) is set when an add
into a bin of the window saturates, that is, when the sum exceeds
2^32 - 1 and the bin is held at 2^32 - 1 (section 7.6). The accumulator
adds two bins at a time in one 64-bit word, and a saturation in
either bin of the word sets the bit. A sum of exactly 2^32 - 1 does not set
it, and a bin that already holds 2^32 - 1 sets it again with any power
above 0. The last spectrum of an integration is added like the others, so
it sets the bit when the sums that it sends saturate.

Only an add sets the bit. The first spectrum of an integration is written
into the bins, not added (section 4.3), so it never sets the bit, whatever
the bins held before, whether the sums of an earlier integration or the
contents of the SRAMs after power-up. A window with S = 1 therefore never
sets its bit.

A spectrum that is discarded (section 4.3) sets nothing, also when it was
already in the FFT at the disable. The accumulator takes that decision when
bin 0 of the spectrum reaches it. A spectrum whose adds have begun before
its window is disabled or enabled again is added to its end, and it sets
the bit when one of those adds saturates.

The bit is W1C like the other bits of IRQ_STATUS and stays set, idle or
not, until it is cleared or the block is reset. A W1C of the bit and a new
saturation of its window in the same cycle leave it set (section 5.4).

6 Clocks, reset and modes
=========================

6.1 Clocks
----------

The clocks are these.

==========  ============  =========  =========================================
Clock       Source        Period     Use
==========  ============  =========  =========================================
clk_in      port          8.333 ns   selector, mixer, integrators, readout
clk_div2    root gate     16.667 ns  combs, FIR, frame buffers, FFT
clk_div4    root gate     33.333 ns  accumulator, register port
scan_clk    port          40 ns      every flop, shift mode only
==========  ============  =========  =========================================

clk_div2 and clk_div4 are made on the block by gating clk_in on the phase of
a divider, so their rising edges are rising edges of clk_in, and every
rising edge of clk_div4 is one of clk_div2. Transfers between the three
clocks are synchronous and timed.

6.2 Reset
---------

rst_n is asynchronous. Its low level clears every control flop of the block
at once: states, counters, valid and busy flags, pointers, the registers of
5.2 and every flop that drives an output port. The flops that follow reg_req
are the exception (the two synchronizers of the request and of its low, and
the flop that reg_req clears), so that a request that was open across the
reset can be recognized. Data registers of the datapath (samples, products,
integrator and comb words with the window and generation tags beside them,
FIR queues and taps, butterfly operands, power words, the word arrays of the
cross-clock FIFOs) have no reset. Each is written before it is read under a
valid flag that is cleared, so no output depends on their value after a
reset. Its release passes one two-stage synchronizer on clk_in, which
releases the flops of all three clocks. Every root clock gate is held open
while its domain is in reset, and the synchronizer is clocked by every
clk_in pulse, so all three domains leave reset together on the second rising
edge of clk_in after rst_n rises. The first clk_div2 edge follows two clk_in
cycles later and the first clk_div4 edge four cycles later, so each divided
clock gives its logic a full period after the release.

The three domains share rst_n and are released together, so no domain can
be reset alone and none runs while another is in reset. smp_valid is
ignored and spec_valid and reg_ack are low until the release, and a request
that was open across the reset is never performed (5.1).

rst_n must be low for at least 16 clk_in cycles with clk_in running. The
logic itself needs three cycles, so that each synchronizer and each root
gate's enable latch has seen the reset. The margin covers a reset driven
from another clock domain of the chip. The SRAMs are not reset, and nothing
depends on their contents after a reset, since every window starts from
zero state and every integration starts by writing.

6.3 Idle
--------

The block is idle when every window is disabled and every unit has drained:
no window busy, the readout FIFO empty and spec_valid low. Then the clock
gates of the clk_in and clk_div2 logic and of the accumulator close. The
divider, the register port and the synchronizers stay clocked. The block
leaves idle within four clk_in cycles of an enable.

6.4 Modes
---------

The block has two modes. In ``func`` scan_en is 0. In ``shift`` scan_en is
1, every flop is clocked by scan_clk through the clock mux and the open
clock gates, every SRAM is disabled, and each synchronized reset is held
inactive, so shifting clears nothing. The 8 chains run from scan_in[i] to
scan_out[i]. In func mode scan_out is 0.

7 Signal processing
===================

7.1 Tables
----------

Two tables of 1,024 entries are used by the NCO and the FFT, for a = 0 to
1023:

    COS[a] = round(32767 x cos(2 pi a / 1024))
    SIN[a] = round(32767 x sin(2 pi a / 1024))

Here round() rounds half away from zero. ``x >> k`` is an arithmetic shift
of a two's complement value, which rounds toward minus infinity.
sat16() limits a value to -32768 to 32767.

7.2 NCO and mixer
-----------------

For the n-th sample x[n] = xr + j xi of a window since its start, with
phase p[n] = n x f mod 2^32 and a = p[n] >> 22:

    yr[n] = sat16((xr COS[a] + xi SIN[a] + 2^14) >> 15)
    yi[n] = sat16((xi COS[a] - xr SIN[a] + 2^14) >> 15)

7.3 CIC
-------

The CIC has order N = 3 and W = 16 + 6N = 34 bit registers, which wrap
modulo 2^W. With v0[n] = y[n] and all states 0 at the start:

    vk[n] = vk[n-1] + v(k-1)[n]         k = 1 .. N
    u[m]  = vN[m R + R - 1]
    c0[m] = u[m]
    ck[m] = c(k-1)[m] - c(k-1)[m-1]     k = 1 .. N
    z[m]  = cN[m] >> (N log2 R)

z[m] always fits 16 bits, since the CIC's gain is R^N.

7.4 FIR
-------

The compensating FIR has 16 symmetric taps h[0..15]:

    -658, -486, 1388, 1481, -2561, -3962, 4750, 16432,
    16432, 4750, -3962, -2561, 1481, 1388, -486, -658

Their sum is 32768. With z[m] = 0 for m < 0, rail by rail:

    s[j] = sat16((sum over k of h[k] z[2j + 1 - k] + 2^14) >> 15)

s[j] is output sample j of the window.

7.5 Frames and FFT
------------------

Frame k of a window is its output samples x[i] = s[1024k + i], i = 0 to
1023, when it is loaded on time. The transform is a radix-2 decimation in
time with the input in bit-reversed order and a scaling by 1/2 in each of
the 10 stages. In stage t (t = 0 to 9, m = 2^t), for each group g and
j = 0 to m - 1, with i1 = 2mg + j, i2 = i1 + m, e = j x 512 / m, c = COS[e]
and s = SIN[e]:

    tr = (br c + bi s + 2^14) >> 15
    ti = (bi c - br s + 2^14) >> 15
    a' = sat16((ar + tr) >> 1) + j sat16((ai + ti) >> 1)
    b' = sat16((ar - tr) >> 1) + j sat16((ai - ti) >> 1)

where a = X[i1] and b = X[i2] before the butterfly. After stage 9, X[k] is
bin k.

7.6 Power and accumulation
--------------------------

The power of bin k is P[k] = Xr[k]^2 + Xi[k]^2, at most 2^31. An
integration of S spectra gives, with saturation at 2^32 - 1 after each
addition:

    A[k] = P1[k] + P2[k] + ... + PS[k]

8 Performance
=============

The block sustains every enable that the rate rule (5.5) accepts. Windows
of one rate lose no sample while spec_ready is high, because their frames
complete an eighth of a frame apart. Frames of windows at different rates are
not aligned to each other, so three of them can complete within one
transform and the third can wait longer than one output-sample period. Such a
loss is counted in WIN_LOST like any other. The limits below are measured by the
block itself in MAX_BURST and MAX_TRANSFORM.

===================  ===============================  ================
Figure               Meaning                          Limit
===================  ===============================  ================
burst                32 samples with the state swap   64 clk_in cycles
transform            one 1,024-point transform        10,500 clk_div2
===================  ===============================  ================

9 Parts of release 1.3
======================

Parts of release 1.3 have no saturation flags. A saturated bin shows in
them only as 2^32 - 1 in its integration. Every port, every other register
and field, and every timing rule are the same, and software tells the parts
apart by ID. The registers differ as the table states.

==========  =======  ======  ========================  ========================
Register    Address  Bits    Release 1.3               Release 1.4 and later
==========  =======  ======  ========================  ========================
ID          0x00     31:0    0x5A535001                0x5A535002
IRQ_STATUS  0x02     26:19   read 0, writes ignored    saturated, W1C (5.6)
IRQ_ENABLE  0x03     26:19   read 0, writes ignored    mask of saturated
==========  =======  ======  ========================  ========================
