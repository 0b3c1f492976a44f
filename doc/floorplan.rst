..
   ==========================================================================
   floorplan.rst  Floorplan, pins and power grid of the zoom spectrometer
   ==========================================================================

==========================================
Lefkada-ZSP zoom spectrometer: floorplan
==========================================

1 Design
========

The block is one flat core with nine SRAM macros in four columns, in the
order of the data flow from west to east: front end, frame buffers, FFT
buffers and accumulators. The pin edge of every macro faces a central
east-west spine, which carries the frame and FFT traffic, since the macros
block Metal1 to Metal4 and Metal5 runs east-west. Logic fills the spaces
between the macros, and the channels between the columns carry the
north-south routes and the clock trunk.

The flow scripts find every macro by its kit master and the name of its
wrapper, and derive all positions from the core and the macros' LEF sizes.
The figures below are those of the placed run of section 9.

.. image:: images/placed.png

2 Outline
=========

The core width is set by the four columns, and its height by the measured
cell area A of synthesis (ABC's buffers excluded, since the floorplan
removes them) at a utilization of 52% with the macros:

    H = (2.838 mm2 + A) / (0.52 x W)

The outline is computed by ``flow/scripts/outline.tcl`` from the
synthesized netlist, so it follows the RTL. Its parts are these.

=============================  ==============  ======================================
Item                           Value           Origin
=============================  ==============  ======================================
Macro area                     2,838,052 um2   nine macros, LEF sizes
Column widths                  2,957.28 um     702.83 + 784.48 + 685.49 + 784.48
Channels                       3 x 56.00 um    between columns
Edge keep-out                  2 x 10.08 um    west and east core edges
Core width W                   3,145.44 um     6,553 sites of 0.48 um
Cell area A                    799,445 um2     53,747 cells without buffers (run
                                               full-5)
Core height H                  2,226.42 um     589 rows of 3.78 um
Die                            3,160.80 x      core plus 7.68 um (x) and 7.56 um (y),
                               2,241.54 um     7.09 mm2
Aspect ratio                   1.410           limit 1.6
=============================  ==============  ======================================

The ratio stays at or below 1.6 for any A above 0.38 mm2.

3 Macro columns
===============

