..
   ==========================================================================
   budgets.rst  Sizes and margins of the zoom spectrometer
   ==========================================================================

======================================
Lefkada-ZSP zoom spectrometer: budgets
======================================

1 Sustained load
================

The block is sized for two sustained cases, 8 windows at an overall
decimation of D = 16 (R = 8) and 2 windows at D = 4 (R = 2). Both give
3.75 MS/s of frame samples and 3,662 frames a second, and both meet the rate
rule of the interface specification (section 5.5) with the sum of 1/R
exactly 1. Every stage after the selector sees the same load in the two
cases, except the integrators, which are fully loaded only at 8 windows.

1.1 Stage loads
---------------

A staging half is 32 rounds of 16 channels, so it takes 512 clk_in cycles
(256 clk_div2, 128 clk_div4) when smp_valid is always high. A window takes
32 samples of its channel in every half. The load of each stage at 8 x 16 is
given below.

====================  ========  =================================  ==============  ======
Stage                 Clock     Work                               Time            Load
====================  ========  =================================  ==============  ======
Staging writes        clk_in    256 samples a half                 512 cycles      50%
Integrator bursts     clk_in    8 slots of 64 cycles a half        512 cycles      100%
Combs                 clk_div2  sum of 32/R = 32 samples a half    256 cycles      12.5%
FIR                   clk_div2  16 outputs x 8 products a rail     256 cycles      50%
FFT engine            clk_div2  one transform, 10,500 at most      16,384 cycles   64%
Accumulator           clk_div4  1,024 bins                         8,192 cycles    12.5%
East port (S = 1)     clk_in    1,024 words                        32,768 cycles   3.1%
====================  ========  =================================  ==============  ======

At 2 x 4 the staging writes fall to 12.5% and the integrators run 2 slots a
half (25%). The other rows are unchanged. A burst spends 32 cycles on
samples. The state of the next window is read from state_cic on port A and
the state of the last one is written back on port B during the burst, so the
swap overlaps the burst within its 64-cycle slot. The burst figure is
measured by the block in MAX_BURST and bounded at 64 by the goal
bench_max_burst_cycles.

The combs need the peak rate more than the average. At R = 2 a burst gives
16 integrator outputs in the 16 clk_div2 cycles of its 32 samples, so the
combs take one sample per clk_div2 cycle and swap the window's state between
bursts. The FIR gives at most 16 outputs a half, each of 8 products a rail
after the symmetric pre-add, so one product a rail per cycle needs 128 of
the 256 cycles. The port budget of state_fir per slot, which also carries
the comb state, is derived in the front-end design (doc/frontend.rst).

1.2 Transform
-------------

A transform is 10 stages of 512 butterflies at 2 cycles each, 10,240
clk_div2 cycles. Each stage waits for the last write-back of the one before
it, at most 8 cycles, so a transform takes at most
10 x (1,024 + 8) = 10,320 cycles, 180 below the goal of 10,500
(bench_max_transform_cycles). At 3,662 transforms a second and 60 MHz the
engine is busy 3,662 x 10,500 / 60e6 = 64% of the time (63% at 10,320).
Loading a buffer takes at most 1,024 cycles, and unloading it takes 2,048,
since the accumulator takes one bin per clk_div4 cycle. Both overlap the
transform in the other buffer, because 3,072 is below 10,500. The back-end
design loads in about 530 cycles, transforms in 10,311 and unloads in 2,054
(doc/backend.rst, sections 4 to 6). Its buffer time of 12,895 cycles is
below the 13,572 used in section 1.3, so the slack there is a lower bound.

1.3 Frame slack
---------------

A window's ring holds exactly one frame, so a load must start within one
output-sample period of the frame's completion (128 clk_div2 cycles at
D = 16, 32 at D = 4). Because every window's start is aligned to the half
counter (interface, section 3.3), windows of one rate complete their frames
k/8 of a frame apart, with k from 1 to 7. One FFT buffer is busy for
1,024 + 10,500 + 2,048 = 13,572 cycles per frame when the engine is free.
The slack of each case is given below as the time for which a buffer is free
before it is needed again.

