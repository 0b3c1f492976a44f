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
The samples enter on the west edge beside the selector, and the spectra
leave on the east edge at the spine. The register port is placed at the
north edge above the combs and FIR, and the clocks, reset and scan pins
share the south edge at the gap between macro columns 2 and 3. The pin
groups are listed below with their positions in the LEF view of run
base-eco of 0a4a2e9, whose signal pins have the layers and rectangles of
release 1.8's. A span gives the lowest and highest coordinate of the group's
pin shapes along its edge, from the die origin at the lower left corner
(x on the north and south edges, y on the west and east edges). The budget
is the outside part of a clocked port's delay, counted from the common edge
of section 4, or the bound inside the block for the register port and
rst_n.

=============  ===========  =====  ======  ======================  ==========================================
Pins           Direction    Edge   Layer   Span (um)               Budget
=============  ===========  =====  ======  ======================  ==========================================
smp_*          38 in        West   Metal3  y 259.04 to 819.52      3.8 ns max, 0.3 ns min on clk_in
spec_*         46 out,      East   Metal3  y 875.60 to 1,027.00    4.6 ns max, 0.0 ns min on clk_in
               1 in                                                (spec_ready 4.2 ns max, 0.0 ns min)
reg_*          42 in,       North  Metal2  x 637.82 to 710.02      15 ns inside the block, pin to register
               34 out                                              and register to pin (section 5)
clk_in         1 in         South  Metal2  x 1,588.65 to 1,588.95  8.333 ns period (120 MHz)
scan_clk       1 in         South  Metal2  x 1,577.66 to 1,577.86  40 ns period (25 MHz), shift mode only
rst_n          1 in         South  Metal2  x 1,618.94 to 1,619.14  8.333 ns pin to the reset synchronizer
scan_en        1 in         South  Metal2  x 1,582.46 to 1,582.66  none, static mode pin
scan_in[7:0]   8 in         South  Metal2  x 1,570.94 to 2,292.10  10 ns max, 0.0 ns min on scan_clk
scan_out[7:0]  8 out        South  Metal2  x 1,571.90 to 2,291.14  10 ns max, 0.0 ns min on scan_clk
=============  ===========  =====  ======  ======================  ==========================================

Every signal pin is a shape 0.20 um wide and 0.72 um deep at the die edge,
apart from clk_in, which is 0.30 um wide and 1.00 um deep. The pin script
keeps each group inside its own range of the edge, which follows from the
macro placement, and the placer picks the positions within it. A new
placement can move a pin within its range, and the chip must take the
positions from the LEF view of the final database.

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
specification and 2.44 ns in run base-eco of 0a4a2e9 (the mean arrival at
the clk_in registers at max RC, 2.33 ns at the 84 port registers; 1.05 and
1.00 ns at the fast corner). The Liberty views carry the figure of
each corner. The chip should therefore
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
next one, and a low of any length counts, down to half a clk_in cycle.

6 Reset
=======

rst_n is asynchronous and active low. It must be low for at least 16 clk_in
cycles with clk_in running. Its release is synchronized inside the block by
one synchronizer on clk_in, which releases all three clocks' flops, so the
chip need not align it to clk_in. All three
domains leave reset on the second rising edge of clk_in after rst_n rises.
Until then smp_valid is ignored, spec_valid is low and reg_ack is low. The three clock
domains share rst_n, and none of them can be reset alone. The SRAMs keep
their contents through a reset, and nothing depends on them afterwards.

7 Scan
======

scan_en is a static mode pin. With scan_en at 1 the block is in shift mode,
every flop is clocked by scan_clk, the 8 chains run from scan_in[i] to
scan_out[i] and every SRAM is disabled. rst_n must be high while the chains
shift, because it clears the flops of the reset synchronizer, which are in
the chains. With scan_en at 0 the block is in func mode and scan_out is 0, since each
chain ends in an AND with scan_en ahead of its port. The chains are
stitched by placement, one vertical stripe of the core each, chain 0 at the
west edge. In run base-eco of 0a4a2e9 chain 0 holds 920 flops and the
others 921, 7,367 in all, and none ends on a synchronizer's first stage. A shift through every chain
of the final netlist is simulated by ``make scan-sim``.

