..
   ==========================================================================
   verification.rst  Testbench and runs of the zoom spectrometer
   ==========================================================================

=============================================
Lefkada-ZSP zoom spectrometer: verification
=============================================

1 Testbench
===========

The top-level testbench ``zsp_tb`` drives ``zsp`` (instance ``dut``) through
its ports only and checks every word of the east port against the reference
model. It was written from the interface specification. It runs in
Verilator with ``--binary --timing`` and reads its expected results from
``tests/cases``. One run is selected with ``+test=NAME``, and the clk_in
period is taken from ``+period_ns`` (8.333 ns by default).

The bench consists of four modules, one per file.

==================  ===============  ============================================
File                Module           Function
==================  ===============  ============================================
tb/zsp_tb.sv        zsp_tb           clocks, reset, design, runs, watchdog
tb/zsp_tb_west.sv   zsp_tb_west      sample source, counts rounds and halves
tb/zsp_tb_north.sv  zsp_tb_north     four-phase register master and its checks
tb/zsp_tb_east.sv   zsp_tb_east      spec_ready pattern, collector, comparison
==================  ===============  ============================================

The design's kit cells and SRAM macros are simulated from the kit's models
(``FUNCTIONAL`` SRAM models). Inputs change at the falling edge of clk_in
and outputs are sampled there, half a cycle from the rising edge that
moves them. A run ends with a reason line and ``BENCH PASS`` or
``BENCH FAIL``, and stops early after 40 errors or at its watchdog (12 ms
of simulated time for the workload and corners runs, 21 ms for the
slowrates run, 45 ms for the saturate run and 8 ms for the others).

2 Stimulus
==========

2.1 West port
-------------

The west port carries complete rounds of channels 0 to 15 with smp_sync on
channel 0. Sample n of channel c is a tone read from the COS and SIN tables
of interface section 7.1 at address (a0 + k n) mod 1024, shifted right by
1 to 3 bits, plus a noise term of -8 to 7 on each rail taken from a 32-bit
Galois LFSR (taps 0xA3000000) that steps once per sample of its channel.
The sum is limited to 16 bits. Channel 14 carries a clean full-scale tone,
and channel 15 the corner tone that steps through the four points
(32767, 32767), (-32768, 32767), (-32768, -32768) and (32767, -32768).
Channel 8 carries no tone and no noise. With b0 to b3 the low bits of its
LFSR state, its I rail is b3 - b2 and its Q rail is 3 (b1 - b0). Bit k of a
state is bit k + 1 of the state before, so each rail steps between two
levels at random rounds. At WIN_FREQ 0 the mixer passes both rails
unchanged (interface section 7.2), and the first CIC integrators return to
0 from two odd operands, with a carry from bit 0 through all 34 bits. The
carry into bit 33 reaches the output only at R = 64, and only when the
returns are irregular, since returns at a fixed period cancel in the CIC.
Every value is an integer, so ``gen_cases.py`` reproduces the stream
exactly. Some runs leave out 1% or 2% of the cycles (smp_valid low) to
exercise gaps in the stream.

The bench counts the rounds that it has delivered. The block takes no
samples while idle, and after reset and after each wake its first valid
channel 0 sample begins a new half. Its half count stops while it is idle.
A half that was in progress when the block went idle never ends, and the
half begun after the wake takes its number. Enables written up to the
first sample of that half decide which windows start in it. The bench
delivers samples while the block is idle where it checks that they are
ignored (the slowrates run) and in the wakes of the idle run, and restarts
its count at round 0 afterwards. After a reset the stream restarts at
round 0 with the LFSRs reseeded.

2.2 Window setup and the start half
-----------------------------------

Every window setup comes from the case file as a session: window, setup
fields, NCO word, the half before which its enable is seen, and the half
before which its disable is seen. The NCO word moves the channel's tone to
a chosen bin of the window's spectrum. Such a word leaves the low 15 phase
bits at 0, so one session of the overruns run adds a detune below one
table step (interface section 7.2). The detune is -1/33 of a step modulo
one step, so the phases of samples 33, 66, 99 and so on lie 1, 2, 3 and
so on below a table step.

The half in which an enable or disable takes effect depends on when the
block sees it. To make it exact the bench stops the stream (smp_valid low)
in the middle of the half before, writes the registers, waits 16 clk_in
cycles and resumes. The write is then seen during that half whichever edge
of the half boundary the block decides on. An enable for half 0 is written
before the first sample, with the block idle. The model takes the enable
half and computes the start half of interface section 3.3. A window that
is disabled at the end of a run is disabled in the middle of a half and
the stream goes on, since the window stops only when that half ends.

2.3 Register port
-----------------

The register master has no clock. It drives address, direction and data,
waits 15 to 24 ns (the 15 ns bundling bound) before raising reg_req, reads
reg_rdata 15 to 21 ns after reg_ack rises, and leaves 2 to 22 ns after
reg_ack falls. The delays come from an LFSR and carry a fraction of a
nanosecond, so they never line up with clk_in.

For the retry after a reset the master holds a read of IRQ_STATUS with
reg_ack high while rst_n falls. After the release it drops reg_req for 1 to
8 half clk_in cycles, changing address, direction and data to a write of
IRQ_ENABLE with the fall, and raises reg_req again. The low starts 0.6 ns
after a clk_in edge, at each of the 8 half-cycle positions of the clk_div4
period, and 2 to 17.5 clk_in cycles after the release.

2.4 East port
-------------

spec_ready is held high, held low, or driven by an LFSR with stalls of 1 to
a set number of cycles between ready stretches of at least a set length.

3 Expected results
==================

``tests/cases/gen_cases.py`` builds the channel streams as the bench drives
them and passes them by round to ``run_window`` of the reference model,
with each session's setup and enable half. A session enabled after a wake
names the halves of the stream that the block never ended before it. These
are cut from the stream that the model sees, so that the model numbers the
halves as the block does, and its halves are then moved back to the
stream's numbering. The generator writes the integrations that the east
port must send, and the saturation checks of section 13, into one case
file per run (the format is in ``tests/cases/README.rst``). A run's
last half is chosen so that no frame completes within two halves of it,
and a disable is placed either at least 60 halves after a frame completes
(its spectrum is sent) or at most 4 halves after it (the frame is in the
FFT and its spectrum is discarded), never between. A run that mixes rates
and expects no loss places its windows so that no three frames complete
within 50 halves, which is one transform and its unload, because frames of
different rates are not aligned (interface section 8).

The collector takes the integrations of each window in order and compares
every bin of every integration with the model. A session whose frames may
be moved by a counted loss (interface section 4.4) also carries the
window's output samples s[j] from the model. For these the bench transforms
the received frame itself, bit by bit as interface sections 7.5 and 7.6
state, from each possible start in turn up to 2,048 samples late, and so
finds the loss that the spectrum shows. That loss must equal the count
read from WIN_LOST. A frame found without loss must also equal the model's
own spectrum, which checks the bench's transform against the model.