=======  ==============  ==============  ================================  =============
Case     Frame period    Closest frames  Worst buffer                      Slack
=======  ==============  ==============  ================================  =============
8 x 16   131,072 cycles  16,384 apart    free 13,572 after its load        19,196 cycles
2 x 4    32,768 cycles   4,096 apart     free 24,072 after the first       12,792 cycles
                                         completion
=======  ==============  ==============  ================================  =============

In both cases a buffer is free at every completion, so every load starts at
once and the 128 or 32 cycle deadline is met with no wait. At 2 x 4 with
k = 1 the second frame waits 1,024 + 10,500 - 4,096 = 7,428 cycles in its
buffer for the engine, which is allowed because its samples are already
loaded. Both buffers are free again by cycle 24,072 of the 32,768-cycle
frame period. The slack is what a held unload (back-pressure at the east
port during a dump) can use in these two cases before a load is late. The
general rule for a stall stands in the interface specification (section
4.4).

A disabled window stays busy until its last frame has been transformed and
unloaded. That frame completes within the half in which the disable takes
effect and the front end's latency, a few hundred clk_div2 cycles. Frames
of windows at different rates are not aligned, and three of them can
complete within one transform (interface specification, section 8), so the
last frame can wait for the transforms of two other frames. With the east
port not stalled the window is therefore busy for at most
3 x 10,500 + 2,048 = 33,548 clk_div2 cycles after its last frame completes,
and for 1,024 + 10,500 + 2,048 = 13,572 cycles when the engine is free.

1.4 Accumulator and east port
-----------------------------

The accumulator reads and writes one 64-bit word per two bins, so it takes
one bin per clk_div4 cycle and is busy 3.75 M / 30 M = 12.5% of the time. An
integration sends 1,024 words. At S = 1 this is 3.75 M words a second, 3.1%
of the east port's 120 M, and the readout FIFO fills only while spec_ready
is low.

2 Timing at the slow corner
===========================

The figures are at 1.08 V and 125 C with the 5% late derate on cell and
macro delays and the setup uncertainty of the limits. The capture register
is sg13g2_sdfrbp_1, whose slow tables give 0.36 ns setup and 0.36 ns from
clock to output into 10 fF at a clock slew of 0.08 ns (sg13g2_sdfrbpq_1
differs by less than 0.01 ns). Macro access times are read from the macros'
slow Liberty at 0.107 ns clock slew and 10 fF.

2.1 Memory reads and the integrator loop
----------------------------------------

The paths that set the clock are listed below with the time left for wire
and logic after the fixed parts.

=========================  ========  ========================================  ========
Path                       Period    Fixed part (ns)                           Left
=========================  ========  ========================================  ========
staging read               8.333     0.25 + 1.05 x 6.62 + 0.36                 0.77 ns
state_cic read             8.333     0.25 + 1.05 x 5.32 + 0.36                 2.14 ns
frame read                 16.667    0.50 + 1.05 x 9.05 + 0.36                 6.31 ns
fftbuf read                16.667    0.50 + 1.05 x 7.48 + 0.36                 7.95 ns
integrator add and mux     8.333     0.25 + 1.05 x (0.36 + 2.08) + 0.36        5.16 ns
=========================  ========  ========================================  ========

The staging read is the tightest path. Its capture registers stand at the
macro pins with no logic before them, and the macro's clock is scheduled
0.5 ns early, which raises the margin to 1.27 ns. The input side can give
this, since the macros' input setup is under 0.5 ns. An early macro clock
also helps hold, because the macros require up to 1.03 ns of input hold at
the slow corner (0.40 ns at fast) on their data and mask pins.

