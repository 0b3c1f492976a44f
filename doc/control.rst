..
   ==========================================================================
   control.rst  Clocks, resets, idle control and register port of zsp
   ==========================================================================

=================================================================
Lefkada-ZSP zoom spectrometer: clocks, resets and register port
=================================================================

1 Clock structure
=================

Every clock of the block starts at the scan clock mux in zsp_clkgen, which
passes clk_in while scan_en is low and scan_clk while it is high. The mux
output is the root. Three root gates and one always-on gate stand at the
root, and every flop of the block sits exactly two gate levels below it.
Every gate is the kit's latch-based gate (sg13g2_slgcp_1) behind
zsp_clock_gate, and its test enable is scan_en, so every gate is open in
shift mode.

The gates of zsp_clkgen are these.

============  =================  ==========================================  =========================================
Instance      Clock in           Enable                                      Drives
============  =================  ==========================================  =========================================
cg_free_root  root               1                                           cg_free_unit
cg_free_unit  cg_free_root       1                                           divider phase, idle control flop,
                                                                             reset synchronizer
cg_in         root               active or block in reset                    clk_in_root
cg_div2       root               (c[0] and active) or block in reset         clk_div2_root
cg_div4       root               (c = 3) or block in reset                   clk_div4_root
cg_idle_div4  clk_div4_root      1                                           clk_div4 activity copy (idle_div4)
============  =================  ==========================================  =========================================

Every other gate is a leaf gate and drives flops or one SRAM clock pin
directly. The leaf gates are listed below by kind. Each is copied before
the tree is built once for every cluster of at most 8 of its flops whose
pin and estimated wire load stays within 24 fF, and the copies keep the
gate's name with a suffix. Every copy of an always-enabled gate has its
own tie cell.

=========================  =============  =======================  ==============================================
Leaf gates                 Trunk          Enable                   Sinks
=========================  =============  =======================  ==============================================
inferred (153)             any            the group's load enable  groups of 4 or more flops with one enable
SRAM pin gates (14)        own clock      active, or in reset (1)  one SRAM clock pin each (``<sram>.a_gate``,
                                                                   ``b_gate``, ``gate``)
cg_in_leaf                 clk_in_root    1                        clk_in flops without a load enable
cg_div2_leaf               clk_div2_root  1                        clk_div2 flops without a load enable
cg_div4_leaf               clk_div4_root  1                        register port flops without a load enable
=========================  =============  =======================  ==============================================

The enables of cg_in and cg_div2 already hold the datapath activity, so
the always-enabled leaf gates on their trunks stop at idle with them.
cg_div4 is not gated by activity, because the register port must stay live
at idle. The accumulator's clk_div4 registers therefore load only while
the block is active, so that every one of them sits behind an enable group
that closes at idle.

(1) The gates of the two accumulator SRAMs (acc0, acc1) take the clk_div4
copy of the activity (section 4).

2 Divider phases
================

A 2-bit counter c on the always-on branch counts clk_in cycles. A gate
passes the clk_in pulse whose enable it latched during the low phase before
it, so cg_div2 passes the edge that follows a cycle with c[0] = 1 and cg_div4
the edge that follows c = 3. Every clk_div4 edge is therefore a clk_div2
edge, and both are clk_in edges. The counter is cleared by rst_in_n.

The phases after a reset release on clk_in edge R (section 3) are these.

==============  =====  =====  =====  =====  =====  =====
clk_in edge     R      R+1    R+2    R+3    R+4    R+5
==============  =====  =====  =====  =====  =====  =====
c after edge    0      1      2      3      0      1
clk_div2 edge   (R)           yes           yes
clk_div4 edge   (R)                         yes
==============  =====  =====  =====  =====  =====  =====

The divided edges at R+2 and R+4 pass only while the datapath is active
(clk_div2) or always (clk_div4).

3 Reset release
===============

