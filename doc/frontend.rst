..
   ==========================================================================
   frontend.rst  Front-end datapath, selector to FIR
   ==========================================================================

==================================================
Lefkada-ZSP zoom spectrometer: front-end datapath
==================================================

1 Design
========

The front end takes the west sample stream and delivers, for each running
window, the FIR output samples that the frame buffers store. The selector,
NCO, mixer and integrators run on clk_in. The combs and the FIR run on
clk_div2. Each window's state lives in two SRAMs and is swapped in and out
around its burst, so one set of arithmetic serves all eight windows. The
arithmetic is that of the interface specification, section 7, bit for bit.

Work is done in fixed slots. A staging half ends, and 17 cycles later a
schedule of eight slots of 64 clk_in cycles starts. Slot w handles window w,
and its slot stays idle when the window did not run in that half. The combs
and FIR follow on clk_div2 with slots of 32 cycles at a fixed lag. Every
SRAM access has its own cycle in a slot, so no port is ever arbitrated.

The units and the memories they use are listed in the table below.

==============  ========  =================================  ====================
Module          Clock     Function                           Memory ports
==============  ========  =================================  ====================
zsp_selector    clk_in    rounds, halves, window start and   staging A (write)
                          stop, hold registers, sync check
zsp_nco         clk_in    phase of the window in its burst,  none
                          sine and cosine lookup
zsp_mixer       clk_in    staging read capture, complex      staging B read data
                          product, rounding, saturation
zsp_integrator  clk_in    burst schedule, N integrators a    staging B, state_cic
                          rail, decimation, max_burst        A and B
zsp_comb        clk_div2  comb and FIR slot schedule, N      state_fir A and B
                          combs a rail, output scaling
zsp_fir         clk_div2  16-tap symmetric FIR, decimation   through zsp_comb
                          by two, frame output
==============  ========  =================================  ====================

Decimated integrator outputs pass to the combs through a zsp_xfifo of depth
4 (instance decim_fifo, WIDTH = 2W + 4). The order N is CIC_ORDER and
W = 16 + 6N is CIC_WIDTH. Every size below follows from them.

2 Unit boundaries
=================

The signals between the front-end units are listed in the table below. The
configuration inputs and the register-port outputs are those of the
specification, section 4.

====================  ======  ========  =============================================
Signal                Width   Clock     Meaning
====================  ======  ========  =============================================
half_done             1       clk_in    one-cycle pulse after a half ends
half_bank             1       clk_in    staging half of the half that ended
half_run              8       clk_in    windows that ran in the half that ended
half_first            8       clk_in    windows whose first half it was
half_gen              8       clk_in    generation bits of those windows
window0_continues     1       clk_in    window 0 runs in the half in progress and
                                        also ran in the half before
nco_load              1       clk_in    load phase and frequency of the next window
nco_window            3       clk_in    window being loaded
nco_context           32      clk_in    its phase (0 for a first half)
nco_step              1       clk_in    advance the phase by one sample
nco_phase             32      clk_in    current phase, written back after the burst
cos_value, sin_value  16      clk_in    table values for the current phase
mix_i, mix_q          16      clk_in    mixer output
decim_wr_*            2W+4    clk_in    decimated sample {gen, window, I, Q}
decim_rd_*            2W+4    clk_div2  the same, read side of decim_fifo
comb_start            1       clk_in    two-cycle pulse that starts the comb timer
z_valid, z_data       1, 32   clk_div2  comb output z[m], {I, Q}
z_window, z_gen       3, 1    clk_div2  its window and generation
fir_switch            1       clk_div2  exchange FIR history at this edge
fir_keep, fir_clear   1, 1    clk_div2  keep the active history, or start from zero
fir_decide            1       clk_div2  take the next pair at this edge
fir_final             1       clk_div2  last decision of the FIR slot
fir_window            3       clk_div2  window of the FIR slot
fir_load_*            1+4+32  clk_div2  prefetched FIR word into the shadow
fir_store_*           4+32    clk_div2  shadow word for write-back
busy_cic, busy_comb   8       mixed     busy windows so far along the chain
====================  ======  ========  =============================================