zsp_shift.sdc holds scan_en at 1 by case analysis and also disables the
arc from scan_en (pin B) to the output of each scan-out AND gate,
scan_out_gate_0 to scan_out_gate_7. The timer otherwise merged the slow
transition of that constant input (0.78 ns) into the gate's output slew
for the latest scan_out arrivals only, 12.5 ps on scan_out[1] at the slow
corner, which no single Liberty arc can hold. A chip that times the block
flat in shift mode should keep that line, or it will read the latest
scan_out[1] arrival 12.5 ps later than the views give.

The shift order of each chain is written from the final netlist by
``make views``, into build/views as zsp_scan_chain_0.txt to
zsp_scan_chain_7.txt. A file starts with one comment line and then lists
scan_in[i], the flops from the one fed by scan_in[i] to the one driving
scan_out[i], and scan_out[i], one to a line. The fields of a flop line are
given below.

=====  ==============================================================
Field  Contents
=====  ==============================================================
1      instance name in the netlist
2      scan input pin (SCD)
3      output pin that feeds the next flop or scan_out[i] (Q)
4      net on that output pin, as named in the netlist
5      ``inverted`` where the flop holds the complement of the bit
       shifted in at scan_in[i], absent otherwise
=====  ==============================================================

The scan_out[i] line carries the same mark when the chain as a whole
inverts. No flop or chain of run base-eco of 0a4a2e9 is inverted, and every flop
feeds the next through Q. ``make views-check`` walks each file through
zsp.v in shift mode. It fails unless every line leads to the next, there
are exactly 8 files, and every scan flop of the netlist is listed.

scan_en switches the clock mux between clk_in and scan_clk, and its changes
are not timed. Both clocks must be stopped while scan_en changes. There is
no separately timed capture mode. A capture pulse is given on clk_in with
scan_en at 0, and the func-mode timing covers it at any rate up to 120 MHz.
The macros' BIST pins are tied off inside the block, so the chip has no test
access to the nine SRAMs through this block.

8 Hand-off
==========

``make views`` builds every hand-off view from the final database into
build/views, and the LEF, Liberty and SDC views are committed under views/
(section 10). The Liberty views are written from the routed block with its
extracted parasitics, and the SDC of each mode names its own timing
exceptions with their written reasons, including the 15 ns maximum delay on
the register port. Fill is the flow's plain filler cells only. No metal
or Activ fill is drawn, and density is left to the chip. The kit's density
deck on the block's GDS gives Activ 29.7%, Metal1 26.8%, Metal2 19.6%,
Metal3 22.3%, Metal4 21.7%, Metal5 10.1%, TopMetal1 5.9% and TopMetal2 0%,
against minimums of 35% (25% on the top metals), so the chip must fill
inside the block's outline too (runs/extra_drc.rst). The block's
extraction and timing hold no fill, so that fill adds wire capacitance
which the sign-off did not see. The sign-off passes on
the delivered layout (SIGNOFF PASS on run base-eco of 0a4a2e9), and so
do the project's own checks that ``make signoff`` runs; the README lists
the open items.

9 Measured figures
==================

