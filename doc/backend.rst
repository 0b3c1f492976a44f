..
   ==========================================================================
   backend.rst  Frame buffers, FFT, accumulator and readout of zsp
   ==========================================================================

=====================================================
Lefkada-ZSP zoom spectrometer: back-end datapath
=====================================================

1 Design
========

The back end turns the FIR output samples of up to 8 windows into integrated
power spectra on the east port. Four units do the work. zsp_framebuf keeps a
ring of 1,024 samples per window in frame0 and frame1 and copies each
completed frame, bit-reversed, into a free FFT buffer. zsp_fft transforms a
frame in place in fftbuf0 or fftbuf1 with one recirculating radix-2 engine
while the other buffer loads or unloads, and unloads the power of each bin.
zsp_accum sums the powers of S spectra in acc0 and acc1 and dumps each
integration. zsp_readout holds the 16-word readout FIFO and drives the east
port.

The units run on the clocks below.

=============  ==================  ==========================================
Unit           Clock               Memories
=============  ==================  ==========================================
zsp_framebuf   clk_div2            frame0, frame1 (1P 2048x64)
zsp_fft        clk_div2            fftbuf0, fftbuf1 (2P 1024x32)
zsp_accum      clk_div4, clk_div2  acc0, acc1 (1P 2048x64); input FIFO
                                   written on clk_div2
zsp_readout    clk_in, clk_div4    none; readout FIFO written on clk_div4
=============  ==================  ==========================================

Every macro read is captured in a register at the macro pins with no logic
before it, and that register is used one cycle after the macro's output
settles. The frame buffer read takes 9.05 ns and the FFT buffer read 7.48 ns
of the 16.667 ns clk_div2 period at the slow corner.

2 Signals between the units
===========================

The back-end units exchange the signals below in addition to those of the
unit boundary table of the design specification.

=====================  =====  ========  ==========================================
Signal                 Width  Clock     Meaning
=====================  =====  ========  ==========================================
fftbuf_free            2      clk_div2  FFT buffer k is free for a load
load_start             2      clk_div2  a load into buffer k starts (one cycle)
load_window, load_gen  3, 1   clk_div2  tags of the frame being loaded
load_done              2      clk_div2  last write of the load into buffer k
loadK_write            1      clk_div2  two samples for buffer K this cycle
loadK_even_addr        9      clk_div2  address of the even sample, lower half
loadK_odd_addr         9      clk_div2  address of the odd sample, upper half
loadK_even_data        32     clk_div2  even sample {re, im}
loadK_odd_data         32     clk_div2  odd sample {re, im}
power_valid            1      clk_div2  power word offered to the accumulator
power_ready            1      clk_div2  accumulator input FIFO has room
power_value            32     clk_div2  P[k] = re^2 + im^2
power_window           3      clk_div2  window of the spectrum
power_gen              1      clk_div2  generation of the spectrum
power_bin              10     clk_div2  bin k
sum_valid, sum_ready   1, 1   clk_div4  integrated bin offered to the readout
sum_power              32     clk_div4  A[k]
sum_window, sum_bin    3, 10  clk_div4  window and bin of A[k]
busy_frame             8      clk_div2  window has a completed frame waiting
busy_fft               8      mixed     busy_frame, or window tags an FFT buffer
=====================  =====  ========  ==========================================

busy_back is busy_fft or the window of the spectrum in the accumulator, of
the integration being dumped, or of the word at the head of the input FIFO.
Each term is a register or a FIFO pointer comparison, so a frame is covered
without a gap from its completion until its last dump word reaches the
readout FIFO, where readout_busy takes over.

3 Frame buffers
===============

3.1 Rings
---------

Window w owns words 512 x (w div 2) to 512 x (w div 2) + 511 of frame(w mod
2). Ring position i is half i mod 2 of word i / 2, written with the mask of
that half. Each window has a write position, a fill count and the
generation of its current enable. A sample with frm_first sets the write
position to 0 and the fill count to 1, and takes the generation from
frm_gen.

The fill count is the number of samples since the current frame began. A
frame is complete, and the window has a frame waiting, while the count is
1,024 or more. Each further sample is one sample late.

3.2 Scheduling
--------------

A load starts in a cycle in which all of these hold:

