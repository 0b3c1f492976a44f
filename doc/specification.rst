..
   ==========================================================================
   specification.rst  Design specification of the zoom spectrometer
   ==========================================================================

===================================================
Lefkada-ZSP zoom spectrometer: design specification
===================================================

1 Design
========

The block ``zsp`` is the zoom spectrometer of a spectral-line correlator
chip, built in IHP SG13G2 as one flat level. It takes the 16 coarse channels
of the filterbank, 7.5 MS/s complex each and time-multiplexed at one sample
per clk_in cycle. For each of up to 8 zoom windows it mixes one channel to
baseband, decimates it by D = 4 to 128, transforms frames of 1,024 samples
and accumulates power spectra, which leave through the east port. What is
seen at the ports and registers is defined in the interface specification
(``interface.rst``). This document describes how the block is built.

The datapath runs on three synchronous clocks from one root. The selector,
mixer and CIC integrators run on clk_in (120 MHz), the combs, FIR, frame
buffers and FFT on clk_div2 (60 MHz), and the accumulator and register port
on clk_div4 (30 MHz). Transfers between them are timed paths. Only the
register port's request and the scan clock are asynchronous.

2 Units
=======

The units are listed in data-flow order. Each is one module in its own file
under ``rtl/``. Every SRAM, clock gate, clock mux and synchronizer sits
behind a wrapper of its own.

==============  ===============  ========  ==============================================
Unit            Module           Clock     Function
==============  ===============  ========  ==============================================
Clock, reset    zsp_clkgen       clk_in    scan clock mux, divider, root gates,
                                           reset synchronizers, idle control
Register port   zsp_regport      clk_div4  req synchronizer, registers, enable check,
                                           interrupt
Selector        zsp_selector     clk_in    staging writes in 32-sample bursts,
                                           half schedule, window start and stop
NCO             zsp_nco          clk_in    32-bit phase per window, sine and cosine
Mixer           zsp_mixer        clk_in    complex multiply, rounding, saturation
Integrators     zsp_integrator   clk_in    N integrators per rail, state swap per burst
Combs           zsp_comb         clk_div2  N combs per rail, state swap per burst
FIR             zsp_fir          clk_div2  16-tap symmetric FIR, decimation by 2
Frame buffers   zsp_framebuf     clk_div2  one ring of 1,024 samples per window, frame
                                           scheduler, loads into the FFT buffers
FFT             zsp_fft          clk_div2  radix-2 engine, ping-pong buffers, unload
Accumulator     zsp_accum        clk_div4  squared magnitude sums, dump and clear,
                                           saturation events
Readout         zsp_readout      clk_in    FIFO from clk_div4, east valid/ready port
==============  ===============  ========  ==============================================

The wrappers are these.

=================  ==============================================================
Module             Contents
=================  ==============================================================
zsp_clock_gate     sg13g2_slgcp_1, a latch-based clock gate with test enable
zsp_clock_mux      sg13g2_mux2_2 between clk_in and scan_clk
zsp_sync           two-stage synchronizer with asynchronous clear
zsp_reset_sync     reset synchronizer, held inactive while scan_en is high
zsp_xfifo          FIFO between two of the synchronous clocks
zsp_sincos         sine and cosine table, 1,024 angles from a quarter wave
zsp_sram_512x32    RM_IHPSG13_2P_512x32_c2_bm_bist
zsp_sram_256x32    RM_IHPSG13_2P_256x32_c2_bm_bist
zsp_sram_1024x32   RM_IHPSG13_2P_1024x32_c2_bm_bist
zsp_sram_2048x64   RM_IHPSG13_1P_2048x64_c2_bm_bist
=================  ==============================================================

Each SRAM wrapper holds A_DLY and B_DLY at 1, ties the BIST pins off, drives
the byte masks (all ones on two-port macros) and holds every memory enable
low while scan_en is high. A read is issued with ``en`` high and ``we`` low,
and its data is valid after the next rising edge of the port's clock. Read
data is captured in a register at the macro pins with no logic before it.

3 Memories
==========

The nine macros are the kit's, used as the table states.

==========  ==========  ========  ======================================================
Instance    Wrapper     Clock     Organization
==========  ==========  ========  ======================================================
staging     512x32      clk_in    2 halves x 8 window slots x 32 samples, {I, Q};
                                  port A writes, port B reads
state_cic   256x32      clk_in    32 words per window: NCO phase, 2N integrators,
                                  decimation phase; port A reads, port B writes
state_fir   256x32      clk_div2  32 words per window: comb delays packed from word 0,
                                  FIR state from word 15; port A reads, port B writes
frame0/1    2048x64     clk_div2  ring of window w in frame(w mod 2) from word
                                  512 x (w div 2), sample i in half i mod 2 of word i / 2
fftbuf0/1   1024x32     clk_div2  one 1,024-point frame, {re, im}; two ports
acc0/1      2048x64     clk_div4  bins of window w in acc(w mod 2) from word
                                  512 x (w div 2), bin k in half k mod 2 of word k / 2
==========  ==========  ========  ======================================================

The low half of a 64-bit word is bits 31:0.

4 Unit boundaries
=================

Signals between units keep one name at both ends. The register port's
configuration outputs are static while their window is enabled, and every
unit reads them directly.