The figures of the routed block that matter at the top are given below.
The clock figures come from ``make clock-figures`` on run base-eco of
commit 0a4a2e9 (release 1.9) with its extraction at max RC for the slow
corner and min RC for the fast one, and the others from the sign-off of
the same run, at the slow corner unless noted. The README gives every target with its run.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Die                                 3,160.80 x 2,245.32 um (7.10 mm2)
Standard cells                      76,724 (the sign-off's placed_cells),
                                    1.157 mm2 of cell area
Utilization, cells and macros       57.0% of the core (outline sized at 52%)
clk_in insertion delay              2.442 ns mean, 2.627 ns latest sink
clk_div2 insertion delay            2.397 ns mean, 2.563 ns latest sink
clk_div4 insertion delay            2.367 ns mean, 2.576 ns latest sink
Insertion delay at the fast corner  1.05, 1.02 and 1.00 ns mean
Skew within a clock                 0.379, 0.332 and 0.504 ns
Workload power                      41.56 mW, 10.82 mW of it in the clock
                                    tree and 12.24 mW in the macros
Idle standard-cell power            2.17 mW, 6.74% of the workload's
Static IR drop                      1.21 mV (0.10%) of the 3% share, VDD
==================================  ==========================================

Every flop and SRAM clock pin sits behind a root gate at the spine, a
trunk of sg13g2_buf_16, one leaf gate (sg13g2_slgcp_1, 961 copies) and
one leaf buffer on a leaf net (1,784 leaf buffers, ``make cell-counts``). The buffers
below a closed leaf gate do not toggle. The block's clock input sees the
scan clock mux only, so the chip's tree drives one pin per clock port as
before.

The four named crossings are listed below with the largest latency
difference between a launch and a capture sink of the crossing's paths,
and the worst setup slack of those paths at the slow corner and hold slack
at the fast corner. A negative difference means that the capture sink is
clocked earlier. Every other path between sinks of two clocks is within
0.288 ns. The paths that end at a clock gate's enable, judged at the
gate's clock pin, are within 0.386 ns; the ECO put one buffer in front of
the clock pin of nine such gates (the gates of the selector's window
copies, whose enable is the window start decided from the register port's
configuration, and three clk_div2 gates enabled from other clocks).

=============================  =======  ===========  ==========
Crossing                       Diff     Setup slow   Hold fast
=============================  =======  ===========  ==========
configuration into the NCO     0.208    5.177        0.204
integrators to combs           -0.335   2.693        0.157
FFT unload to the accumulator  -0.235   1.379        0.220
accumulator to readout         0.406    1.024        0.215
=============================  =======  ===========  ==========

All figures are in ns. The crossing limit is 0.5 ns. A chip tree that
balances to this block should allow for 2.3 ns from the clk_in pin to the
block's registers at the slow corner and 1.0 ns at the fast corner.

10 Views
========

``make views`` writes every hand-off view from one final database into
build/views. The database is the ECO variant's 6_final.odb unless
VIEWS_ODB names another, whose SPEF and GDS must lie beside it, and
VIEWS names another folder. The views are listed below.

===========================  ================================================================
File                         Contents
===========================  ================================================================
zsp.gds                      layout, a copy of the database's GDS
zsp.lef                      abstract with every pin on its own layer, each signal pin with
                             its antenna figures, and Metal1 to TopMetal1 blocked over the
                             whole die
zsp_slow.lib, zsp_fast.lib   timing model at 1.08 V and 125 C, and at 1.32 V and -40 C
zsp.v                        netlist without fill, taps and antenna diodes
zsp_power.v                  the same netlist with VDD and VSS on every cell
zsp.spef                     parasitics of the flow's own extraction
zsp_func.sdc, zsp_shift.sdc  the block's constraints of each mode
zsp_spares.txt               every spare cell with its cell, cluster, origin and orientation,
                             and its cluster's centre (section 12)
===========================  ================================================================

The LEF, Liberty and SDC views and the spare list are committed under
views/, and the sign-off compares the first three with the ones just
built. ``make views-update``
copies a new set there. Both SDC views source the sign-off's helper for
the mean clock arrival (/opt/signoff/sdc.tcl), so they are read only where
it is installed. A chip that times the block through its Liberty view
needs neither.

10.1 Antenna figures
--------------------

OpenROAD's abstract gives the pins no antenna figures, so a chip router or
antenna checker reading it would see no gate behind an input and no
diffusion behind an output. ``scripts/views_antenna.py`` adds them to every
signal pin of zsp.lef from the final database, in the form of the kit's
SRAM abstracts:

===========================  ==================================================
LEF statement                Figure
===========================  ==================================================
ANTENNAPARTIALMETALAREA      metal of the pin's net inside the block, per layer
ANTENNAPARTIALCUTAREA        cuts of the pin's net inside the block, per layer
ANTENNADIFFAREA              diffusion on the net: the driving cell's output
                             and any antenna diode
ANTENNAMODEL OXIDE1,         gate area of the cells on the net
ANTENNAGATEAREA
===========================  ==================================================

Gate and diffusion are given on the pin's layer (Metal2 or Metal3). Where
the net inside the block climbs above the pin's layer, its diffusion joins
the pin only through that higher metal, so it is given on the highest
layer that the net uses. A checker then counts that protection no earlier
than the layout gives it. Inputs whose net the block's own antenna repair
left without a diode have gate area and no diffusion: the chip's router
must protect the wire that it brings to them, as it does for a cell input.
clk_in has 224 um2 of Metal4 inside the block between its pin and its
first gate, which the chip's antenna check of that net must count.

10.2 Timing model
-----------------

Each Liberty view holds the port figures of the block's own timing at its
corner, with the extracted parasitics and the constraints of each mode. The
arcs to clk_in come from the func mode and those to scan_clk from the shift
mode. Registers on clk_div2 and clk_div4 are referred to clk_in through
their gates, so the register port and rst_n have setup and recovery
constraints against clk_in. scan_en has no arc, since its changes are not
timed.

Every figure counts from the block's pins. The mode constraints drive
each input through a buf_4, the clock pins too, and the chip times its own
drivers into the view's pin capacitances, which hold the block's wire
behind each pin. So the clock pins are timed undriven, from a sharp edge,
and each data input is timed with the transition that the buf_4 gives at
its pin but without the buf_4's delay (``scripts/views_timing.tcl`` times
each corner and mode twice, first to take those transitions). That delay
is large where a pin's net is long inside the block: up to 237 ps at the
slow corner on reg_wdata[30] (263 fF), 232 ps on reg_addr[5] and 155 ps on
spec_ready in run clk-3-eco4. Release 1.1's views kept it in the setup and
hold figures, so a chip that timed its own driver counted it twice.

