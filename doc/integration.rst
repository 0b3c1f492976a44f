..
   ==========================================================================
   integration.rst  Notes for placing zsp in the chip
   ==========================================================================

==================================================
Lefkada-ZSP zoom spectrometer: integration notes
==================================================

1 Block
=======

``zsp`` is delivered as one flat hard block in IHP SG13G2 with nine SRAM
macros inside. Its core is about 3,145 um wide, and its height follows from
the cell area of the first synthesis (about 2,130 um by the estimate of the
budgets, doc/budgets.rst, section 5). The block uses Metal1 to Metal5 for
signals and Metal5 and TopMetal1 for its supply grid. TopMetal2 over the
block belongs to the chip. The block has one supply domain, VDD and VSS, at
1.20 V nominal.

Everything that the ports and registers do is defined in the interface
specification (doc/interface.rst). These notes cover what the chip must
provide around the block.

2 Pins
======

Each interface has its own edge of the block, in the order of the data flow.
The pins are listed below. Their exact positions and layers are in the LEF.

=====  ===============================================  ===  ===  ===============================
Edge   Pins                                             In   Out  Placement
=====  ===============================================  ===  ===  ===============================
West   smp_data[31:0], smp_chan[3:0], smp_valid,        38   0    beside the selector, lower west
       smp_sync                                                   edge
East   spec_valid, spec_power[31:0], spec_window[2:0],  1    46   at the spine, middle of the
       spec_bin[9:0], spec_ready                                  east edge
North  reg_addr[7:0], reg_write, reg_wdata[31:0],       42   34   above the register port, west
       reg_req, reg_rdata[31:0], reg_ack, reg_irq                 end of the north edge
South  clk_in, scan_clk, rst_n, scan_en, scan_in[7:0],  12   8    in and beside the gap between
       scan_out[7:0]                                              macro columns 2 and 3
=====  ===============================================  ===  ===  ===============================

clk_in enters at the foot of the gap between columns 2 and 3, and its trunk
runs straight up to the clock root. Every signal pin has a buffer inside the
block. The block is timed with a sg13g2_buf_4 driving each input and a load
of 20 fF on each output, so the chip's drivers must be at least that strong
and its loads no larger.

3 Supply
========

VDD and VSS come out as vertical TopMetal1 straps, which are the block's
supply pins. The block's static drop is signed off at 3% of the supply
(36 mV) on each rail, fed only where the chip's TopMetal2 straps cross those
pins. The chip must run VDD and VSS straps on TopMetal2 horizontally across
the block at a pitch of 302.4 um or less for each net, and connect each one
to every TopMetal1 pin of the same net that it crosses. The 3% is the
block's share of the drop. Whatever the chip loses in its own grid, bumps
and package above those crossings adds to it, and must fit the chip's
budget. The block puts no metal of its own on TopMetal2.

4 Clocks and port timing
========================

clk_in is the only functional clock pin (120 MHz). The block divides it into
clk_div2 and clk_div4 internally, and no divided clock leaves the block.
scan_clk (25 MHz) is used only in shift mode and is asynchronous to clk_in.
Every port on clk_in is timed on rising edges.

The port budgets of the block count from the mean arrival of clk_in at its
own port registers, not from the clk_in pin. That arrival is the block's
insertion delay after the pin edge, at most 2.7 ns at the slow corner by the
specification and about 2.5 ns by the estimate of the budgets. The Liberty
models carry the real figure for each corner. The chip should therefore
clock the filterbank and the packetizer so that their registers see the edge
when the block's port registers do, by driving the block's clk_in pin
earlier by the block's insertion delay. The outside part of each port's
budget is given below, from that common edge.

==============  =========  ==============  ==============  ======================================
Port            Clock      Outside, max    Outside, min    Meaning
==============  =========  ==============  ==============  ======================================
smp_*           clk_in     3.8 ns          0.3 ns          filterbank clock to output and wire
spec_ready      clk_in     4.2 ns          0.0 ns          packetizer clock to output and wire
spec_*          clk_in     4.6 ns          0.0 ns          wire and the packetizer's setup
scan_in         scan_clk   10 ns           0.0 ns          tester side, shift mode only
scan_out        scan_clk   10 ns           0.0 ns          tester side, shift mode only
reg_*           none       (section 5)     (section 5)     asynchronous, four-phase
==============  =========  ==============  ==============  ======================================

A minimum of 0.0 ns on an output means that the block's outputs do not
change before the common edge. Any hold time of the packetizer's registers
must be covered by the wire between them. The setup uncertainty of clk_in is
0.25 ns and its hold uncertainty 50 ps.

5 Register port
===============

The register port has no clock. The processor may run on any clock,
unrelated to clk_in, provided it keeps the contract below.