A waiting frame is loaded when its loss stops growing, at its completion
time plus its lost samples times the output-sample period. In the
backpressure run a higher window that is loaded more than 2,048 clk_in
cycles before a lower window whose frame was already waiting fails the
run. Two loads from one free FFT buffer lie a transform apart, well above
that margin. In the backpressure and overruns runs every loss must also lie
between the bounds that the stall gives, with the lower window loaded after
the first unload that follows the stall and the higher one after the
second (4,300 clk_in cycles allowed for each).

4 Checks
========

The checks below hold in every run.

==================  ==============================================================
Port                Check
==================  ==============================================================
east                every word of every integration equals the model, bins 0 to
                    1023 in order with no word of another integration between
east                spec_valid, spec_power, spec_window and spec_bin stay unchanged
                    from the first cycle of valid until the word moves
east                no integration beyond those the model gives, and all of them
                    arrive
north               reg_ack rises 3 to 4 clk_div4 periods after reg_req (0.5 ns
                    allowed), for the retry after a reset too, and only
                    while reg_req is high
north               reg_rdata unchanged for at least one clk_div4 period (33.3 ns)
                    before reg_ack rises
north               reg_ack falls only after reg_req falls
north               read and write values as the register map states, and for a
                    write the value the register reads after it
reset               spec_valid and reg_ack low 0.2 ns after rst_n falls, before
                    the next clk_in edge, and until 12 clk_in cycles after
                    rst_n rises
all                 no control output unknown, scan_out 0 in func mode
==================  ==============================================================

The north monitor that flags a rise of reg_ack during reset leaves out the
value that reg_ack settles to at time 0. The sign-off's gate-level runs
start every flop at a random value, and on run full-5-eco two seeds gave
reg_ack a power-up value of 1 at time 0, which the monitor took as a rise
during reset in every run (runs/full5_signoff.rst). The reset row above
still holds reg_ack low at every clk_in edge of the reset and 0.2 ns after
rst_n falls.

5 Runs
======

The runs are listed in ``design.json``. Each covers the items and review
findings below.

=============  ===========================================================  ============
Run            Covers                                                       Findings
=============  ===========================================================  ============
workload       idle stretch with register reads, then 8 windows at D = 16   O6
               enabled together and run past their third frames; WIN_LOST
               cleared after each window's second frame, MAX_BURST,
               MAX_TRANSFORM and the sum of WIN_LOST read at the end
rate2x4        2 windows at D = 4 past their third frames, one of them      O1, O2
               with 3 spectra per integration
registers      reset value of every register, every unlisted address reads  L6
               0 and ignores writes, field masks, W1C and WC, setup
               refusals, enable refusals (log2_r 0 and 7, rate above 1,
               busy window), generation bit, IRQ mask and reg_irq,
               sync_error, a reset with registers set, accesses in the
               first cycle after each reset
collisions     two windows on one channel, enable and disable of a window   L5, O3
               within one half (it never starts), the same for window 4
               so that its session runs with the generation bit clear
               beside windows whose bit is set, disable and enable
               again within one half (refused), a stall that makes two
               frames complete late together (the lower window first),
               window 0's WIN_LOST and lost bit, MAX_BURST and
               MAX_TRANSFORM cleared while losses and figures arrive,
               window 4's loss counted exactly, then frames of R = 2, 4
               and 8 completing within one transform with spec_ready
               high, whose loss WIN_LOST counts exactly
resets         12 resets of 16 clk_in cycles from random setups in          L1
               mid-traffic, one in each clk_in cycle of the clk_div4
               period against each phase of a register transfer, 2 more
               during a dump (a word held, words moving), one in the third
               half of window 0 at R = 8 with the FIR holding a part of
               its samples, a request held open across reset, then two
               windows run against the model, window 1 on channel 8 at
               WIN_FREQ 0 (carries through the whole integrators). Before
               these, 64 resets cut a read with reg_ack high, each
               followed by the retry of section 2.3 for one low length
               and position, and the write of IRQ_ENABLE must be
               acknowledged 3 to 4 clk_div4 cycles after reg_req rises,
               return the written value and read back
backpressure   stalls shorter than one output-sample period lose nothing,   L2, O6
               windows 5 and 6 (window 6 with the other generation bit)
               whose frames complete at halves 464 and 480 wait out a
               long stall together, the loss that WIN_LOST counts exactly
               and the spectra confirm lies within the bounds of the
               stall, and window 5 is loaded first (interface section
               5.4), the last window disabled during a dump with
               spec_ready low (idle only after the readout drains). The
               stall ends in the middle of half 486, so window 5's frame
               is loaded after window 6's samples of that half and not
               right after its own
reconfig       windows enabled and disabled beside running ones, one        O3, L4, L5
               disabled in its transform, set up again and refused twice
               while busy, then enabled, windows of one rate enabled at
               different times. Window 1 (R = 4) is disabled at half 349
               with log2_r 0 in its WIN_CONFIG write, which reads back as
               written, while windows 0 and 2 at R = 4 run on and their
               spectra must still equal the model
corners        one window alone on the full-scale corner tone (mixer        O1, O4, L1,
               saturation, bins saturating at 2^32 - 1 over 4 spectra),     D1, D2, D4
               smp_sync missing and misplaced, its saturation bit under
               the mask, reset at idle then an access, then the
               saturation flags of two windows (section 13.2)
decimations    R = 2, 4, 8 and 16 together at 15/16 of the sustained        O4
               rate on windows placed so that no three frames complete
               within 50 halves, no loss, the corner tone at R = 16, 8
               spectra per integration
slowrates      105 rounds of samples while the block is idle, then window
               0 at R = 64 from half 0 (checked running at half 2) on
               channel 8 at WIN_FREQ 0 (the carry into bit 33 of the
               first integrators) and windows 1 and 2 at R = 32, one frame
               each, so that the FIR swaps the state of three windows with
               an odd sample held
overruns       window 2 at R = 2 and window 1 at R = 4 whose frames
               complete together at half 288 with both FFT buffers free
               and are loaded at once without loss (interface section
               5.4), then a stall that holds both buffers until window
               2's frame has waited 1,211 output samples, so its whole
               ring is overwritten (section 4.4), window 1 loaded first,
               window 2's late load started at an odd ring position in
               the cycle in which its next sample arrives (section 5.4),
               the losses counted exactly by WIN_LOST and confirmed by the
               spectra, lost bits and reg_irq, and window 2's NCO word
               detuned below one table step
idle           window 1 disabled during its dump with spec_ready low, so    L2, S2
               the readout drains last, random samples and register reads
               at idle, the dump bit, MAX_BURST and MAX_TRANSFORM cleared
               at idle, window 3 enabled and disabled twice before it
               starts with stray samples that set sync_error, which is
               then cleared, a probe sample after the gates close, then
               window 5 enabled at idle with the held channel 15 sample
               sent on the fourth clk_in edge after the access (section
               10.1). Half 205 never ends, and window 5 starts at half
               208 of the block, which is half 209 of the stream. Wakes
               with the stream running follow (section 5.1)