* a window has a frame waiting, and its frame buffer has no load running,
* no sample for that frame buffer is held in the write stage,
* an FFT buffer is free,
* no whole-ring loss is being reported in the same cycle (3.4).

The lowest such window is loaded into the lowest free FFT buffer. At most one
load starts in a cycle, so two loads that compete start in consecutive
cycles and then run at the same time, one from each frame buffer. A load
takes the 1,024 newest samples at its start, which begin at the write
position, and sets the fill count to 0 (to 1 when a sample of the window
arrives in the same cycle). The next frame of the window therefore starts
where the load started. A partial frame is never loaded.

3.3 Writes and the load's reads
-------------------------------

A sample is taken into a one-entry write stage in the cycle after frm_valid.
It is written in its first cycle in that stage unless a load reads the same
frame buffer in that cycle. Then the read goes first, the sample waits, and
in the next cycle the write goes first and the load pauses for one cycle.
Samples arrive at most one in two cycles, so the write stage never
overflows. A load cannot start while its frame buffer has a held sample,
because the newest sample shares the load's first word when the write
position is odd.

3.4 Lost samples
----------------

A load that starts p samples after its frame completed reports p on
lost_count for one cycle. This holds for the first load after a window
starts as well. When a waiting frame is late by a whole ring, the 1,024
oldest samples are reported at once as a loss of 1,024 and the count drops
back by 1,024, so lost_count stays within 1 to 1,024 and every lost sample
is counted exactly once. At most one lost event is reported in a cycle.

3.5 Buffer states
-----------------

Each FFT buffer carries a window and generation tag and the states below.

=============  ==============================================  ==================
State          Meaning                                         Left on
=============  ==============================================  ==================
free           no frame                                        load_start
loading        frame buffer words being copied in              load_done
loaded         waiting for the engine                          engine start
transforming   engine running in place                         last write-back
transformed    waiting for the unload                          unload start
unloading      powers being sent to the accumulator            last power taken
=============  ==============================================  ==================

When both buffers are loaded, the one whose load started first is
transformed first. The engine also waits for a load that started earlier and
is still running, so transforms always follow the order in which frames were
taken.

4 Load timing
=============

A load reads one frame buffer word a cycle. The read issued in cycle t is in
the pin register in cycle t + 2 and is written into the FFT buffer in that
cycle through both ports. Word r of the load holds frame samples 2r and
2r + 1, or 2r - 1 and 2r when the write position was odd at the start. The
even sample n goes through port a to address bitrev(n), which lies in the
lower half, and the odd sample through port b to the upper half, so the two
ports never meet on one address.

The load of 512 words takes 514 cycles plus one cycle for each sample of the
same frame buffer written during it, about 16 in both sustained cases (8
windows at decimation 16 and 2 windows at 4). load_done is asserted with
the last write, the buffer is loaded in the next cycle, and the engine issues
its first read one cycle later.

5 FFT engine
============

5.1 Butterfly pipeline
----------------------

The engine reads through port a and writes back through port b of the
buffer it works on. Butterfly n of stage t reads i1 (n with a 0 inserted at
bit t) in one cycle and i2 = i1 + 2^t in the next. Its twiddle index is
e = (n mod 2^t) x 2^(9 - t), looked up in zsp_sincos. Two 16x16 multipliers
form the four products of the complex multiply in two cycles. The pipeline
steps below count cycles from the read of a = X[i1].

=====  =================================================================
Cycle  Step
=====  =================================================================
0      read a
1      read b
2      a in the pin register, held; twiddle index to zsp_sincos
3      br x c and bi x s
4      bi x c and br x s; tr = (br c + bi s + 2^14) >> 15
5      ti = (bi c - br s + 2^14) >> 15
6      a' and b' with the halving and sat16 of interface section 7.5
7      write a' to i1
8      write b' to i2
=====  =================================================================

Each read is written back exactly 7 cycles later, within the 8-cycle limit
of the specification, and the next butterfly starts in cycle 2.

5.2 Stage boundaries
--------------------

The first read of a stage waits until no write-back of the previous stage is
in flight, which costs 7 cycles at each of the 9 boundaries. With the
butterflies in natural order, the last writes of a stage lie in the top of
the buffer and the first reads of the next stage in the bottom, so the wait
is a margin rather than a need. An assertion checks every read against the
addresses of the 7 reads still waiting for their write-back.