1. The processor sets reg_addr, reg_write and, for a write, reg_wdata, and
   then raises reg_req. These bundled inputs must be valid at the block's
   pins no later than reg_req rises there, and held until the processor
   sees reg_ack high. The block samples them at least one clk_div4 period
   (33.3 ns) after reg_req reaches its synchronizer, over internal paths of
   at most 15 ns. This leaves about 18 ns of margin for skew in the chip's
   wiring between the bundled inputs and reg_req.
2. The block raises reg_ack three to four clk_div4 cycles after reg_req
   (100 to 133 ns), plus its pin delays. reg_rdata is loaded one clk_div4
   period before reg_ack rises and is held until the next access. Both
   outputs are bounded at 15 ns inside the block, so at the block's pins
   reg_rdata is stable at least 33.3 - 15 = 18.3 ns before reg_ack rises.
   The processor can take reg_rdata as soon as it sees reg_ack high if the
   chip's wiring delays reg_rdata by no more than 18 ns beyond reg_ack.
3. The processor lowers reg_req, and the block then lowers reg_ack. The
   processor must see reg_ack low before its next request.

reg_irq is a level that changes on clk_div4, and the processor must
synchronize it. After a reset the block performs no request that was open
when the reset began. It waits for reg_req to be low before it accepts the
next one.

6 Reset
=======

rst_n is asynchronous and active low. It must be low for at least 16 clk_in
cycles with clk_in running. Its release is synchronized inside the block for
each of the three clocks, so the chip need not align it to clk_in. The block
accepts transfers about 8 clk_in cycles after rst_n rises. Until then
smp_valid is ignored, spec_valid is low and reg_ack is low. The three clock
domains share rst_n, and none of them can be reset alone. The SRAMs keep
their contents through a reset, and nothing depends on them afterwards.

7 Scan
======

scan_en is a static mode pin. With scan_en at 1 the block is in shift mode,
every flop is clocked by scan_clk, the 8 chains run from scan_in[i] to
scan_out[i], every SRAM is disabled, and rst_n has no effect on the chains.
With scan_en at 0 the block is in func mode and scan_out is 0, since each
chain ends in an AND with scan_en ahead of its port. The chains are
stitched by placement, one vertical stripe of the core each, chain 0 at the
west edge. They hold 909 or 910 flops each, 7,274 in all, and none ends on
a synchronizer's first stage. A shift through every chain of the final
netlist is simulated by ``make scan-sim``.

scan_en switches the clock mux between clk_in and scan_clk, and its changes
are not timed. Both clocks must be stopped while scan_en changes. There is
no separately timed capture mode. A capture pulse is given on clk_in with
scan_en at 0, and the func-mode timing covers it at any rate up to 120 MHz.
The macros' BIST pins are tied off inside the block, so the chip has no test
access to the nine SRAMs through this block.

8 Hand-off
==========

The Makefile builds every hand-off view from a clean checkout into
build/views (``make views``). The views are listed below.

==========  ==============================================  ======================================
View        Contents                                        Variants
==========  ==============================================  ======================================
GDS         full layout, macros included                    one
LEF         abstract with pins, supply straps and           one
            obstructions
Liberty     timing model of the block from the routed       slow (1.08 V, 125 C), fast (1.32 V,
            database with its parasitics                    -40 C)
Netlist     final Verilog netlist, scan inserted            one
SPEF        extracted parasitics of the final layout        nominal extraction rules
SDC         the block's constraints as signed off           func and shift
Reports     crossing skew per crossing, idle against        one, from the sustained workload run
            full-load power
==========  ==============================================  ======================================

Each Liberty model is written in its own timer session, so that no setting
of another corner can reach it. The SDC of each mode names its own timing
exceptions with their written reasons, including the 15 ns maximum delay on
the register port.

9 Measured figures
==================

The figures of the routed block that matter at the top are given below,
from run full-5-eco with extracted parasitics at the slow corner unless
noted. The README gives every target with its run.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Die                                3,160.80 x 2,241.54 um
Standard cells                     87,165, 1.374 mm2 (fill aside)
clk_in insertion delay             4.20 ns mean, 4.78 ns latest sink
clk_div2, clk_div4 insertion       4.18, 4.28 ns mean
Staging SRAM clock                 about 1.8 ns before the registers (useful
                                   skew)
Scan chains                        8 of 909 or 910 flops
=================================  ==========================================

Insertion delay misses its targets of 2.7 and 3.2 ns. A top that balances
its own tree to this block must allow for about 4.2 ns from the clk_in pin
to the block's registers at the slow corner (1.75 ns at the fast corner,
the sign-off's mean register arrival).