saturate       window 0 at D = 4 with spec_ready held low, so that nearly
               every sample is lost, WIN_LOST exact below saturation,
               0xFFFF once the loss passes 65,535 and while more is lost,
               and 0 after its clear. It is run by ``make lost-bench``
               and is not in ``design.json`` (section 8.1)
=============  ===========================================================  ============

5.1 Wakes with the stream running
---------------------------------

The idle run ends with three steps in which channel 0 carries zero samples
and window 0 runs on it at D = 4 with one spectrum to an integration. Its
integration must be zero in every bin, because a half begun away from
channel 0 brings samples of other channels into the frame. The enable is
timed against the stream, and the bench checks that its access edge falls
in the stated range of clk_in edges after the edge that took a channel 0
sample. The steps are these.

* After a reset, window 0 runs half 0 on channel 3, so that its staging
  words hold samples of another channel, and the block goes idle. After a
  second reset of 16 clk_in cycles the stream starts 700 cycles later with
  no window enabled. At round 200 window 0 is enabled with its access edge
  8 to 11 edges after a channel 0 sample.
* The same, except that smp_valid is held low before channel 7 of round
  200 while window 0 is enabled, and the stream resumes 10 cycles after
  the enable.
* After a reset, window 1 (channel 5, D = 4) runs from half 16 to half 88
  and is disabled, and the block goes idle with the stream running. Window
  0 then wakes the block four times, 300, 6,000, 13,000 and 19,000 cycles
  after it is seen idle, each access edge 7 to 13 edges after a channel 0
  sample. It is disabled 1,500 cycles after each of the first three
  enables, before it starts, and after the last it runs to its first
  integration.

The immediate assertions of the RTL are compiled into the bench, as in the
sign-off, so a failing assertion ends the run. A half begun away from
channel 0 puts samples of other channels into the first frame, and the
integration is then no longer zero. A first half after a wake that ends
less than 512 cycles after the last half end fails the integrators'
assertion that the slot sequence of one half has ended when that of the
next begins.

5.2 Run times
-------------

The runs take the CPU times below in Verilator on one thread each, as
``signoff run signoff/zsp.toml --only design,bench`` measured them on three
CPUs while other jobs shared the machine. Every run printed BENCH PASS with
no error. The sign-off reported 60 s for the bench check, in which the runs
overlap, and 51 s of simulation, which is above the 40 s that it advises
for all runs together. The slowrates run is long because a frame at D = 128
spans 4,096 halves (17.5 ms of simulated time), and the corners run plays
two case files (section 13.2).

=============  ==========  ===========
Run            Simulated   CPU time
=============  ==========  ===========
workload       9 ms        6.9 s
rate2x4        2 ms        1.3 s
registers      1 ms        1.2 s
collisions     4 ms        4.5 s
resets         2 ms        1.6 s
backpressure   3 ms        2.2 s
reconfig       3 ms        1.5 s
corners        7 ms        5.1 s
decimations    5 ms        3.3 s
slowrates      18 ms       17.6 s
overruns       3 ms        2.5 s
idle           5 ms        3.0 s
total          62 ms       50.8 s
=============  ==========  ===========

The root clock bench (section 10.1) is built and run by
``make clock-bench``, which must see the pass line at the end of every
run. ``make clock-bench-bad`` builds it on a copy of the RTL with mutant 7
(section 10) and must see the idle and resets runs fail on clk_in_root in
reset. Both run in CI. ``make clock-bench`` ran its 12 runs in 54 s with
none failed, and in ``make clock-bench-bad`` the idle and resets runs
failed as required.

6 Figures
=========

The workload and rate2x4 runs print the figures below for the sign-off.
A figure that exceeds its bound also fails the run.

=====================  =============================================  ==========
Figure                 Meaning                                        Bound
=====================  =============================================  ==========
burst_cycles           MAX_BURST at the end of the run                1 to 64
transform_cycles       MAX_TRANSFORM at the end of the run            1 to 10500
lost_samples_8x16      WIN_LOST summed after the second frames        0
lost_samples_2x4       the same for the rate2x4 run                   0
idle_start_ns          start of the idle stretch (workload)
idle_end_ns            end of the idle stretch (workload)
load_start_ns          start of the last frame period at full load
load_end_ns            end of the stream at full load
=====================  =============================================  ==========

7 Readings of the interface
===========================

Where the interface specification leaves a choice, the bench takes the
reading below.

* An enable written before the first sample of half 0, with the block
  idle, is seen before half 0, so a window whose start rule holds at half
  0 starts there.
* An integration whose first word has reached the east port is sent whole
  (section 4.2), even when its window is disabled before the last word.
* The first access after a reset starts in the first clk_in cycle after
  rst_n rises, and raises reg_req 15 ns or more later.
* A low of reg_req after a reset arms the register port whatever its
  length, down to half a clk_in cycle, and the request raised after it is
  performed in three to four clk_div4 cycles. A request that is still high at the release and has no low
  is never performed.
* A WIN_CONFIG write with enable 0 stores every field, log2_r 0 included.
  The pipeline keeps the log2_r with which the window started, so its
  samples in the pipeline drain unchanged.
* The block processes a complete half without waiting for the next
  sample, so a paused stream delays nothing but the next half.
* A busy window clears within 600 us after its disable with the east port
  free, which is well above the 13,000 clk_div2 cycles of section 5.5.
* Samples delivered while the block is idle are ignored (sections 3.2
  and 6.3). They neither count toward a half nor end the time before the
  first sample after reset, so an enable written afterwards is still seen
  before half 0.

8 Not covered
=============

The items below are not checked by the testbench.

* WIN_LOST saturation at 0xFFFF (interface section 5.2) in the runs of
  ``design.json``. It needs 65,535 lost samples, at least 35 ms of
  simulated time even at D = 4, and the sign-off allows 40 s for all runs
  together. The saturate run checks it outside them (section 8.1).
* Collisions inside one clock cycle (interface section 5.4) cannot be
  forced from the ports. The collisions run hammers the clears while
  losses and figures arrive and checks what must hold in every order.
  A loss swallowed by a clear in the same cycle cannot be told apart from
  one that fell between the bench's read and its clear, so window 0's
  count in that run is checked as no more than the spectra show.
* The order of integrations of different windows (section 4.2) depends on
  internal timing and is not checked, except that a window's own
  integrations arrive in order.
* The frame load against a FIR write of another window on one frame
  buffer is reached in every run with several windows but not observed.
  The overruns run meets a load with a write of the same window, and the
  spectra show the outcome.
* Scan shift, the scan chains and the four-state reset are checked by the
  project's own scripts, not by this bench.
* Gaps in the stream other than single missing cycles and the pause
  across a wake of section 5.1.