The integrator's 40-bit add is a parallel-prefix adder with the context-load
mux in the same cycle. Its 2.08 ns of logic is one propagate and generate
level (xor2, 0.24 ns), six prefix levels (o21ai or a21oi, 0.23 ns at most),
the sum (xor2, 0.24 ns) and the mux (mux2, 0.24 ns), each at 8 fF and
0.15 ns input slew. The 5.16 ns left covers fanout and wire.

2.2 Ports
---------

Port budgets count from the mean clock arrival at the port registers. Each
port has a buffer at the pin, and the outside is modelled by the
specification's driver (sg13g2_buf_4) and a 20 fF load. The budgets are
given below.

====================  =====================================  =======================
Port                  Budget                                 Left
====================  =====================================  =======================
spec_* outputs        8.333 - 4.6 - 0.25 = 3.48 ns for       2.91 ns for wire and
                      clock to output (0.36), output buffer  the register's offset
                      (0.18) and wire, x 1.05                from the mean
spec_ready            8.333 - 4.2 - 0.25 - 0.36 = 3.52 ns    3.52 ns for buffer and
                                                             ready logic
smp_* inputs, setup   8.333 - 3.8 - 0.25 - 0.36 = 3.92 ns    3.77 ns after the
                                                             input buffer (0.15)
smp_* inputs, hold    0.3 + 0.07 (buffer, fast) - 0.05       0.42 ns against a late
                      + 0.10 (hold time, fast)               port register
reg_* bundled         15 ns maximum delay, pin to register   (no clock)
                      and register to pin
scan_in, scan_out     40 - 10 - 1.2 - 0.36 = 28.4 ns         28.4 ns
====================  =====================================  =======================

Hold at the west port is met with no padding while the capture registers are
clocked less than 0.42 ns after the mean arrival. The sign-off's clocks item
keeps every port register near the mean, and hold repair adds delay where a
register lies beyond that.

2.3 Crossings
-------------

The three clocks share one root, and every rising edge of a slower clock is
one of the faster. The tightest setup window is therefore one clk_in period
for a crossing that has clk_in at one end, and one clk_div2 period from
clk_div2 to clk_div4. The budgets below take the capture clock's setup
uncertainty and 0.5 ns of skew between launch and capture sinks.

=================================  ====================  ========  ========
Crossing                           Clocks                Window    Left
=================================  ====================  ========  ========
configuration into the NCO         clk_div4 to clk_in    8.333     6.84 ns
integrators to combs               clk_in to clk_div2    8.333     6.59 ns
FFT unload to the accumulator      clk_div2 to clk_div4  16.667    14.43 ns
accumulator to readout             clk_div4 to clk_in    8.333     6.84 ns
=================================  ====================  ========  ========

Hold is checked on the common edge at the fast corner. With the capture sink
0.5 ns late, a crossing path needs 0.5 + 0.05 - 0.10 = 0.45 ns from the
launching clock to the capture pin. The launching register gives 0.14 ns of
it at the fast corner, so hold repair can add about 0.3 ns on such bits.
Setup has more than 6 ns left in every case, so that padding costs nothing.

3 Clock trees
=============

Every clock reaches its flops through exactly two gates of the kit's one
gate cell (sg13g2_slgcp_1) and one leaf buffer: a root gate at the spine,
a leaf gate, and a buffer beside its flops. The stages from the clk_in pin
are the pin's wire to the scan clock mux at the spine, the root gate with
its strong drive buffer, the trunk that the tree builder makes from the
root gate to every leaf gate, the leaf gate, its buffers and their local
wire. A leaf buffer drives at most 8 clock pins, sg13g2_buf_1 within
24 fF of pins and wire and sg13g2_buf_2 within 40 fF, counting 0.16 fF per
um of half perimeter. A leaf gate drives at most 8 buffers within 30 fF
and is copied only where its buffers need more. The divided clocks take
the same stages behind cg_div2 and cg_div4, and the always-enabled gates
of the divider, the synchronizers and the register port and the SRAM
gates get the same buffer level as the gated groups.