3 Selector
==========

3.1 Rounds and halves
---------------------

The west inputs are registered once at the block edge. A round ends with the
valid sample of channel 15, and the 32nd round ends the half. At that edge
half_count advances and every window's run bit for the next half h' is
decided. A running window stops when cfg_enable is low. A stopped window
starts when cfg_enable is high and h' mod 32D = 4Dw mod 32D, with D = 2R.
Because 32D is a power of two, the test compares the low log2 R + 6 bits of
h' with w shifted left by log2 R + 3. The start also samples cfg_gen and
marks the half as the window's first.

After reset and after each wake the selector waits for a valid channel 0
sample, which begins a new half with the number in half_count. Until that
sample the run bits are decided for that half in every cycle instead, so an
enable written before the half begins takes effect at once. The first gated
edge after a wake is marked by resume, the inverse of a copy of the idle
control flop on the always-on branch. On that edge the selector clears its
round count and drops the sample that the west registers held through the
idle stretch. The half in progress when the block went idle therefore never
ends, and no window ran in it, since a running window keeps the block
awake.

3.2 Hold registers
------------------

Each window has one hold register. It captures the sample of its channel
(as written when the window started) while the window runs, with the round number and staging half of that
sample, so two windows on one channel both capture it. Every cycle the
lowest-numbered pending register is granted and its word is written to
staging port A at address {half, window, round} on the next edge.

The grant latency is bounded by induction on the window number. Window 0 is
granted in the cycle after its capture. Suppose window i is always granted
within i + 1 cycles. While window j waits, only windows below it are
granted, and each of them can be granted at most once in that time, because
its next sample comes 16 cycles after its last one and j + i + 1 is at most
15. So window j is granted within j + 1 cycles, which is at most 8. The
sample of a window's channel comes 16 cycles apart, so a hold register is
never captured again while it is pending.

3.3 Sync check
--------------

A valid sample whose smp_sync differs from smp_chan = 0 raises sync_error
for 4 clk_in cycles, so the register port sees it on one clk_div4 edge at
least. Samples are not moved because of it.

4 Burst schedule on clk_in
==========================

4.1 Slots
---------

half_done starts a lead-in of 16 cycles, after which the slot timer runs
512 cycles. The next half cannot end earlier than 512 cycles after this
one, so the next lead-in overlaps only the last 16 cycles of slot 7, in
which slot 7 uses no resource that the lead-in needs. The timers stop with
the clock at idle and go on after the wake, and the first half after a wake
takes 512 cycles at least, so a schedule that idle stopped always ends
before the next one starts.

The cycles of slot w, counted from its first cycle, are listed in the table
below. A slot of a window that did not run leaves every port idle except
the prefetch of the next window.

============================  ==========================================
Cycles                        Action
============================  ==========================================
0 to 31                       staging port B reads round t of window w
0 to 1 + 4N                   state_cic port A reads the next window
1 to 32                       NCO advances its phase
2 + t                         staging word t captured at the pins
4 + t                         mixer output of sample t
3 + s + t                     integrator s (1 to N) adds sample t
4 + N + t                     decimated sample pushed when due
34                            state_cic port B writes the phase
37 to 36 + 4N                 port B writes the integrators
37 + 4N                       port B writes the decimation phase
62                            context of the next window loaded
============================  ==========================================

The first staging read of window 0 comes 17 cycles after half_done, and
the last hold register of the half is written no later than 9 cycles after
it. Window 7 reads round r 465 + r cycles after half_done, while the same
staging word is written again two halves later, no earlier than 515 + 16r
cycles after it, so the ping-pong never overtakes itself.

4.2 Burst figure
----------------

A burst runs from its first staging read to its last state_cic write, 38 +
4N cycles. The table below gives the figure that max_burst reports.