* The gaps in the checks of the saturation flags, listed in section 13.5.
* The cycle in which the accumulator decides to discard a spectrum, the
  discard of a spectrum of an earlier enable, the count of a discarded
  spectrum and the reset in shift mode rest on a reading of the RTL
  (section 14, rows 3, 4, 5 and 9). That the request synchronizer and the
  datapath flops have no reset is read from the RTL, and only its outcome
  is seen at the ports (rows 7 and 8).

8.1 WIN_LOST saturation run
---------------------------

The saturate run (``+test=saturate``) drives window 0 at D = 4, the fastest
output rate, on channel 14 with WIN_FREQ 0 and one spectrum per
integration. spec_ready is held low from before the first sample and the
stream has no gaps. The first two frames fill both FFT buffers and are
loaded on time, and every later frame waits while its ring is overwritten.

The run stalls three times. At the end of each stall the stream is stopped
at a half boundary, and spec_ready is raised until one integration has
been sent, which frees one FFT buffer for the waiting frame. spec_ready
then falls again. The frame is loaded with the 1,024 newest output
samples, and with the stream stopped these are the last ones delivered.
The count is then exact (interface section 4.4). It equals the window's
output samples, 8 per half from half 0, less 1,024 for each frame loaded.
The run read the values below, 4,096 clk_in cycles after the integration
was sent.

=====  ==============  ======  ============  ==========
Half   Output samples  Frames  Lost samples  WIN_LOST
=====  ==============  ======  ============  ==========
4400   35,200          3       32,128        0x00007D80
8704   69,632          4       65,536        0x0000FFFF
8840   70,720          5       65,600        0x0000FFFF
=====  ==============  ======  ============  ==========

Interface section 4.4 fixes the count only at the load. It may grow while
a frame waits, so each read in a stall is checked to lie between the exact
counts before and after the load, which leaves exactly 0xFFFF in the third
stall. The block adds 1,024 for each whole ring overwritten, and read
0x00007C00 at half 4,400 and 0x0000FD80 at half 8,704 before the loads.
The lost bit of IRQ_STATUS must be set after the first two loads. After
the last two integrations are sent, WIN_LOST reads 0xFFFF, reads 0 after
its clear, and is still 0 once the window is disabled and the block idle.
The collector counts the five integrations but does not compare them,
because their frames begin far beyond the 2,048 samples that its search
covers (section 3).

The count passes 0xFFFF by one sample at half 8,704. The check below
saturation costs one frame load, so the count passes 128 halves later
than with a single stall. The run takes 38 ms of simulated time against a
watchdog of 45 ms, and 30 s in Verilator (1.26 ms of simulated time per
second while other jobs shared the machine).

``make lost-bench`` runs ``+test=saturate`` on the build of ``make
clock-bench`` (``zsp_tb_clocks``, which wraps ``zsp_tb`` whole, so the
root-clock checks run through it too) and must see the run end in ``BENCH
PASS`` with no error. ``make lost-bench-bad`` applies mutant 33 (section
10) by sed to a copy of the RTL in ``build/lost-bench/bad``, builds it with
``zsp_tb`` as top, and must see the run fail on the value read once the
count passes 0xFFFF. It also fails when the sed changes nothing. Both run
in CI. In the CI run of a fresh clone of 8b3787c with these targets, the
saturate run took 20 s on the clock bench's build and the mutant's build
152 s at one thread.

9 Coverage
==========

All runs together reach the figures below in the sign-off of run
base-eco of 0a4a2e9 (release 1.9), whose coverage check passed.

=========  =======================  ======
Measure    Covered                  Bar
=========  =======================  ======
lines      99.69% (1,599 of 1,604)  90%
branches   99.14% (810 of 817)      90%
=========  =======================  ======

The points that no run reaches are listed below. None of them is excluded.
The runs reached the three points of zsp_framebuf.sv on the RTL of release
1.7; since release 1.8, whose FIFO pointer copies move the FFT's and the
accumulator's timing by an edge, they do not, and why was not analysed.

=========================  ==============================================================
Place                      Reason
=========================  ==============================================================
zsp_fft.sv:211, else       The transform counter stops at 0xFFFF. A transform follows a
                           fixed schedule that no input stalls (MAX_TRANSFORM reads
                           10,311), so the count never reaches 0xFFFF.
zsp_fft.sv:543 to 544      The flag behind the assertion write_back_before_read. It is
                           set only when the engine reads an address whose write-back is
                           in flight, which the stage order prevents for every input.
zsp_sincos.sv:282          The default item of the quarter-wave table. Its index is the
                           low 8 angle bits or 256 minus them, so it stays within 0 to
                           256 and every value has its own item.
zsp_regport.sv:279, then   WIN_LOST saturation at 0xFFFF. It can be reached from the
                           ports, but not within the run time (section 8).
zsp_framebuf.sv:198 to     A frame start of window w (start_now) in a cycle that writes a
199, elsif                 sample of w. Not analysed.
zsp_framebuf.sv:339, 340,  The arms taken while ready_odd is high. Not analysed.
then
=========================  ==============================================================

10 Surviving mutants
====================

The sign-off's default draw in ``signoff run signoff/zsp.toml --only mutants``
gives the results below, on the RTL of release 1.9 (run base-eco of
0a4a2e9). It caught 27 of 30 and 19 of 20. Mutant 7 is caught
there, since no unit gate below the root gate hides it any more. The
survivors are 21 (port a's read enable of FFT buffer 0 stuck at 1 during
writes, the case of mutant 22 below), 28, 33 (bit 13 of LOST_MAX in the
WIN_LOST saturation of the register port, section 8) and 103. Mutant 33
is caught by the saturate run outside the sign-off. The table after the
draw describes the survivors of the draw on the frozen RTL.

=======  =======================  ===============
Draw     Caught                   Bar
=======  =======================  ===============
all      27 of 30 (3 set aside)   26 of 30
control  19 of 20                 14 of 20
=======  =======================  ===============

The four survivors change nothing that can be seen at the ports. The
sign-off simulates every mutant on a flattened copy of the RTL, in which no
internal name is kept, and its benches may not reach inside the design, so
a check on an internal rule cannot catch them there. The root clock bench
of section 10.1 checks the rule that each of them breaks. Each mutant was
made by hand in a copy of the RTL, and the bench failed on it with the
first error given in the table.

=====  ========================  ==================================================  ====================================
No.    Change                    Why the ports cannot show it                        First error in the root clock bench
=====  ========================  ==================================================  ====================================
7      the reset term of the     The root gate closes in reset and stays open        edge 3 in reset: no clk_in_root
       clk_in root gate          after it. The unit gates below it carry the same    pulse
       inverted                  activity term and are open in reset, so every
                                 clk_in flop sees the same edges after the
                                 release. In reset the flops with a reset are
                                 held, and the others are written before use.
22     read enable of FFT        Port a of an FFT buffer is written only during a    fftbuf0 A read and written in one
       buffer 0 held during its  load, and neither the engine nor the unload uses    cycle
       writes                    its read data then, so the data that the macro
                                 returns during a write is never used.