rst_n itself clears only the two flops of the one zsp_reset_sync
(sync_rst_in in zsp_clkgen, on the always-on branch of clk_in). Its output
falls with rst_n while scan_en is low, and reaches the three domains as
rst_in_n, rst_div2_n and rst_div4_n, one net under three names. It clears
asynchronously every flop of the block that has a reset: the divider phase,
the idle control flop and its clk_div4 copy, and in every unit the states,
counters, valid and busy flags, pointers and registers, the flops that drive
output ports included. The divided clocks are gated from clk_in, so the
release reaches their flops as a path timed from a clk_in edge to their
next edge.

The flops in the table below have no reset. Each is loaded before it is
read, under a valid flag, state or pointer that the reset clears, so no
output depends on its value after a reset. The two synchronizers of the register
port's request and of its low (u_regport.request_sync and
u_regport.low_sync, whose clears are tied inactive) have no reset either,
and the flop u_regport.request_high is cleared by reg_req, because they
must follow reg_req through the reset (section 5.1). The SRAM contents are not reset.

==============  ============================================================
Module          Flops without reset
==============  ============================================================
zsp_selector    in_data, hold_data, hold_round, hold_bank, staging_a_addr,
                staging_a_wdata
zsp_mixer       sample and the eight partial products
zsp_sincos      cos_value, sin_value
zsp_integrator  state_word, fetch_index, the context registers
                (context_phase, context_decim, context_i, context_q),
                burst_window, burst_gen, decim_mask, decim_count, acc_i,
                acc_q
zsp_comb        in_i, in_q, in_window, in_gen, comb_state, the stage
                registers with their window and generation tags,
                state_word, read_index, comb_shadow
zsp_fir         queue, tap, shadow_tap, shadow_odd, shadow_started, and the
                step, product and sum registers with their tags
zsp_framebuf    read_high, read_low
zsp_fft         read_data, a_hold, b_hold, product0, product1, twiddled_re,
                twiddled_im, a_delay, a_out, b_out, im_hold, square_re,
                square_im, power_value
zsp_accum       read_data_0, read_data_1
zsp_xfifo       words, read only between the two pointers
==============  ============================================================

While the block is in reset, every root gate is held fully open by the
synchronizer output, which asserts with rst_n. The divided roots then carry
every clk_in pulse, so the register port's request synchronizers on clk_div4
follow reg_req through the reset (section 5.1). All three domains are
released together on the second clk_in edge after rst_n rises (edge R
above), by the one synchronizer. The divider leaves reset on the same edge,
so the first clk_div2 edge follows two clk_in cycles later and the first
clk_div4 edge four cycles later. The release therefore keeps the full
period of the divided clock that the constraints assume. Every term of a
root gate's enable (the divider phase, the idle control flop and the reset)
is launched on clk_in, the clock of the gate.

rst_n must be low for at least 16 clk_in cycles with clk_in running, as the
interface specification states. The design needs less. A root gate opens in
the first low phase of clk_in after rst_n falls, and the request
synchronizer must then see two edges to follow reg_req, so 3 clk_in cycles
are the least that clears every state. While scan_en is high the
synchronized reset is forced inactive after its last stage, so rst_n then
clears only the synchronizer flops.

4 Idle control
==============

The idle control flop (datapath_active in u_clkgen) samples wake on the
always-on branch and is cleared by rst_in_n. The block is idle while it is
low. Its output drives cg_in, the activity term of cg_div2 and the SRAM
pin gates of clk_in and clk_div2, and STATUS.idle reads its inverse.

A copy of the flop on clk_div4 (idle_div4 behind cg_idle_div4, cleared by
rst_div4_n) drives the accumulator's clk_div4 load enable and the gates of
acc0 and acc1. That enable reaches several hundred flops, and taken
straight from the clk_in flop it had one clk_in period (run clk-2-eco met
it by 0.063 ns). From the copy it has a clk_div4 period, and only the copy
crosses from clk_in. The accumulator therefore starts and stops one
clk_div4 edge after the root gates. It holds no work when wake falls, and
its first spectrum arrives many frames after wake rises.

wake is the OR of the terms below.