The setup, hold and recovery constraints include the block's OCV, with late
data and an early clock for setup and the reverse for hold, because a
derate at the chip does not reach a constraint. The clock tree paths are
nominal, and the chip must derate them and the clock-to-output delays with
the block's 5% like any cell. A Liberty arc holds one delay, and the
block's latest and earliest arrivals at an output do not keep the derates'
ratio exactly, so each clock-to-output delay is the one whose derated
values come equally near both: (latest + earliest) / (1.05 + 0.95). Each
output table keeps the load points, slews and pin capacitance of the
timer's own model, and is moved to give that delay at the 20 fF load that
the block was timed with.

The 15 ns bound of the register port counts from pin to register without
the clock, which a Liberty arc cannot express. Its setup figure in the view
is that delay less the clk_div4 insertion delay, and the bound itself stays
in the SDC.

The flow's own abstract step was not used for the Liberty views. The
timer's model that it writes takes no derate into its figures, which makes
the setup and hold of smp_* up to 0.23 ns optimistic at the slow corner.
It has no arc into the divided domains, so the register port has no timing
at all, and it makes VDD and VSS signal pins.

10.3 Read-back checks
---------------------

``make views-check`` reads every view back as listed below. It must be
given the VIEWS_ODB and VIEWS of the make views run, since it compares
with that database and reads that run's block figures. Each check prints
one PASS or FAIL line per item, and the target fails on any FAIL.

========  ================================================  ===============================================
View      Read back                                         Passes when
========  ================================================  ===============================================
LEF       into OpenROAD with the kit's technology LEF,      the outline is the die, the pins and their
          against the final database                        directions are the block's ports, each pin shape
                                                            lies on the layer and at the place of the
                                                            block's pin, Metal1 to TopMetal1 are blocked
                                                            over the die with TopMetal2 free, and each
                                                            signal pin's antenna figures, as OpenROAD's
                                                            LEF reader gives the gate and diffusion areas
                                                            and as the LEF states the partial areas, are
                                                            those of the database within 0.0001 um2
Liberty   into OpenROAD with the kit's LEF and the block    every arc of the block comes back within 5 ps,
          LEF, the block as the only cell of a wrapper,     no arc is missing or added, and no port has
          timed with the block's derates, once per corner   negative slack against its budget on the view
          and mode
Netlists  both netlists                                     the same cells and signal pins, and every cell
                                                            on VDD and VSS in zsp_power.v
Netlist   the bench's registers and rate2x4 runs on zsp.v   BENCH PASS in both runs
========  ================================================  ===============================================

The bench runs start from zero, because the cell models written from the
Liberty take an asynchronous reset only on its falling edge. The sign-off
runs the bench from random starts on its own copy of the final netlist.
The GDS and SPEF views are copies of the flow's files and are not read back
here. The sign-off checks the GDS against the database and extracts its
own parasitics.

``make views-check-bad`` runs each check on a damaged copy and fails unless
the check fails on the damage: a LEF without reg_irq, with one shape of
smp_valid moved and without the gate area of reg_req, a slow Liberty view with the setup of smp_valid 9 ns
later, the clock-to-output delay of spec_valid 0.5 ns longer and the hold
arc of scan_in[0] removed, a supply netlist with one VDD pin removed, and a
netlist with the buffer ahead of reg_ack fed a constant.