The stages below are those of a clk_in sink of the readout (the read
pointer of the readout FIFO), measured on run base-eco of commit e155e23
with the flow's extraction at max RC, slow corner. The trunk reaches 910
leaf gate copies instead of the release's 2,954, so it needs one level
fewer than the release's budget of seven.

============================  =========  ========  ========
Stage                         Cell       Delay     Sum
============================  =========  ========  ========
clk_in pin and wire           none       0.17      0.17
scan clock mux                mux2_2     0.30      0.47
root gate                     slgcp_1    0.24      0.71
root buffer                   buf_16     0.16      0.87
trunk, 5 levels               buf_16     0.80      1.67
leaf gate, 21 fF              slgcp_1    0.37      2.04
leaf buffer, 25 fF            buf_2      0.22      2.26
============================  =========  ========  ========

Delays are in ns. The sink arrives 0.44 ns inside the clk_in target of
2.7 ns, and the divided clocks have 0.5 ns more. The latency below
a leaf gate depends on its load and its buffers' loads, from 0.24 ns for
one light buffer to 0.61 ns for eight full ones (run c2). The tree builder
balances the trunk only to the leaf gates' clock pins, so every gate copy
whose flops' mean arrival is more than 0.1 ns short of the 90th percentile
of its clock gets one to three sg13g2_buf_1 (about 0.15 ns each) in front
of its clock pin after the tree. The three trunks are built on their own,
so a smaller trunk (clk_div4 covers the accumulator and the register port
only) arrives early and opens an offset at its crossings. The divider, the
idle control flop and the clk_in reset synchronizer sit behind
cg_free_root and cg_free_unit, two gates at the root with no trunk between
them, so they arrive about one trunk early. Both offsets are measured
after global route and closed at the root of the early branch.

4 Idle power and clock gating
=============================

At idle (every window disabled, the register port live) the standard-cell
power must be at most 15% of that of the sustained workload, and at least
90% of the flops must be behind clock gates. Both are measured by the
project's own power script on the routed netlist with its extracted
parasitics at the typical corner, which is the sign-off's power corner. The
workload run of the testbench gives an activity file for its idle stretch
and one for its sustained stretch at 8 x 16. The script reports the
standard-cell power of each, with macro power left out, and their ratio.

The clock-gate share is counted on the final netlist. A flop is counted as
gated when a clock gate on its path from the root has an enable that is low
at idle. The always-enabled gates do not count, and neither does cg_div4,
which follows only the divider phase. By the count of section 5 about 20
flops are clocked at idle by design (the divider, the idle control flop and
the synchronizers). The register port holds about 610 flops, so its activity
gate must open only while an access or an event is handled. Left open it
would hold the share at about (5,350 - 630) / 5,350 = 88%.

What stays clocked at idle is the trunk, the mux and the clock pins of the
gates at the root at 120 MHz (about 0.17 pF of wire and pins), and the
clk_div4 branches up to the unit gates at 30 MHz (about 0.48 pF). Their
switching power is about
1.44 V^2 x (0.17 pF x 120 MHz + 0.48 pF x 30 MHz) = 50 uW, plus the internal
power of those cells. At full load the clock nets alone switch about 3 mW
(5,350 flops at about 5 fF of pin, wire and buffer each, 2,170 of them at
120 MHz, 2,160 at 60 MHz and 1,010 at 30 MHz). The idle figure is therefore
decided by how well the gating works and by leakage, both to be measured.

5 Area
======

The cell area sets the height of the core. The width of about 3,145 um is
set by the four macro columns, and the nine macros take 2.838 mm2, so at 52%
utilization the height is H = (2.838 mm2 + A) / (0.52 x 3,145 um) for a cell
area A. The bottom-up count at N = 4 is given below. It is an estimate to be
compared with the first synthesis.