Every macro is placed at an exact location on the site grid (0.48 um from
the core's west edge) and on a row boundary (3.78 um), and is locked. R0
puts the pins on the south edge and MX on the north edge. The placements
are given below in die coordinates.

==========  ==================================  ======  =========  =========  ======
Column      Macro (kit master)                  Orient  x (um)     y (um)     Height
==========  ==================================  ======  =========  =========  ======
1           staging (2P_512x32)                 MX      17.76      7.56       219.77
1           state_cic (2P_256x32)               R0      17.76      907.20     136.97
1           state_fir (2P_256x32)               MX      17.76      1,054.62   136.97
2           frame0 (1P_2048x64)                 MX      776.16     7.56       626.70
2           frame1 (1P_2048x64)                 R0      776.16     1,640.52   626.70
3           fftbuf0 (2P_1024x32)                MX      1,616.64   438.48     385.37
3           fftbuf1 (2P_1024x32)                R0      1,616.64   1,451.52   385.37
4           acc0 (1P_2048x64)                   MX      2,357.76   7.56       626.70
4           acc1 (1P_2048x64)                   R0      2,357.76   1,640.52   626.70
==========  ==================================  ======  =========  =========  ======

The rules behind the positions are these. The south macros of columns 1, 2
and 4 sit on the core's south edge and the north ones on the highest row
below its north edge. state_cic starts on the row nearest 900 um, which
leaves the front end 680 um between staging and state_cic. state_fir starts
on the first row at least 10 um above state_cic, so their facing Metal4
supply pins stand 10.45 um apart. The FFT buffers leave 627.67 um for the
FFT engine, centred on the spine at y = 1,137.78 um. Column 3 stands
56.00 um from column 2, and the east column ends 10.88 um inside the core.

4 Halos and channels
====================

Each macro has a hard placement blockage around it: 18.9 um (five rows) on
its pin edge, which keeps the pin escape routes free, and 10.08 um on the
other edges. The blockage between state_cic and state_fir covers the whole
gap between them. Where macros face each other across a channel, the rest
of the channel (35.4 to 35.8 um) has a soft blockage, so that the placer
leaves it to the north-south routes and the clock trunk while the tree and
repair can still put buffers there. The channel between staging and frame0
ends at the core's south edge: a cell in its foot would lie beyond the
reach of every spare cluster (section 8.1), since clusters stand outside
the channels. Repair put two scan_out repeaters there in run base-eco of
899bab3, 385 um from the nearest cluster. A channel that ends at the core
edge is therefore blocked hard farther than 100 um from its open end (y
7.56 to 127.33 um for that channel), and only the 100 um near its mouth is
soft. The stock macro placer refuses to run with these blockages, so
``flow/scripts/keepout.tcl`` adds them after it.

5 Clock root
============

The clock mux and the root gates cg_in, cg_div2, cg_div4 and cg_free_root
are placed side by side and fixed where the channel between columns 2 and
3 meets the spine, at x = 1,569.60 to 1,607.52 um and y = 1,118.88 um.
The row above holds the always-on gate cg_free_unit, the two divider
flops and the idle control flop, and the row below the sg13g2_buf_16
that drives the trunk of each of cg_in, cg_div2 and cg_div4. clk_in
enters at the foot of the same channel, so its trunk runs straight north.
In the first placement without this, the mux followed its pins to the
south edge and the root gates stood 100 um west of the channel.

6 Pins
======

The pins are assigned to edges by port prefix and placed by the flow's pin
placer within the regions below, after a first placement without them.
Inputs and outputs are placed on Metal3 on the west and east edges and on
Metal2 on the north and south edges.

=====  ======================================  ====  ==================================
Edge   Ports                                   Pins  Region (die coordinates, um)
=====  ======================================  ====  ==================================
West   smp_*                                   38    y 246 to 888, between staging and
                                                     state_cic beside the selector
East   spec_*                                  47    y 653 to 1,621, the spine between
                                                     acc0 and acc1
North  reg_*                                   76    x 28 to 710, above state_fir and
                                                     the register port
South  clk_in, scan_clk, rst_n, scan_en,       20    clk_in at x 1,588.80; the rest
       scan_in[7:0], scan_out[7:0]                   from x 1,570.72 to 2,292.05, in
                                                     the channel and under fftbuf0
=====  ======================================  ====  ==================================

The placer put the pins of the run of section 9 at y 255.8 to 888.3 (west),
y 888.3 to 1,038.7 (east), x 637.9 to 709.9 (north) and x 1,571.0 to
1,669.0 (south).

7 Power grid
============

The grid has one domain, VDD and VSS. The macros' VDD!, VDDARRAY! and VSS!
pins are connected to VDD and VSS. Its layers are these.

=========  ===========  =======  ==========  ====================================
Layer      Direction    Width    Pitch       Use
=========  ===========  =======  ==========  ====================================
Metal1     horizontal   0.44 um  3.78 um     rails under the rows
Metal5     horizontal   3.0 um   30 um       straps over each macro, VSS 15 um
                                             from VDD
TopMetal1  vertical     2.2 um   75.6 um     core straps over the whole die height,
                                             offset 13.6 um, the block's supply pins
TopMetal2  none                              left to the chip
=========  ===========  =======  ==========  ====================================

The rails join the TopMetal1 straps through via stacks, and the Metal5
straps join the macros' Metal4 pins below and the TopMetal1 straps above.

The VDD! pins of a macro reach only 47.05 um (two-port) or 38.83 um
(2048x64) in from its pin edge, and VDDARRAY! starts 53.41 um or 45.47 um
in. The strap pitch of 30 um is below that reach, and each macro's offset
puts one VDD strap inside the VDD! pins and the next one clear of the gap
before VDDARRAY!, where it would touch only the pin ends. With 0.5 um of
clearance the first VDD strap lies between 25.41 and 45.05 um from the pin
edge of a two-port macro and between 17.47 and 36.83 um for a 2048x64, and
the grid script puts it in the middle of that range.

=========================  ===================  ==================================
Macro                      First VDD strap      Metal5 offset from the macro's
                           from the pin edge    south edge
=========================  ===================  ==================================
two-port, R0               35.23 um             3.73 um
two-port, MX               35.23 um             fftbuf0 18.64, staging 3.04,
                                                state_fir 10.24 um
2048x64, R0                27.15 um             25.65 um
2048x64, MX                27.15 um             28.05 um
=========================  ===================  ==================================

For the static drop the grid is fed where the chip's TopMetal2 straps
cross the block's TopMetal1 pins. They are assumed at a pitch of 302.4 um
for each net, VDD from 75.6 um and VSS from 226.8 um above the core's south
edge. ``scripts/power_sources.py`` writes those points into the sign-off
configuration from the placed database.

8 Placement
===========

Every flop is swapped for its scan twin at the floorplan, before the grid is
built, with its scan enable on scan_en. Until the chains are stitched, each
scan input takes the flop's own output. Global placement is timing-driven
and routability-driven at a target density of 0.55, and the port buffers,
repair_design and detailed placement of the flow follow. Signals are routed
on Metal2 to Metal5, with global-route capacity margins of 0.65 on Metal2,
0.50 on Metal3 and 0.15 on Metal4 and Metal5, on tracks of 0.48 um across
and 0.42 um up, which match the cells' grid.

8.1 Spare cells
---------------

Spare cells stand in clusters for a later metal-only change. Each cluster
holds the kit cells below, 20 cells and 283.0 um2.

===================================================  =====  ====================================
Cells                                                Each   Use
===================================================  =====  ====================================
sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_inv_2          2      any logic function by combination
sg13g2_nand3_1, sg13g2_a21oi_2, sg13g2_o21ai_1       1      enables and qualifiers
sg13g2_mux2_2, sg13g2_xor2_1                         1      select and compare terms
sg13g2_buf_4                                         1      a long or heavy new net
sg13g2_slgcp_1                                       1      the leaf gate of a new register group
sg13g2_sdfrbp_1                                      1      a new register, scan-capable
sg13g2_tielo                                         5      the ties of the cluster's 33 inputs
sg13g2_tiehi                                         1      a high tie for the change
===================================================  =====  ====================================

Every spare input is tied low through a tielo of its own cluster, at most
eight to each tie, since the kit's Liberty limits every output to a
fanout of 8. Every other output is open. The spare register's clock, data,
scan and reset inputs are tied low, so it holds reset, is no sink of any
tree and is in no chain. Logic spares, the spare gate and the ties are
do-not-touch; the register is not, since the tree builder stops on a
do-not-touch register. Instances are named spare_rRR_cCC_KIND_I (lattice
row and column of the cluster, cell kind, index), and tie nets
spare_rRR_cCC_low_K.

``flow/scripts/spares.tcl`` creates the clusters after global placement,
and detailed placement legalizes them with the design. The places come
from ``flow/scripts/spare_plan.py``. The standard-cell region is the rows
less every blockage (macro halos and channels, which a change on Metal2 to
Metal4 cannot reach). The tree and repair may still place cells in the
soft channels after this step, so every point of them (on a 5 um grid) is
a place that a cluster must reach, as every logic cell is. Repair also
buffers the long nets between a pin and the cells that it serves, and may
put a repeater where the placement left the region empty, such as between
the south pins and fftbuf0's halo or between an SRAM's pins and the flops
that it feeds. Every point of the region on the two L-shaped paths from
each signal pin to each cell that it serves is therefore a place to reach
too, on a 5 um grid: from each block pin through the port buffer at the
pin, and from each macro signal pin, for pins whose net serves at most 16
cells. Clusters stand on a staggered lattice whose rows lie
one reach apart and whose clusters lie two reaches apart along a row, with
alternate rows offset by one reach, so that no point lies farther than the
reach from a cluster (Manhattan). A lattice point outside the region moves
to the nearest point of the region within 0.6 reach, clusters are added
where a logic cell is left farther, and a cluster whose logic cells are all
reached by others is dropped. The planner takes a reach of 190 um, which
leaves 10 um of the 200 um limit for legalization, and the lattice phase
(in steps of 25 um) that needs the fewest clusters. A logic cell that
global placement left on a blockage counts at the nearest point of the
region, where legalization moves it. On the global placement of run base
of 0a4a2e9 (release 1.9) this gives 78 clusters: 63 of 79 lattice points
and 15 added ones, 1,560 cells, with 3,709 pin routes (3,389 of them from
macro pins) and 1,533 cells moved off blockages. The farthest logic cell
of the ECO's final database lies 194.3 um from a cluster (``make
spare-check``). Run base of 212cf21 had 80 without the pin routes, and without
the soft channels among the places to reach the placements of runs 1770750
and 899bab3 needed 76, and two repeaters that repair later put into the
foot of a channel were left 385 um from a cluster.