10.4 Results
------------

The views of release 1.9, written from run base-eco of 0a4a2e9 by ``make
views``, read back with the worst slacks below (``make views-check``), for
each port group against its budget on the Liberty view.

===========  =========  ========  =========  =========
Ports        Check      Clock     Slow (ns)  Fast (ns)
===========  =========  ========  =========  =========
smp_*        setup      clk_in    +2.386     +3.592
smp_*        hold       clk_in    +0.416     +0.305
spec_ready   setup      clk_in    +1.863     +3.124
spec_ready   hold       clk_in    +1.193     +0.341
spec_*       setup      clk_in    +2.101     +2.977
spec_*       hold       clk_in    +0.543     +0.212
reg_*        bound      clk_in    +2.296     +10.315
rst_n        recovery   clk_in    +7.845     +8.132
scan_in      setup      scan_clk  +25.958    +27.726
scan_in      hold       scan_clk  +1.081     +0.394
scan_out     setup      scan_clk  +26.330    +27.896
scan_out     hold       scan_clk  +1.343     +0.480
===========  =========  ========  =========  =========

The input slacks count from the pin, without the constraints' buf_4 delay
(section 10.2). Every item passed: the LEF with its antenna figures, both
Liberty views with 1,109 arcs each within 5 ps of the block, the supply
netlist, both bench runs and the scan chain order files.

11 Decoupling capacitance
=========================

The block carries its own decoupling capacitance in the standard-cell rows,
as sg13g2_decap_8 and sg13g2_decap_4 cells between VDD and VSS. They are
placed by need after the last repair of the global-route stage and before
detailed routing, so the router sees them, and they are locked. Plain fill
takes the remaining sites after routing. No decap cell stands in a macro
halo or in the blocked part of a channel, and no tile has more than 80% of
its free sites filled with decap, so that repair cells and antenna diodes
still find room. The ECO stage removes a decap cell only where it lies in
the window of a new or resized cell.

The capacitance of a cell is the thin-oxide gate capacitance of its two
transistors, from the kit's transistor sizes and the oxide thickness of the
kit's models (2.24 nm nMOS, 1.97 nm pMOS). That gives 48.0 fF for
sg13g2_decap_8 and 24.0 fF for sg13g2_decap_4. It is the full oxide
capacitance, so the capacitance under bias is somewhat lower, and the
cells' channel resistance limits them at high frequency.

The need is set by the rising edge that clk_in, clk_div2 and clk_div4 share
every fourth clk_in cycle. That edge switches one cycle's charge of each
domain, and its switched capacitance is

    C = (P_in + 2 P_div2 + 4 P_div4) / (f_in x V^2)

with f_in = 120 MHz, V = 1.20 V and each domain's standard-cell power at
the sign-off's workload (typical corner, macros excluded). A data cell
belongs to the slowest clock that launches the data at its outputs, and a
cell of the clock network to the fastest clock that reaches it. The
specification requires decap of at least 10 times C over the block, so that
the edge's charge taken from the decap alone drops the supply by at most a
tenth.

11.1 Block figures
------------------

The block's figures from ``make decap-report`` on run base-eco of
commit 0a4a2e9 are given below, with the power of that run's
sign-off.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
sg13g2_decap_8                         60,832 cells, 2,919.7 pF
sg13g2_decap_4                         12,550 cells, 301.2 pF
Decap capacitance                      3.221 nF
P_in + 2 P_div2 + 4 P_div4             48.93 mW
Switched capacitance of the edge, C    283.2 pF
Decap against C                        11.37 times (at least 10)
Decap cells removed by the ECO         2,641 for 771 new or resized cells
=====================================  ==========================================

11.2 Figures by region
----------------------

The table below gives the decap and the edge's share of C for each region
of the floorplan, for the chip's dynamic analysis. The regions are
rectangles in die coordinates: the logic between the macros of each
column, and the three channels between the columns over the whole die
height. A cell counts in the region of its origin. The power is the
region's standard-cell power at the workload, and a region with less than
0.1% of C is given no ratio.