====================  ========  ============================================
Term                  Clock     Meaning
====================  ========  ============================================
cfg_enable            clk_div4  any window enabled
win_busy              mixed     busy_front or busy_back of any window
readout_busy          clk_in    readout FIFO not empty or spec_valid high
clear_max_burst       clk_div4  MAX_BURST is being cleared
clear_max_transform   clk_div4  MAX_TRANSFORM is being cleared
dump_valid            clk_div4  integration sent, pulse of one cycle
saturated_valid       clk_div4  add saturated, pulse of one cycle
sync_error            clk_in    smp_sync mismatch, held 4 cycles
====================  ========  ============================================

The clear terms keep a write to MAX_BURST or MAX_TRANSFORM at idle from
being lost, because the integrator and the FFT hold the figures on stopped
clocks. The clear pulse lasts one clk_div4 cycle, and the woken clocks give
the integrator at least two clk_in edges and the FFT at least one clk_div2
edge with the clear high.

The three event terms are made on gated clocks and read by the register
port on clk_div4, which keeps running. The block stays awake until they
fall. If the gates closed while one of them was high, it would stay high
through the idle stretch, and the register port would set its IRQ_STATUS
bit again after every W1C.

An enable accepted on clk_div4 edge E raises wake after E. The flop follows
at E+1, and cg_in, cg_div2 and the SRAM pin gates pass their first edges at E+2,
which is within the four clk_in cycles of the interface specification.

5 Register port
===============

5.1 Handshake
-------------

reg_req passes a zsp_sync on the register port clock (clk_div4). The
synchronizer has no reset, so it follows reg_req during reset on the open
root gate. A low of reg_req also clears the flop request_high at once,
through its asynchronous clear, and holds it clear until the next clock
edge sets it again. A second zsp_sync without reset carries its inverse to
the port, so a low shorter than a clk_div4 period is still seen. The clear
is held off while scan_en is high, to keep the flop in its chain. The port
is armed once a low has been seen after reset. During reset the port's
clock passes every clk_in pulse, so a request that is high on the last
clk_in edge before rst_n rises, and stays high, is taken as left open by the
reset and is never performed. Any low of reg_req after that edge arms the
port, and the request raised after it is performed.

An access happens in the first clk_div4 cycle in which the port is armed or
the synchronized low is seen, the synchronized request is high, reg_ack is
low and the previous access has been closed by a low request. That cycle
loads reg_rdata, and reg_ack rises on the next edge. reg_ack falls on the
edge after the synchronized request is seen low. reg_rdata, reg_ack and
reg_irq come straight from flops.

The handshake timing is this, in clk_div4 cycles.

==========================================  ===========
Interval                                    Cycles
==========================================  ===========
reg_req rises to the access edge            2 to 3
access edge (reg_rdata loaded) to reg_ack   1
reg_req rises to reg_ack rises              3 to 4
reg_req falls to reg_ack falls              2 to 3
==========================================  ===========

reg_rdata therefore changes one full clk_div4 cycle (33.3 ns) before reg_ack
rises, which the 15 ns bound of both paths preserves at the port.

5.2 Registers
-------------

The registers hold the fields of the interface specification. Every write
is decided in the access cycle from the current register values. The read
data of an access is taken from the next-state values, so a write returns
the value that the register reads after it, and a read returns events of
the same cycle. A write to MAX_BURST or MAX_TRANSFORM returns 0 and sends a
one-cycle clear to the unit that holds the figure.

The enable check counts the rate in units of 1/64. An enabled window with
decimation 2^k takes 64 >> k units, and an enable is accepted only if the
sum over the enabled windows and the new window is at most 64. log2_r 0 or
7, a busy window or a window that is already enabled refuse the enable as
the interface specification states, and a refused write changes no field.