28     upper bits of one         The stage 2 integrator (Q) starts each burst with   state_cic word 9 after half 11 of
       integrator context        the high bits of the stage 3 word, an error that    the window: 0x00000001, model
       loaded from every state   is a multiple of 2^32. Bursts begin at multiples    0x00000000
       word                      of 32 samples of the window, so it reaches the
                                 comb output as a multiple of 2^32 R for R up to
                                 32 and of 2^37 at R = 64, which lies above every
                                 output bit or wraps to 0 in 34 bits.
103    window 0 taken as         The comb and the FIR then fetch window 0's state    state_fir read at 0x00, window 0
       continuing in every half  in their slot 7 every half. The fetched words are   neither enabled nor busy
       (comb and FIR)            overwritten by the next fetch or never used, and
                                 the write-backs of slot 7 leave the shadow before
                                 each fetched word lands in it.
=====  ========================  ==================================================  ====================================

Once the unit gates below the root gates are removed, the root gate alone
stops the selector at idle. Mutant 7 then clocks it while idle, and the
samples that the idle run sends while idle are taken. On a copy with every
clk_in and clk_div2 unit gate enabled and the fix of section 10.1, the idle
run and the slowrates run passed, and with mutant 7 added both failed
(IRQ_STATUS 0x00040000 after the samples while idle, and window 0 at half
2 not running).

Mutant 33 sets bit 13 of LOST_MAX to 0 in ``lost_sum[16] ? LOST_MAX :
lost_sum[15:0]`` (``zsp_regport.sv`` line 250), so WIN_LOST saturates at
0xDFFF. It survives the draw because no run of ``design.json`` reaches
saturation (section 8). ``make lost-bench-bad`` applies it, and the
saturate run fails with 4 errors, the first at the load that takes the
count past 0xFFFF.

::

    ERROR 37313406.3 ns saturate: WIN_LOST 0 reads 0x0000dfff after 65536 samples lost, expected 0x0000ffff

10.1 Idle clear test
--------------------

The idle run (``+test=idle``) checks at the ports that the block stops as
interface section 6.3 states and wakes within four clk_in cycles of an
enable. Window 1 at R = 2 runs through its first frame and is disabled in
the middle of half 203 during its dump, with spec_ready held low, so the
readout is the last unit to drain. The stream stops one sample short of the
end of half 205. At idle the run sends random samples for 300 cycles, reads
registers and clears MAX_BURST and MAX_TRANSFORM. Window 3 is then enabled
and disabled twice before it can start. Stray samples (channel 3, smp_sync
high) arrive up to the first disable, so sync_error is set while the block
runs. After the second disable a probe (channel 15, smp_sync high) arrives
on the second clk_in edge after the access, by which the idle control flop
must have closed the gates. Window 5 is enabled last, and the sample held
back arrives on the fourth clk_in edge after the access. The access edge is
the clk_in edge on which reg_rdata changes, one clk_div4 period before
reg_ack rises. A sample taken at idle, or one missed after the enable, moves
every later half by a round, and window 5's spectrum then differs from the
model. The run takes 2 ms of simulated time and 1.4 s.

The idle run checks the points below.

====================================  ==========================================
Point                                 Check
====================================  ==========================================
word held by spec_ready               STATUS not idle, window 1 busy, spec_valid
                                      high
drain                                 STATUS idle, WIN_STATUS 1 clear, one
                                      integration of window 1 equal to the model
dump bit                              set after the drain, clear after its W1C
samples at idle, probe                IRQ_STATUS clear, STATUS idle
register port at idle                 ID, and MAX_BURST and MAX_TRANSFORM read 0
                                      after their clears
stray samples                         sync_error set, clear after its W1C
enable at idle                        window 5's integration equal to the model,
                                      no loss
====================================  ==========================================

The root clock bench ``zsp_tb_clocks`` (``tb/zsp_tb_clocks.sv``) wraps
``zsp_tb`` whole and reads the root gate outputs (``u_clkgen.clk_in_root``,
``clk_div2_root`` and ``clk_div4_root``), the idle control flop
(``u_clkgen.idle``), unit boundary signals of the design specification
(section 4) and the SRAM macro pins. These names exist only in the RTL, so
the bench is not in ``design.json`` and runs outside the sign-off. It is
built from the bench's files and ``tb/zsp_tb_clocks.sv`` with the models
that the idle-power check uses, and runs every run of the bench.

::

    verilator --binary --timing --timescale 1ns/1ps --top-module zsp_tb_clocks \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
        -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= tb/kit_models.vlt RTL tb/kit_cell_models.sv \
        SRAM_MODELS BENCH tb/zsp_tb_clocks.sv
    obj_dir/Vzsp_tb_clocks +test=idle

Here RTL and BENCH are the files that ``design.json`` lists, and
SRAM_MODELS are the kit's models of the four macros and of their two cores.
Its errors are counted by ``zsp_tb``, so a run that breaks a rule ends with
``BENCH FAIL``. Each clk_in edge is judged at the falling edge after it,
against the rules below. The activity is the wake condition of the idle
control (clocks, resets and register port, section 4). It holds
dump_valid, saturated_valid and sync_error, which the register port takes
from gated units on its own clock.

==================================================  ==============================
Rule                                                Source
==================================================  ==============================
from the third clk_in edge after rst_n falls to     interface 6.2
the release on the second edge after it rises,
every root passes every clk_in pulse
after the release, clk_div4_root pulses on every    interface 6.3
fourth edge, idle or not
clk_in_root pulses on an edge exactly when the      interface 6.3, design
idle control flop was low before it, and            specification 5
clk_div2_root on every second such edge from the
release
the idle control flop after an edge is the          design specification 5
inverse of the activity after the edge before
both datapath roots pulse within four clk_in        interface 6.3
edges of the access that wakes the block
no SRAM port is read and written in one cycle       design specification 2
state_fir is read only at the words of a window     front-end datapath 5.1, 5.3
that is enabled or busy
every state_cic write-back of window 1 in the       front-end datapath 4.4
idle run equals the model's state for its half
==================================================  ==============================

In the idle run the bench gives the figures below, counted in clk_in edges
from the edge on which the activity fell or from the access edge. Before
the fix below the drain closed one edge earlier, with dump_valid still
high.

===============================  =========  ============  ==============
Event                            Idle flop  clk_in_root   clk_div2_root
===============================  =========  ============  ==============
readout drains (activity falls   +1         last at +1    last at +0
two edges after spec_valid)
window 3 disabled                +1         last at +1    last at +0 or
                                                          +1, by phase
window 5 enabled                 low at +1  first at +2   first at +2
MAX_BURST cleared at idle        low at +1  first at +2   first at +2
===============================  =========  ============  ==============

Over 656 idle edges after the drain, clk_div4_root gave 164 pulses, one in
four. Every run of the bench passes the root clock bench (``make
clock-bench``). Before the fix the idle run and the backpressure run failed
it, since the last dump of each ended with dump_valid held at idle.