==============================  ============  ============  ==========  ===============  =====  ==========
Region                          x (um)        y (um)        Decap (pF)  Edge share (pF)  Ratio  Power (mW)
==============================  ============  ============  ==========  ===============  =====  ==========
column 1, staging to state_cic  0 to 721      227 to 907    681.4       51.2             13.3   8.85
column 1, above state_fir       0 to 721      1192 to 2245  653.9       71.7             9.1    6.04
channel 1 to 2                  721 to 776    0 to 2245     97.1        11.5             8.5    1.30
column 2, frame0 to frame1      776 to 1561   634 to 1610   933.7       81.8             11.4   8.08
channel 2 to 3                  1561 to 1617  0 to 2245     45.3        4.5              10.1   0.42
column 3, below fftbuf0         1617 to 2302  0 to 423      3.1         0.0              -      0.00
column 3, fftbuf0 to fftbuf1    1617 to 2302  809 to 1436   438.6       38.7             11.3   3.32
column 3, above fftbuf1         1617 to 2302  1822 to 2245  2.6         0.0              -      0.00
channel 3 to 4                  2302 to 2358  0 to 2245     32.9        1.3              25.2   0.11
column 4, acc0 to acc1          2358 to 3161  634 to 1610   332.3       22.5             14.8   1.16
block                           -             -             3220.9      283.2            11.4   29.27
==============================  ============  ============  ==========  ===============  =====  ==========

Each 250 um tile is reported in the same way (build/decap/tiles.tsv), and
the tiles are not held to the limit of 10. A tile whose need passes its 80%
share of free sites has the rest of its need placed in the tiles up to four
tiles away, so a hot tile draws on the decap of its neighbours through the
rails. In run base-eco of 0a4a2e9, 53 tiles hold at least 0.1% of C. The
lowest is tile 3,4 (x 750 to 1,000 um, y 1,000 to 1,250 um) at 5.40
times, and 28 other tiles are below 10 times and hold 69.5% of C.

12 Spare cells
==============

The base layers hold 78 clusters of spare cells for a later metal-only
change, which keeps every cell of the base layers in place and wires new
logic on Metal1 to Metal4 and their vias, so that Metal5 and TopMetal1 are
held. Each cluster holds 20 cells (doc/floorplan.rst section 8.1): two
each of sg13g2_nand2_2, sg13g2_nor2_2 and sg13g2_inv_2, one each of
sg13g2_nand3_1, sg13g2_a21oi_2, sg13g2_o21ai_1, sg13g2_mux2_2,
sg13g2_xor2_1, sg13g2_buf_4, sg13g2_slgcp_1 and sg13g2_sdfrbp_1, five
sg13g2_tielo and one sg13g2_tiehi. No cluster stands in a channel or a
macro halo. Every logic cell lies within 200 um (Manhattan) of a
cluster's centre, the farthest (_175489_ at (781.7, 1510.1) um) 194.3 um
from spare_r08_c04.

.. image:: images/spares.png

The view zsp_spares.txt (``make views``, ``scripts/spare_list.tcl``) lists
every spare with its cell, cluster, origin and orientation, and the
centre of its cluster. Instance names follow spare_rRR_cCC_KIND_I, where RR
and CC are the cluster's row and column on the planner's lattice of 190 um, so a change finds the clusters near a point by name or by
the list.

A change uses a spare in this way.

1. Pick the nearest cluster whose cell of the needed kind is free, from
   zsp_spares.txt.
2. Disconnect the spare's inputs from the cluster's tie net
   (spare_rRR_cCC_low_K) and connect them, and its output, to the nets of
   the change. An input that the change does not use stays on the tie.
3. For a new register, take the cluster's sg13g2_slgcp_1 as its leaf gate:
   its CLK goes to a leaf-buffer net of the register's clock tree and its
   GATE to the enable, and its GCLK drives the register's CLK. RESET_B goes
   to the reset of the register's domain, D to the new logic, and SCE and
   SCD stay tied low, so the register stays out of the chains. Its clock
   pin then adds one sink to the tree, whose latency the change must
   check against the skew and crossing limits.
4. Route the changed nets on Metal1 to Metal4 only, and run the sign-off
   with a [frozen] table that holds the base layers.

The spare register is not do-not-touch, and every other spare, its ties
included, is. Every spare register holds reset (Q at 0 in the four-state
check), draws no clock power and is in no tree and no chain.