Lost events reach the port through lost_fifo (section 6), one event in a
cycle, so a single saturating adder updates WIN_LOST. IRQ_STATUS.lost of a
window is set by every lost event of the window, also when WIN_LOST is
already at 0xFFFF. IRQ_STATUS.dump and IRQ_STATUS.saturated of a window are
set by the one-cycle pulses dump_valid and saturated_valid, which the
accumulator sends on clk_div4 with their window. Each word whose add
saturates sends one pulse. IRQ_STATUS.sync_error is set in every clk_div4 cycle in which
sync_error is high, so a W1C does not clear it while the mismatch
persists.

6 Cross-clock FIFOs
===================

zsp_xfifo moves words between two of the clocks of the one root. Each side
keeps a binary pointer one bit wider than the address. The other side's
pointer crosses as a timed path, because every edge of either side is a
clk_in edge. The read data is a multiplexer on the word array, which is
written on the write clock. DEPTH must be a power of two.

A side's flag (wr_ready, rd_valid) feeds the enables of clock gates on that
side: the gates of the word array, and the user's gates of its stages. A
clock gate takes its clock above the flops in the tree, so a flag made from
the other side's pointer would end a crossing path at a gate's clock pin,
earlier than the flops'. With WR_COPY (RD_COPY) set, the write
(read) side therefore makes its flag from a copy of the other side's
pointer taken on its own clock. The copy is one edge late, which delays a
free slot or a new word by that edge and never lets a word be overwritten
or read early. A writer that never writes while the FIFO is full (WR_COPY
= 0) writes on wr_valid alone, and an assertion on wr_ready checks that it
has room.

==========================  ==========================  ==========================  =====  =====  =======  =======
Instance                    Write side                  Read side                   Width  Depth  WR_COPY  RD_COPY
==========================  ==========================  ==========================  =====  =====  =======  =======
decim_fifo                  u_integrator, clk_in        u_comb, clk_div2            84     4      0        0
lost_fifo                   u_framebuf, clk_div2        u_regport, clk_div4         14     4      0        0
u_accum.power_fifo          u_fft, clk_div2             u_accum, clk_div4           46     4      1        1
u_readout.readout_fifo      u_accum, clk_div4           u_readout, clk_in           45     16     1        1
==========================  ==========================  ==========================  =====  =====  =======  =======

The integrator and the frame buffers never write while full, and
assertions in the integrator and at the top level check it. The comb and
the register port take rd_valid into plain flops and are always ready. The
FFT and the accumulator wait for wr_ready, and the accumulator and the
readout gate their stages with rd_valid.

7 Constraint notes
==================

In func mode clk_in is the only primary clock, and scan_en is held at 0 by
case analysis, so the mux passes clk_in. clk_div2 and clk_div4 are generated
clocks on the GCLK output pins of the root gates. After flattening the cell
instances are named u_clkgen.cg_div2.cell and u_clkgen.cg_div4.cell.

The generated clocks are declared as follows.

=========  ================================  ===================  ===========
Clock      Pin                               Source               Edges
=========  ================================  ===================  ===========
clk_div2   u_clkgen.cg_div2.cell/GCLK        port clk_in          {1 2 5}
clk_div4   u_clkgen.cg_div4.cell/GCLK        port clk_in          {1 2 9}
=========  ================================  ===================  ===========

Both are declared with -master_clock clk_in. The edge lists give a high
pulse of one clk_in half period, which is what the gate passes. The clk_in
pulses that the divided roots carry during reset are not modelled. They
occur only while the domain is held in reset, and section 3 shows that the
release keeps the full divided period.

In shift mode scan_clk (40 ns) is the only clock, scan_en is held at 1, and
no generated clock is declared, because every gate is open.

The register port needs these exceptions. reg_req, the bundled inputs
reg_addr, reg_write and reg_wdata, and the paths from the reg_rdata, reg_ack
and reg_irq flops to their ports are bounded by the 15 ns maximum delay, and
their hold checks are cut, because the port has no clock. The bound on
reg_req keeps the request from overtaking the bundled data by more than the
two synchronizer stages allow for.

No scan chain may end on a synchronizer first stage. These are
u_regport.request_sync.stage, u_regport.low_sync.stage and
u_clkgen.sync_rst_in.stage.