The idle run failed on the frozen RTL, for one cause in two places.
dump_valid (one clk_div4 cycle) and sync_error (stretched to 4 clk_in
cycles) are made on gated clocks and read by the register port on its own.
When the gates close before either falls, it stays high for the whole idle
stretch, and the register port sets the IRQ_STATUS bit again after every
W1C until the block wakes. The run reads IRQ_STATUS 0x00000200 after the
W1C of window 1's dump bit, and 0x00040200 after the W1C of sync_error.
dump_valid and sync_error are now terms of the wake condition (commit
012796c), and every run of the bench and of the root clock bench passes.

Each check of the idle run was seen to fail on a copy with one change. The
probe sent on the first edge after the disable is taken, and the held
sample sent on the first edge after the enable is missed. In both cases
window 5's bin 0 read 0x00000019 or 0x00000014 against the model's
0x0000000A.

11 Faults found by the testbench
================================

The RTL faults that the testbench found after the window start rule of
interface section 3.3 and the loss rule of section 4.4 were changed are
listed below. Faults of the testbench itself are not listed.

=====  ============  ==========================================  ==========================================  ===============
No.    Runs          Symptom                                     Cause and fix                               File
=====  ============  ==========================================  ==========================================  ===============
1      workload,     a window enabled before the first sample    The flag that marks the time before the     zsp_selector.sv
       rate2x4,      started 32 x D halves late, so its          first sample reset to 1, but the selector
       registers,    spectra differed from the model and its     clock is gated off during reset and the
       collisions,   last integration was missing (WIN_STATUS    power-on reset has no falling edge in a
       reconfig      running read 0 at half 60)                  two-state simulation, so the flag stayed
                                                                 0. It now resets to 0 (``sampled``) and
                                                                 is inverted for use.
2      idle          the dump bit of window 1 set again after    dump_valid is high for one clk_div4 cycle   zsp.sv
                     its W1C at idle (IRQ_STATUS read            and is updated only while the accumulator
                     0x00000200 after the clear)                 runs. When the block went idle before it
                                                                 fell, it stayed high, and the register
                                                                 port set the bit again after every clear.
                                                                 dump_valid is now in the wake condition
                                                                 (``wake``), so the block stays awake until
                                                                 it falls.
3      idle          sync_error set again after its W1C at idle  The selector holds sync_error high for 4    zsp.sv
                     (IRQ_STATUS read 0x00040200, with the bit   clk_in cycles after a sync mismatch. When
                     of No. 2)                                   the gates closed within them, it stayed
                                                                 high at idle with the same effect.
                                                                 sync_error is now in the wake condition
                                                                 as well.
=====  ============  ==========================================  ==========================================  ===============

Note that every flop with a reset in a unit whose clock is gated during
reset depends on the same asynchronous reset without a clock edge. Only the flag of
No. 1 had a reset value of 1.


12 Checks of the netlist and the layout
=======================================

The sign-off covers the bench on both netlists, coverage, mutants,
equivalence, crossings, timing, the grid, power and the decks. The checks
below are the project's own, for what it does not measure. Each one has a
make target that must fail on a bad input (the same name with ``-bad``).

=================  ==========================================  ==========================================
Target             What it checks                              Bad input
=================  ==========================================  ==========================================
scan-sim           traces the 8 chains of a netlist from       three chains broken three ways (a scan
                   scan_in to scan_out, checks that every      input moved, a test enable tied low, a
                   scan flop is in one, and shifts a           clock tied low); exactly those must fail
                   pseudo-random pattern of 1,948 bits
                   through all of them in Icarus
xsim               four-state Icarus run of a netlist with     the reg_ack flop's reset tied inactive
                   the kit's models: no control output         in a copy
                   (spec_valid, reg_ack, reg_irq, scan_out)
                   and no reg_rdata bit is unknown or
                   nonzero in reset or for 64 cycles after
clock-figures      insertion delay from the clk_in port,       the placed database (no tree), and a
                   skew of the sinks' arrivals and the         leaf buffer swapped for a delay cell
                   latency difference of every path of the
                   four crossings, at slow against the
                   targets
gated-flops        share of flops behind a clock gate with     every gate enable tied high
                   a live enable, cg_div4 not counted since
                   it only divides
idle-power         standard-cell power of the idle and the     the two windows swapped
                   full-load window of the workload run,
                   from a netlist simulation, at the
                   typical corner with the final parasitics
=================  ==========================================  ==========================================

The figures of the final run are given in the README, with the run that
gave them. CI runs xsim and gated-flops on the synthesized netlist and
the placed database. The others need the routed database and run with
``make signoff``.

13 Saturation flags
===================

The saturation flags (interface section 5.6) are checked by the runs of
section 5 and the saturate run. The model gives each spectrum a saturation
flag (``saturating_adds``), and ``gen_cases.py`` writes three header words
into every case file, ``saturate.hex`` included: the offset of a table of
IRQ_STATUS checks, the saturation bits expected when the run's windows are
disabled, and the ID value (``tests/cases/README.rst``). Five model tests
check the flag rule, the register values and the corner tone at DC, which
saturates with the third spectrum of each integration of four. They pass
with the rest of ``tests/model`` (``make test-model``, 169 tests).

13.1 Checks in every run
------------------------

The checks below are made in the runs of section 5 and in the saturate run.

====================================================  ==========================================
Check                                                 Runs
====================================================  ==========================================
ID reads 0x5A535002, the value of the case file       every run, at the first access after each
                                                      reset, also among the reset values
                                                      (registers) and at idle (idle)
IRQ_STATUS bits 26:19 before the final disables and   every run but registers and backpressure
again at idle equal the case file's bits, which are
0 in every run but corners
IRQ_ENABLE reads 0x07FFFFFF after a write of all      registers
ones, so bits 26:19 hold and 31:27 read 0
====================================================  ==========================================

The runs also read IRQ_STATUS whole at many points, so a saturation bit
set where the model gives none fails those reads as well.

13.2 Saturation cases
---------------------

The saturation cases run in the corners run. Its own session comes first,
window 5 alone at D = 4 on the corner tone at bin 3 with S = 4, and after
its reset at idle the run plays a second case file,
``saturation_flags.hex``. A check reads IRQ_STATUS at the half in which a
frame completes, when every earlier spectrum has been added and that
frame's own has not. Where the model flags that frame's spectrum, the
stream goes on and the bench reads IRQ_STATUS until the bit rises, for at
most 60 halves, the time within which section 3 takes a spectrum to be
sent. Where the case says so, the bit is cleared at once and must read 0
after the W1C. At every check reg_irq must equal the OR of the set bits
under the mask last written to IRQ_ENABLE.

In the second case file window 0 has the corner tone at bin 0, D = 4 and
S = 4, and is disabled before half 514 with its fourth frame in the
transform. Window 4 runs beside it in the same macro (acc0) on the
full-scale tone of channel 14 at bin 1022, with D = 4 and S = 6, and its
sums reach within 0.3% of 2^32 after four spectra. Window 0 is enabled
again before half 590 with S = 1. Every saturation bit is enabled in
IRQ_ENABLE. The checks of both parts are listed below, with the findings
of the design review that they cover.