8.2 Decap cells
---------------

Decap cells (sg13g2_decap_8 and sg13g2_decap_4) are placed by
``flow/scripts/decap.tcl`` after the last repair of the global-route stage,
so that the detailed router sees them, and are locked. Their capacitance
is the thin-oxide gate capacitance of the kit's transistor sizes and the
device model's oxide thickness (2.240 nm nMOS, 1.970 nm pMOS): 48.0 fF for
sg13g2_decap_8 (2.84 um2 of gate in 12.70 um2) and 24.0 fF for
sg13g2_decap_4. This is an upper bound of the capacitance under bias.

The need is set by the edge on which clk_in, clk_div2 and clk_div4 rise
together, every fourth clk_in cycle, which switches one cycle's charge of
each domain: C = (P_in + 2 P_div2 + 4 P_div4) / (f_in V^2). With the
routed standard-cell power of release 1.5 (13.03, 12.71 and 2.20 mW at
1.2 V) that is 273.4 pF, 1.69 times the 161.7 pF of an average clk_in
cycle. Each 250 um tile gets its share of the need by the weighted power
of its cells, where ``flow/scripts/domains.tcl`` gives each cell the weight
of its clock domain (1, 2 or 4) and the activity comes from a simulation
of the global-route netlist on the workload. A tile takes 12 times its
share, the target of 10 times plus room for the difference between
global-route and extracted parasitics, but never more than 80% of its free
sites, so that hold cells and antenna diodes still find room. Runs of free
sites are filled whole, so the sites left stay in runs of their own. What a
busy tile cannot hold goes to the tiles around it, nearest first.