5.3 Cycle count
---------------

A transform counts from the cycle of its first read to the cycle in which
the engine sees its last write-back completed:

    10 stages x 1,024 reads           10,240
    9 boundaries x 7 cycles               63
    last write-back and finish             8
    transform                         10,311 clk_div2 cycles

This is 189 cycles inside the specification's 10,500. max_transform holds
the longest figure since it was cleared. While clear_max_transform is high
the register is 0, unless a transform ends in the same cycle, in which case
it holds that transform's figure.

6 Unload
========

The unload reads the transformed buffer in natural bin order through port a
and forms P[k] = re^2 + im^2 with one multiplier in two cycles a bin
(re^2, then im^2), so a spectrum takes 2,048 cycles plus 4 cycles of
pipeline when the accumulator keeps up. The power word waits in a register
for power_ready. While it waits, the whole unload pipeline holds, and no
read is issued, so the pin register keeps the last word read.

7 Accumulator
=============

7.1 Spectra
-----------

The accumulator takes a spectrum from its input FIFO when bin 0 reaches the
head. In that cycle it decides what to do with the whole spectrum, from the
window's configuration and spectrum count.

========================================  ==========================================
Condition at bin 0                        Action
========================================  ==========================================
cfg_enable[w] = 0 or gen != cfg_gen[w]    discard: one bin taken a cycle, no
                                          memory access, count unchanged
count = 0                                 first: each word written with P
0 < count < S - 1                         add: each word read, summed, written
count = S - 1                             last: each word read, summed and sent
                                          to the readout, no write
========================================  ==========================================

The count is reset while cfg_enable[w] is 0 and otherwise advances after the
last bin, back to 0 after the S-th spectrum. A spectrum with S = 1 is first
and last at once and needs no memory access. Sums saturate at 2^32 - 1. The
last spectrum writes nothing back, because the next integration starts with
a first spectrum, which writes without reading.

7.2 Word timing
---------------

Bins 2j and 2j + 1 share word j of acc(w mod 2) from word 512 x (w div 2).
The even bin is taken into a register, and the odd bin is summed straight
from the FIFO head. The read of word j + 1 is issued in the cycle that sums
word j, and word j is written in the next cycle, so the single port
alternates between reads and writes and a word of two bins takes two
clk_div4 cycles. The wrapper keeps the read data across a write, so the pin
register still holds word j + 1 when it is summed. A spectrum takes
1,024 clk_div4 cycles plus 3, which is 2,054 clk_div2 cycles and matches the
unload.

7.3 Dump
--------

A last spectrum sends its two sums per word to the readout, low bin first,
one per clk_div4 cycle that sum_ready allows. dump_valid is asserted for one
cycle with dump_window when bin 1023 of the integration has been taken by
the readout FIFO.

8 Readout
=========

zsp_readout contains a zsp_xfifo of 16 words of 45 bits, written on clk_div4
and read on clk_in. The east port registers spec_valid, spec_power,
spec_window and spec_bin are loaded from the FIFO head whenever spec_valid is
low or spec_ready is high, so they hold a word until it is transferred.
readout_busy is the FIFO's read side not empty or spec_valid high.

9 Back-pressure
===============

While spec_ready is low the stall travels back one stage at a time:

1. The readout FIFO fills, 16 words.
2. sum_ready falls and the accumulator holds a last spectrum with its sums.
   Spectra that are not last keep flowing until a last one arrives.
3. The accumulator stops taking bins, its 4-word input FIFO fills and
   power_ready falls.
4. The unload holds, so its buffer stays in the unloading state. The other
   buffer can still be transformed, and then stays transformed.
5. With both buffers occupied no load can start, frames wait, and after one
   output-sample period of a window its samples are lost and counted (3.4).

When spec_ready returns, every stage restarts without loss of data already
inside the back end.

10 Decisions
============

The interface specification leaves the points below to the design. They are
resolved as follows.

* Two frames that compete start their loads in consecutive cycles, the lower
  window first, and are transformed in that order.
* A frame late by a whole ring reports a loss of 1,024 at that moment, so a
  long stall gives several lost events and the total stays exact.
* The discard decision is taken at bin 0 of a spectrum and holds for the
  whole spectrum.
* The last spectrum of an integration does not write zeros back.