==============  =====  ===========  ==============================================
Unit            Flops  Other cells  Main contents
==============  =====  ===========  ==============================================
zsp_clkgen      7      60           divider, gates, reset synchronizer
zsp_regport     610    2,300        8 x 65 window bits, interrupt, read mux
zsp_selector    350    1,000        8 hold registers of 32 bits, half counter
zsp_nco         80     2,300        phase adder, sine and cosine table
zsp_mixer       200    4,200        four 16 x 16 multipliers, rounding
zsp_integrator  760    2,600        state and its swap copy, 8 prefix adders
zsp_comb        460    1,900        comb delays, 8 subtractors of 40 bits
zsp_fir         650    4,500        history, pre-adders, four multipliers
zsp_framebuf    450    1,200        ring pointers, scheduler, lost counts
zsp_fft         600    5,500        three multipliers, twiddle table, adders
zsp_accum       400    900          input FIFO, 32-bit saturating add
zsp_readout     780    900          16 x 45-bit FIFO and its read mux
clock tree      0      800          about one buffer per 7 flops
total           5,350  28,160
==============  =====  ===========  ==============================================

The count of 33,510 instances is 8% above the planned 31,000. At 63.5 um2 a
scan flop (sg13g2_sdfrbpq_1) and an average of 11 um2 for other cells, the
area is 0.34 + 0.31 = 0.65 mm2. The core height is then 2,133 um and the
aspect ratio 1.47, within the limit of 1.6, which holds for any A above
0.37 mm2. Each step of the CIC order N moves the count by about 2,000
instances (N = 3 about 31,700, N = 5 about 35,800), mostly in the integrator
and comb adders. The flop count is about 1,350 above the 4,000 assumed when
the floorplan was reviewed, mainly from the readout FIFO and the
integrators' swap copy.

6 Static IR drop
================

The static drop on each rail is at most 3% of the 1.20 V supply, 36 mV, from
the block's feed points to any cell or macro pin. This is the block's share.
The chip feeds the block from TopMetal2 straps that cross the block's
vertical TopMetal1 supply pins, and the drop in the chip's own grid, bumps
and package above those crossings adds to the block's and belongs to the
chip's budget. The block assumes VDD and VSS straps on TopMetal2 at a pitch
of 302.4 um for each net (four times the platform's 75.6 um grid), with a
feed at every crossing of a TopMetal1 strap of the same net. The sign-off's
ir item is fed at exactly those points, and the chip must provide them at
that pitch or closer.

The share is divided between the paths below. The estimates assume a local
cell power of 50 mW/mm2 (J = 41.7 mA/mm2 at 1.20 V), TopMetal1 straps of
2.2 um at a pitch of 75.6 um for each net, Metal1 rails of 0.44 um every
7.56 um, and the sheet and via resistances of the kit's technology LEF.

===============================  ======================================  ========  ==========
Path                             Model                                   Estimate  Allocation
===============================  ======================================  ========  ==========
TopMetal1 strap between feeds    i r P^2 / 8, i = J x 75.6 um,           0.34 mV   12 mV
                                 r = 0.021 / 2.2 ohm/um, P = 302.4 um
Metal1 rail between straps and   i r P^2 / 8, i = J x 7.56 um,           0.50 mV   12 mV
via stack to TopMetal1           r = 0.135 / 0.44 ohm/um, P = 75.6 um
                                 (0.07 mV), and 23.8 uA a stack
                                 through 18 ohm (0.43 mV)
macro feed, Metal5 to the        7.8 mA for staging at both ports        2 mV      12 mV
Metal4 pins                      every cycle, spread over its straps
===============================  ======================================  ========  ==========

The estimates stay below a fifth of each allocation even at this density,
so the pitches of the grid are set by the macros' pin reach (design review,
B7) and by routing rather than by drop. The sign-off's ir item gives the
figure at the power of the workload run. No run has been made yet.