Antenna repair runs at global route with a 20% margin on the ratio, ahead
of the decap step. Fill (sg13g2_fill_1 and sg13g2_fill_2) takes the
remaining sites after routing, and the ECO removes it by master and never
by the stock filler removal, which would take the decap cells as well.
Before it legalizes, the ECO removes the decap cells inside the window of
each new or resized cell (its box, widened by its own width on each side
and by one row above and below) and reports how many.

9 Placed run
============

The figures of the placed run gate-1 (clock gates inferred, chains
stitched) are given below, at the slow corner (1.08 V, 125 C) with the 5%
derates and the setup uncertainty of each clock, before the clock tree
(ideal clocks) and with placement parasitics. Hold is at the fast corner.

=========================  =================  ======================================
Figure                     Value              Note
=========================  =================  ======================================
Placed cells               67,409             1,011,856 um2, scan flops included
Utilization                55.07%             cells and macros over the core
Flops                      7,274              every one a scan flop on scan_en, in
                                              8 chains of 909 or 910
clk_in WNS                 +0.359 ns
clk_div2 WNS               +1.463 ns
clk_div4 WNS               +1.408 ns
scan_clk WNS               +24.097 ns         shift mode
Hold, worst                -0.255 ns          ideal clocks, repaired with the tree
=========================  =================  ======================================

10 Checks
=========

``make ci`` runs the flow through placement and then checks it.
``scripts/check_flow.tcl`` reads each mode's constraints alone and the
flow's own, and fails on a warning while they are read (a name that matches
nothing), on any finding of check_setup (an unconstrained endpoint or port)
in either mode, on check_placement, on a macro that is not fixed, lies
outside the die or overlaps another, and on a supply pin that is not on the
grid or a supply net that check_power_grid finds open.
``scripts/check_floorplan.py`` holds the placed database and the flow
settings to the floorplan: utilization 52% (50% to 56% allowed, since scan
and repair add cells after the outline is sized), aspect ratio, macro
orientations, the site and row grid, edge keep-outs, 10 um between macros,
the halos of section 4, column order, pin edges by prefix, the clock root of
section 5, Metal5 as the top signal layer with nothing on TopMetal2 and
supply pins on TopMetal1, a scan twin on scan_en for every flop, and the
chains: 8 of them, traced from scan_in to scan_out, within 2% of one
length, every scan flop in one, none ending on a synchronizer's first
stage. Each check is seen to fail on a bad input kept in ``tests/cases``.