====================  ======  ========  =======================================================
Signal                Width   Clock     Meaning
====================  ======  ========  =======================================================
cfg_enable            8       clk_div4  WIN_CONFIG.enable of each window
cfg_gen               8       clk_div4  WIN_CONFIG.generation of each window
cfg_channel           32      clk_div4  channel of window w in bits 4w+3:4w
cfg_log2r             24      clk_div4  log2 R of window w in bits 3w+2:3w
cfg_freq              256     clk_div4  NCO word of window w in bits 32w+31:32w
cfg_spectra           64      clk_div4  S - 1 of window w in bits 8w+7:8w
win_running           8       clk_in    window started and not stopped (selector)
busy_front            8       mixed     window has samples in selector, staging, CIC, FIR
busy_back             8       mixed     window has a frame pending, loading, in an FFT buffer,
                                        or a spectrum in the accumulator
frm_valid             1       clk_div2  FIR output sample valid, at most one in two cycles
frm_window            3       clk_div2  its window
frm_gen               1       clk_div2  generation of the enable that made it
frm_first             1       clk_div2  first output sample since the window started
frm_data              32      clk_div2  {I, Q} output sample
lost_valid            1       clk_div2  a load started late (one cycle)
lost_window           3       clk_div2  its window
lost_count            11      clk_div2  samples lost, 1 to 1024
dump_valid            1       clk_div4  an integration was sent to the readout (one cycle)
dump_window           3       clk_div4  its window
saturated_valid       1       clk_div4  an add into a bin saturated (one cycle)
saturated_window      3       clk_div4  its window
sync_error            1       clk_in    smp_sync mismatch, stretched to 4 cycles
max_burst             16      clk_in    longest burst with state swap
clear_max_burst       1       clk_div4  clears max_burst while high, a new figure wins
max_transform         16      clk_div2  longest transform
clear_max_transform   1       clk_div4  clears max_transform while high, a new figure wins
readout_busy          1       clk_in    readout FIFO not empty or spec_valid high
====================  ======  ========  =======================================================

lost events pass a zsp_xfifo from clk_div2 to clk_div4. The register port
turns them into WIN_LOST and IRQ_STATUS.lost. Dump and saturation events
leave the accumulator on clk_div4, the register port's clock, and set
IRQ_STATUS.dump and IRQ_STATUS.saturated directly.

5 Clock structure
=================

The scan clock mux selects scan_clk while scan_en is high. Its output is the
root, and a strong buffer follows it. Three root gates stand at the root:
cg_in (datapath active), cg_div2 (divider phase and datapath active) and
cg_div4 (divider phase). Each root gate is held open while its domain is in
reset and drives its trunk through a strong buffer. Every flop and every
SRAM clock pin sits exactly one leaf gate of the same cell below its root
gate, and every gate's test enable is scan_en.

The leaf gates are of three kinds. Synthesis clocks every group of at least
four flops that share a load enable through a gate on that enable, in place
of a feedback multiplexer on each flop (153 gates). Each SRAM clock pin has
its own gate in its wrapper, enabled by the activity of its clock. The flops
that remain on a trunk get one always-enabled gate per trunk at the
floorplan. Every leaf gate drives one level of buffers, and each buffer
drives at most 8 clock pins of one cluster (sg13g2_buf_1 within 24 fF of
pin and estimated wire load, sg13g2_buf_2 within 40 fF). A gate is copied
only where its buffers would load it beyond 30 fF, so that the buffers
below a closed gate do not toggle and the trunk reaches about 900 gate
copies. The level is built once after the first placement, so that the
placer draws each buffer's flops together, and again from the final
placement before the tree. Each copy of an always-enabled gate has its own
tie cell.

On clk_in and clk_div2 the root gate's enable already holds the datapath
activity, so no unit gate stands between the root and the leaf gates. The
accumulator's clk_div4 logic loads only while the datapath is active,
because clk_div4 keeps running at idle for the register port. Its enable
groups therefore close at idle, the 128 read-data flops included. That
enable, and the gates of the two accumulator SRAMs, come from a copy of
the idle control flop on clk_div4, so the enable tree has a clk_div4
period. The
divider phase flops, the idle control flop and the clk_in reset
synchronizer are clocked through cg_free_root and cg_free_unit, two
always-enabled gates at the root. That one reset synchronizer releases
the flops of all three clocks. The clk_div4 activity copy and the register
port's flops without a load enable sit behind always-enabled leaf gates on
their trunks.

The trunks are built by the tree builder with the leaf gates as its sinks.
Gate copies whose flops are more than 0.1 ns early against their clock get
buffers in front of their clock pins, since the builder does not see the
level below the gates. After global route the latest sink of each root
branch is measured, and the early branches get delay cells right behind
their root gates, so that the three clocks and the always-on branch end at
one latency. In the ECO on the routed block, a leaf gate whose clock pin
stands more than 0.40 ns before a flop of another clock that drives its
enable gets buffers in front of its clock pin, where its flops stay within
0.1 ns of their clock's latest sink. The divided
clocks start at the root with clk_in, so every crossing is timed between
trees of one root.

A 2-bit counter c on the always-on branch sets the phases. cg_div2 passes
the clk_in pulse after a cycle in which c[0] = 1, and cg_div4 the one after
c = 3, so every clk_div4 edge is a clk_div2 edge and both are clk_in edges.

The datapath is active while any window is enabled or busy, the readout
holds data, MAX_BURST or MAX_TRANSFORM is being cleared, or one of the
event flags that the register port takes from gated units (dump_valid,
saturated_valid, sync_error) is high. The idle control flop samples that
condition on the always-on branch and drives the enables of cg_in and
cg_div2, of the SRAM pin gates and of the accumulator's clk_div4 enable
groups.