=====  =============  ======================
N      Burst cycles   Margin to 64 cycles
=====  =============  ======================
3      50             14
4      54             10
5      58             6
=====  =============  ======================

max_burst is measured by a counter that starts with the first read and
stops with the last write. clear_max_burst clears it while high, and a new
figure in the same cycle is stored instead.

4.3 Integrator loop
-------------------

Each integrator is ``acc <= (load ? context : acc) + input``. The input of
stage s is the registered output of stage s - 1, forced to zero outside the
burst, so the accumulators hold their final values for the write-back and
the loop holds only the load mux and the W-bit adder. The context of a
first half is forced to zero on the context side of the mux. The load
happens in cycle 62, when every input is zero, so one mux select serves all
2N accumulators.

4.4 state_cic word map
----------------------

Each window has 32 words from address 32w. The map is given in the table
below, where stage s counts from 1.

======================  ==========================================
Word                    Content
======================  ==========================================
0                       NCO phase of the next sample
1                       decimation phase n mod R, bits 5:0
2 + 4(s - 1)            stage s, I, bits 31:0
3 + 4(s - 1)            stage s, I, bits W-1:32
4 + 4(s - 1)            stage s, Q, bits 31:0
5 + 4(s - 1)            stage s, Q, bits W-1:32
======================  ==========================================

This gives words 0 to 13 at N = 3, 0 to 17 at N = 4 and 0 to 21 at N = 5.
Per half, port A makes 8 x (2 + 4N) reads and port B as many writes, at
most 176 of 512 cycles each at N = 5.

4.5 Write-back before prefetch
------------------------------

Window w is written back in cycles 34 to 37 + 4N of its own slot. Its state
is read again only by the prefetch in slot w - 1 of a later schedule, or for
window 0 in slot 7 of the same schedule. Schedules start at least 512 cycles
apart, so that read comes at least 448 cycles after slot w began, long after
the write-back. The same holds with one window enabled, so the state is
never forwarded on clk_in. Slot 7 fetches window 0 with the run and first
bits of the next half, which the selector already holds. A check in
zsp_integrator flags any read of a window whose write-back is not finished.

5 Combs and FIR on clk_div2
===========================

5.1 Comb slots
--------------

comb_start is two clk_in cycles long, so exactly one clk_div2 edge sees it,
and the comb timer then runs 8 slots of 32 cycles. The integrator raises it
in cycle N + 2 - 2 COMB_DELAY of slot 0, where COMB_DELAY is the larger of 0
and COMB_WORDS - 5 - N. A slot's samples then reach the comb input register
in cycles 1 + COMB_DELAY to 17 + COMB_DELAY of the comb slot.

At the end of cycle 0 of slot w the comb exchanges its delays with the
shadow. The shadow then holds the last active window's final delays, which
port B writes back in cycles 1 to COMB_WORDS. Port A fetches the next
window's delays in cycles 2 to COMB_WORDS + 1, and each word lands in the
shadow two cycles after its read, after its write-back. When the next
window is still the active one, nothing is fetched and the exchange keeps
the active delays, since their write-back has not happened. A first half
starts from zero.

Each comb stage is one W-bit subtraction a cycle. The output z is the 16-bit
field at bit N log2 R of the last stage, which is exact because the CIC gain
is R^N and the value wraps modulo 2^W.

5.2 FIR slots
-------------

The FIR timer starts FIR_LAG - 1 cycles after the comb timer, with FIR_LAG
= 5 + N + COMB_DELAY. Every fourth cycle of a running FIR slot the FIR takes
the next pair from its queue and starts an output, which takes four cycles
on two multipliers a rail, the pairs of taps c and c + 4 with their mirrors
in cycle c. At cycle 0 of the FIR slot it exchanges its 15-sample history
with the shadow in the same edge. At cycle 28 a single remaining sample of
the window is shifted into the history with the odd bit set, so the queue
never holds a sample across slots. At R = 2 the eight outputs of a burst
fill the FIR slot exactly, and the queue holds 8 samples at most.