=================  =====  ==================================  ==========================  =======
Case file          Half   Spectrum                            Expected                    Finding
=================  =====  ==================================  ==========================  =======
corners            336    window 5, first (written over the   no bit, none after the      D2
                          power-up contents of acc1)          second spectrum
corners            464    window 5, second (added)            no bit, none after the
                                                              third
corners            592    window 5, fourth and last (added    bit 24 within 60 halves,
                          and sent)                           kept
saturation_flags   384    window 0, third                     bit 19 within 60 halves,
                                                              then cleared
saturation_flags   574    window 0, fourth (in the transform  no bit                      D4
                          at the disable, discarded)
saturation_flags   704    window 4, fifth                     bit 23 within 60 halves,
                                                              then cleared
saturation_flags   828    window 0 after its enable, first    no bit                      D2
                          (frame at half 768, written)
saturation_flags   832    window 4, sixth and last            bit 23 within 60 halves,    D1
                                                              then cleared
=================  =====  ==================================  ==========================  =======

After window 5's integration IRQ_STATUS must read 0x01002000 exactly, the
dump bit and bit 24. The run then checks the mask on that bit: reg_irq is
low with every other bit enabled, high with bit 24 alone and low with the
other seven saturation bits. A W1C of those seven leaves bit 24 set, and
with the block idle bit 24 is still set and reg_irq high. The reset at
idle must clear IRQ_STATUS, IRQ_ENABLE and reg_irq. After the check at
half 832 every window is disabled before another spectrum starts, and the
block must reach idle within 600 us with bits 26:19 at 0 and reg_irq low.

The check at half 828 rests on the way the RTL adds. No read is issued
during a first spectrum, so the adder sums the last word read from the
window's accumulator macro rather than the window's own stored bins, and
the carry that the first spectrum must ignore comes from that word. Window
4's tone is therefore placed at bin 1022. That bin lies in the low half of
word 511, the last word that window 4's fifth spectrum reads from acc0
before window 0's first spectrum, and window 0's bin 0 is summed with the
same half. An event that is not qualified by the first spectrum sets bit
19 there. The stale sums of window 0's own saturated bins are never read.

13.3 Results
------------

Every run of section 5 passed in the sign-off's bench check, with the
times given there, and the saturate run passed in ``make lost-bench``
(section 8.1). The corners run printed the wait for each flag that rises,
counted from the read at the check.

::

    check at half 592: saturation bits 0x00000000, then 0x01000000 after 184450 ns
    check at half 384: saturation bits 0x00000000, then 0x00080000 after 182135 ns
    check at half 704: saturation bits 0x00000000, then 0x00800000 after 218215 ns
    check at half 832: saturation bits 0x00000000, then 0x00800000 after 218253 ns

The checks were also run on copies of the RTL with one change each, with
the results below.

===================================  ==========  ==================================================
Change                               Runs        First error
===================================  ==========  ==================================================
``!first`` dropped from the          corners     check at half 828: IRQ_STATUS 0x00080100,
saturation event                                 saturation bits expected 0x00000000
event flops loaded only on a         corners     corners: not idle 600000 ns after the last
saturating add and at the next                   disable, STATUS 0x00000000
spectrum's start, so the pulse
holds (review finding D1)
W1C of bits 26:19 wins over a new    all 12      none, every run passed
event in the same cycle
===================================  ==========  ==================================================

13.4 Register port collision bench
----------------------------------

The unit testbench ``regport_collisions`` (``tests/units/regport_collisions.sv``)
drives ``zsp_regport`` alone and checks the rules of interface section 5.4
that the register port owns. It was written from the unit's port list and
the interface specification. The unit's clk is driven as clk_div4 (33.33 ns),
inputs change at its falling edge and outputs are sampled there. Every
result is read back through the four-phase port. ``make unit-bench`` builds
it in Verilator with ``--binary --timing`` and runs it, and it must end with
``UNIT PASS`` and no error. CI runs it in ``ci-benches``.

Interface section 5.1 places the access edge one clk_div4 cycle before
reg_ack rises but does not count it from reg_req at unit level. The bench
therefore measures it once, on the first access after reset, as the edge on
which reg_rdata loads. It lies 2 edges after the first edge that samples
reg_req high, with reg_ack one edge later, and every later access must
acknowledge at the same offset. Each timed write is preceded by a read of
ID, so that reg_rdata visibly loads, and the load must fall on the edge for
which the events were placed. An event placed at edge E is a one-cycle
pulse on dump_valid, saturated_valid, sync_error or lost_valid that is high
in the cycle ending with E. The value that a write returns is taken to be
the register's value after the access edge, so an event one cycle later is
not in it.

The cases below are run. A W1C writes 1 to its own bit alone. The
IRQ_STATUS cases run for the lost, dump and saturated bit of every window
and for sync_error, once with the bit clear and once with it set before the
W1C (200 cases). The WIN_LOST cases run for every window w, with window
w + 3 (mod 8) as the second window, whose count is read back after every
case (48 cases).

============  ====================================  =============  ===========================
Register      Event                                 Write returns  Read afterwards
============  ====================================  =============  ===========================
IRQ_STATUS    none                                  bit clear      bit clear
IRQ_STATUS    one cycle before the access           bit clear      bit clear
IRQ_STATUS    in the access cycle                   bit set        bit set
IRQ_STATUS    one cycle after the access            bit clear      bit set
WIN_LOST w    none                                  0              0
WIN_LOST w    loss of w one cycle before the        0              0
              access
WIN_LOST w    loss of w in the access cycle         the new loss   the new loss
WIN_LOST w    loss of w one cycle after the access  0              the new loss
WIN_LOST w    loss of w in the access cycle, with   the new loss   the new loss
              WIN_LOST w at 0xFFFF before
WIN_LOST w    loss of the second window in the      0              0, and the second window's
              access cycle                                         count plus the loss
============  ====================================  =============  ===========================

Every access is also checked for reg_ack at the measured offset, for at
most one load of reg_rdata and that on the access edge, and for reg_rdata
held after reg_ack falls. lost_ready must be high with every lost_valid.
The state before each case is read back as well. ``make unit-bench`` made
6,075 checks with no error. It built in 22 s at four threads and
simulated 433 us in under a second (Verilator's report: 0.023 s).

``make unit-bench-bad`` runs the bench on two copies of the unit in
``build/unit-bench/bad``, each with one line changed, and fails unless both
fail with the first error below.

====  ======================================  ======  ==========================================================
Copy  Change                                  Errors  First error
====  ======================================  ======  ==========================================================
w1c   the written bits of a W1C are cleared   100     IRQ_STATUS saturated 0 (bit 19), clear before, event in
      after the events are OR-ed in                   the access cycle, W1C, returned by the write:
                                                      0x00000000, expected 0x00080000
wc    a loss of the window that a WC clears   32      WIN_LOST 0, loss of window 0, event in the access cycle,
      in the same cycle is dropped                    WC, returned by the write: 0x00000000, expected 0x00000040
====  ======================================  ======  ==========================================================

The w1c copy fails the two checks of the same-cycle case for each of the 25
bits, with the bit clear and set before, and nothing else. The wc copy
fails the same two checks in both same-cycle cases of each window. The
neighbour checks were seen to fail on two more copies, run with
``make unit-bench UNIT_BENCH_REGPORT=...`` and not kept in the Makefile. A
copy that drops every event in the cycle after the access (a flop of the
access strobe masks the IRQ_STATUS events and the WIN_LOST update) failed
58 checks, the read after the clear in each case with the event one cycle
after it. A copy that takes the IRQ_STATUS events one cycle late (through a
flop) failed 150 checks, first the case with the event one cycle before the
access and then the case with it in the access cycle.

13.5 Not covered
----------------

The items below are weak or not checked.

* A W1C of a saturation bit in the same cycle as a new saturation event of
  its window (interface section 5.4) is checked at unit level only
  (section 13.4). No port of the block shows the clk_div4 cycle of a
  saturating add, so the top-level bench still cannot place a clear in it.
  A copy in which the W1C wins passed every run of the top-level bench
  (section 13.3). The unit bench drives the event pulses itself, so it
  does not check when the accumulator and the lost FIFO send them.
* The saturation term of the wake condition. The root clock bench
  (section 10.1) holds saturated_valid in its activity, and its 12 runs
  pass. No run has the saturation event as the only term that keeps the
  block awake. Each of the four saturation pulses of the corners run comes
  while other terms are high, so the term itself is not exercised.
* The first spectrum over the SRAMs' power-up contents (half 336). It can
  fail only where the memories start nonzero, as in the sign-off's
  gate-level and mutant runs, which start them random or all ones. The RTL
  bench's SRAM models start at zero, so on the RTL the check passes with or
  without the qualification of the event, and only the check at half 828
  catches its loss there.
* The in-flight spectrum (half 574). The case checks only the outcome,
  that no bit is set 60 halves after the disable. That the frame was in
  the transform when the disable took effect rests on the case's timing.
  No case disables a window while the accumulator adds a spectrum that
  saturates.
* The wait for a flag has about 9 halves of margin. Window 4's flags come
  from bin 1022, at the end of the add, and rose 51.2 halves after the
  check against the 60 halves (255,990 ns) that the bench allows. An
  accumulator or transform slower by more than that fails the wait
  although the flag is right.
* The mutant draws of section 10 were made on RTL without the flags.


14 Spectrum discard and reset
=============================

The discard rule of interface section 4.3 and the reset of interface
section 6.2 and of the clocks, resets and register port document (section
3) were compared with the RTL. The table gives each rule with the run or
check that exercises it, or, where none does, the reading of the RTL on
which it rests. A rule that rests on a reading alone is not covered.

====  ======================================  ========================================================  ================
No.   Rule                                    Evidence                                                  Covered
====  ======================================  ========================================================  ================
1     A spectrum is discarded when its        registers (window 0 disabled 2 halves after its first     yes
      window is disabled as its bin 0         frame completes), reconfig (window 3, 4 halves after its
      reaches the accumulator, also with its  first) and corners (saturation_flags, window 0, 2 halves
      frame in the FFT at the disable         after its fourth, checked at half 574): no integration
      (interface 4.3)                         beyond the model's, and in corners no flag
2     A spectrum whose bin 0 reached the      idle (window 1) and backpressure (window 5), each         last spectrum
      accumulator before the disable is       disabled during its dump with spec_ready low: the held    only
      added to its end, and its integration   integration arrives whole and equals the model. Both
      is sent whole (interface 4.3)           have S = 1, and a spectrum that is not the last shows
                                              nothing at the ports
3     The decision is taken when bin 0 is at  zsp_accum: on spectrum_start (active low, head_valid      no, RTL reading
      the head of the accumulator's input     high) discard is loaded from cfg_enable and cfg_gen of
      FIFO and the accumulator is free, and   head_window and from head_gen, and a discarded spectrum
      it holds to bin 1023 (interface 4.3,    ends at bin 1023. No port shows that edge, and rows 1
      5.6)                                    and 2 bound it from both sides
4     A spectrum of an earlier enable is      zsp_accum as in row 3. The tag is win_gen of              no, RTL reading
      discarded (generation differs,          zsp_selector, taken from cfg_gen at the window's start
      interface 4.3)                          and carried as half_gen, burst_gen, the comb and FIR
                                              tags, frame_gen, tag_gen and power_gen. An enable is
                                              refused while the window is busy (collisions and
                                              reconfig check the refusal), so no spectrum of an
                                              earlier enable is left to meet a new one, and no run
                                              reaches the check
5     Every enable starts a new integration,  corners (saturation_flags): window 0, disabled with       new integration
      and a discarded spectrum is not         three of its four spectra added and the fourth            yes, not counted
      counted (interface 4.3)                 discarded, is enabled again with S = 1 and sends every    by RTL reading
                                              integration of the model. The disable clears the count,
                                              so the ports cannot show whether the discarded spectrum
                                              was counted. In zsp_accum spectrum_count advances only
                                              at the end of a spectrum that is added, and is cleared
                                              while cfg_enable is 0
6     rst_n clears the reset synchronizer,    registers, resets and corners: spec_valid and reg_ack     yes
      whose output clears every flop with a   low 0.2 ns after rst_n falls (section 4), and the
      reset at once (interface 6.2, control   registers at their reset values after resets in
      3)                                      mid-traffic. make xsim: no control output or reg_rdata
                                              bit unknown or nonzero from the assertion of rst_n. make
                                              clock-bench: every root passes every clk_in pulse from
                                              the third edge after rst_n falls
7     The two stages of the request           resets: a write to IRQ_ENABLE held open across a reset    outcome yes, no
      synchronizer have no reset, and a       in two phases of the transfer leaves IRQ_ENABLE at 0.     reset by RTL
      request open across a reset is never    zsp_regport: the clear of request_sync is tied inactive,  reading
      performed (interface 5.1, control 3     and no access starts before a synchronized low of
      and 5.1)                                reg_req
8     The datapath flops listed in control    The list holds every flop of rtl/ that is written in an   outcome yes,
      section 3 have no reset, and no output  always_ff block without a reset. resets: after 12 resets  list by RTL
      depends on them after a reset           in mid-traffic and 3 more in a dump or with the FIR       reading
      (interface 6.2)                         busy, two windows run against the model. The sign-off's
                                              gate-level runs of the bench start every flop at a
                                              random value. make xsim: no control output unknown for
                                              64 cycles after reset
9     While scan_en is high, rst_n clears     zsp_reset_sync: rst_n_out is released OR scan_en. No run  no, RTL reading
      only the synchronizer flops (control    asserts rst_n in shift mode, and the scan shift
      3)                                      simulation resets the block in func mode before it
                                              shifts
====  ======================================  ========================================================  ================