The FIR history is written back in FIR cycles 2 to 17 and fetched in
cycles 3 to 18. The lag keeps these cycles clear of the comb's on both
ports, as the table below shows.

=====  ===========  =======  ==============  ==============  ==============
N      COMB_WORDS   FIR_LAG  Comb B / A      FIR B / A       Words a slot
=====  ===========  =======  ==============  ==============  ==============
3      7            8        1-7 / 2-8       9-24 / 10-25    23
4      10           10       1-10 / 2-11     11-26 / 12-27   26
5      15           15       1-15 / 2-16     16-31 / 17-32   31
=====  ===========  =======  ==============  ==============  ==============

Cycles are those of the comb slot. Cycle 32 is cycle 0 of the next slot,
where the comb fetches nothing. A schedule that starts late only moves its
own slots later, so the last FIR slot of one schedule never meets the
first comb slot of the next.

5.3 state_fir word map and port budget
--------------------------------------

Each window has 32 words from address 32w. The 2N comb delays are packed
as one bit string from word 0, delay e = 2k + rail (k the comb stage from
0, rail 0 for I) at bits eW to eW + W - 1, and word i holds bits 32i to
32i + 31. The FIR state starts at word 15. The table below gives the map.

=====  ====  ================  =============================  ============
N      W     Comb delays       FIR state                      Unused
=====  ====  ================  =============================  ============
3      34    words 0-6         word 15 flags, 16-30 history   7-14, 31
4      40    words 0-9         word 15 flags, 16-30 history   10-14, 31
5      46    words 0-14        word 15 flags, 16-30 history   31
=====  ====  ================  =============================  ============

Word 15 holds the odd bit in bit 0 and the started bit in bit 1. Word 16 + k
holds history sample k as {I, Q}, with k = 0 the newest. Fifteen samples
are enough because an output uses the newest 16 and at least one of them
is always new.

A half of 256 clk_div2 cycles has 8 slots. Each running window costs
COMB_WORDS + 16 reads on port A and as many writes on port B, so the budget
per port and half is 184 cycles at N = 3, 208 at N = 4 and 248 at N = 5,
against 256.

5.4 Throughput
--------------

Every configuration that the enable check accepts fits, because each window
has its own slot and a slot handles a full burst at any R. At R = 2 a burst
brings 16 samples in 16 comb cycles, the combs take one a cycle, and the FIR
needs all 32 cycles of its slot. Nothing carries over from one slot to the
next except a FIR output in its last four cycles.

6 Busy and output
=================

busy_front is the OR of the windows that run, the windows of a schedule not
yet finished on clk_in or clk_div2, and the windows of FIR outputs still in
the pipeline. A window is therefore busy from its start until its last
frm_valid. frm_valid comes at most once in four clk_div2 cycles, and
frm_first marks the first output since the window started, kept per window
in the started bit.

7 Decisions
===========

The points below are not fixed by the interface specification and were
decided as follows.

* A round is expected to carry every channel once. If a channel is missing
  from a round, its windows keep the staging word of an earlier half for
  that round, and nothing else is disturbed.
* The selector keeps each window's log2_r as it was when the window
  started, and the integrators and combs take it from there, because a
  disabled window runs to the end of its half and a new R written meanwhile
  would change the number of samples its bursts move. It keeps the channel
  from the start too (run_channel), because the channel match enables the
  clock gates of the hold registers, and a gate's enable is launched on the
  gate's own clock. A write of WIN_FREQ to a disabled window that still has
  data in the front end changes only that window's last samples, which the
  back end discards; a write of channel changes none of them.
* The FIFO to the combs carries the window and generation of each sample,
  and these tags become frm_window and frm_gen. The first-half flag reaches
  the combs with the schedule (half_first), because their exchange happens
  at a fixed cycle even when a burst brings no sample.
* The checks in these units are assertions. State used only by a check is
  removed by synthesis after ``chformal -remove``.
* Reads and writes of one SRAM address on both ports in one cycle never
  occur by construction, and each unit checks it.
