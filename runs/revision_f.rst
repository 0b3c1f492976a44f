..
   ==========================================================================
   revision_f.rst  Clock-gate enables on their own clock, release 1.8
   ==========================================================================

==============================================================
Revision F: clock-gate enables on their own clock, spare reach
==============================================================

Revision F works on the two own targets that release 1.7 missed (its
signoff/pending): crossing paths that ended at a clock gate's enable, up
to 1.892 ns against 0.5 ns, and a repeater 230.6 um from the nearest spare
cluster against 200 um. The first is met on its layout; the second is
missed again, by another repeater (section 5). It changes the reset release, the cross-clock
FIFOs, the selector's channel match and the spare plan, and lays the
block out again with the flow of revision E otherwise unchanged. Every run
below was made at 8 threads on CPUs 0 to 7 in the build folder of run
base, whose earlier results the flow replaced stage by stage from
synthesis on, since the RTL had changed.

1 Paths into clock-gate enables
===============================

``make clock-figures`` on the routed database of release 1.7 (run
base-eco of 41e05cd), with every path into a gate's enable listed by its
launch flops, gave these sources. The capture point is the gate's clock
pin, which stands above its flops in the tree.

=====================================  =====  =============================  =========================================
Group (launch to gate clock)           Paths  Launch flops                   Worst (ns), repair
=====================================  =====  =============================  =========================================
clk_div2 to clk_in root gate cg_div2   1      u_clkgen.sync_rst_div2         -1.892; one synchronizer on clk_in
clk_div4 to clk_in root gate cg_div4   1      u_clkgen.sync_rst_div4         -1.743; as above
clk_in to clk_div4 FIFO gates          790    readout_fifo.rd_pointer        -0.808; copy on the write clock
clk_div2 to clk_in FIFO gates          66     decim_fifo.rd_pointer          -0.688; write on wr_valid alone
clk_div2 to clk_div4 FIFO gates        87     power_fifo.wr_pointer          -0.653; copy on the read clock
clk_div4 to clk_in selector gates      128    u_regport.cfg_channel          -0.607; channel taken at window start
clk_div4 to clk_div2 FIFO gates        105    power_fifo.rd_pointer          -0.459; copy on the write clock
clk_div4 to clk_div2 FIFO gates        12     lost_fifo.rd_pointer           -0.352; write on wr_valid alone
clk_div4 to clk_in FIFO gates          20     readout_fifo.wr_pointer        -0.357; copy on the read clock
clk_in to clk_div2 comb gates          2      u_integrator.comb_start        -0.463; unchanged
clk_div4 to clk_in integrator gate     1      u_regport.clear_max_burst      -0.453; unchanged
clk_div4 to clk_div2 FFT gate          1      u_regport.clear_max_transform  -0.331; unchanged
clk_in to clk_div2 SRAM pin gates      8      u_clkgen.datapath_active       -0.219; unchanged
=====================================  =====  =============================  =========================================

The repairs (b55b8b6, fb8af79, doc/control.rst sections 3 and 6,
doc/frontend.rst section 7):

- One reset synchronizer, on the always-on clk_in branch, releases all
  three domains; rst_div2_n and rst_div4_n are rst_in_n. Every term of a
  root gate's enable is then launched on clk_in, the gate's clock, and all
  three domains leave reset on the same edge also when the synchronizer's
  first stage resolves late. The divided domains take the release as a
  path timed from a clk_in edge to their next edge.
- zsp_xfifo makes a side's flag from a copy of the other side's pointer
  taken on its own clock where the flag enables that side's clock gates
  (WR_COPY, RD_COPY: the power and readout FIFOs). The integrator and the
  frame buffers never write while their FIFO is full, as their assertions
  check, so decim_fifo and lost_fifo write on wr_valid alone and read no
  pointer of the read side on the write side.
- The selector takes each window's channel when the window starts, as it
  takes log2_r, since the channel match enables the hold registers' gates.

The copies delay a free slot or a new word by one edge of the side that
reads them. A word held from the edge that writes it could then read as
no work at the read side for that edge, and with every window disabled
the idle control could have closed the clocks for one cycle with a word in
the readout FIFO (review L2 forbids it). The FIFO therefore also gives
busy, from both pointers, which feeds only the idle control and the status
flops (fb8af79). The first layout attempt of b55b8b6 was stopped at global
placement for that change.

2 Spare reach
=============

The scan_in[6] repeater of release 1.7 stood in the region between the
south pins and fftbuf0's halo, which the placement leaves empty, so no
cluster was planned there. The spare plan (flow/scripts/spares.tcl and
spare_plan.py, doc/floorplan.rst section 8.1) now also reaches every point
of the region on the two L-shaped paths from each signal pin to each cell
that it serves, through the port buffer at the pin. The first placement of
fb8af79 stopped in the plan, since three cells of the global placement
stood on hard blockages beyond the reach of every place (one at the foot
of the dead-end channel, 252 um from the region); 0d812bd takes such a
cell at the nearest point of the region, where legalization moves it.

3 Layout run
============

The flow ran from synthesis to the views as ``make views`` at 8 threads.
Synthesis and the floorplan of fb8af79 were kept when 0d812bd started the
placement again, and the first ECO of the routed database was stopped
after ten minutes for the change of 5ebb873, which the second ECO ran.

==========================  ========  ===========================================================
Stage                       Ended     Notes
==========================  ========  ===========================================================
synth, floorplan            20:11     fb8af79; 53,916 cells of 804,427 um2 from synthesis without
                                      buffers and macros; die 3,160.80 x 2,245.32 um as release 1.7
place (first)               20:15     stopped in the spare plan: three cells of the global
                                      placement on hard blockages (section 2)
place                       20:29     0d812bd; 77 clusters, 1,540 cells; 334 pin routes with
                                      15,233 points in the region
cts                         20:32     1,881 hold buffers after the tree
grt                         20:47     no overflow; worst setup -0.63 ns and hold +0.09 ns after
                                      repair at global-route parasitics (the mixer's products);
                                      every crossing path within 0.435 ns; 63,076 sg13g2_decap_8
                                      and 13,084 sg13g2_decap_4, 3.341 nF, 12.22 times the
                                      coincident edge's 273.4 pF
route, finish               21:25     no router violation, no antenna violation
eco (first)                 21:33     stopped for 5ebb873: make clock-figures on the routed
                                      database read one clock gate 0.513 ns before a launch flop
eco (5ebb873)               22:15     eight clock gates delayed (below); no net partial at the
                                      first extraction
views                       22:21     LEF, Liberty, SDC and spare list; views/ renewed in 103b5c6
==========================  ========  ===========================================================

On the routed database before the ECO, every crossing path was within
0.5 ns but one group: the gates of the selector's window copies, whose
enable is the window start decided from the register port's
configuration on clk_div4 (u_regport.cfg_log2r to _190881_, 0.513 ns).
The ECO stage of 5ebb873 puts an sg13g2_buf_1 in front of the clock pin of
each clock gate whose clock pin stands more than 0.40 ns before a launch
flop of another clock, where its flops stay within 0.10 ns of their
clock's latest sink::

    eco: clock gate _190878_ (clk_in) 0.472 ns before a launch flop of another clock, 1 cells in front
    eco: clock gate _190880_ (clk_in) 0.452 ns before a launch flop of another clock, 1 cells in front
    eco: clock gate _190881_ (clk_in) 0.513 ns before a launch flop of another clock, 1 cells in front
    eco: clock gate _190882_ (clk_in) 0.457 ns before a launch flop of another clock, 1 cells in front
    eco: clock gate _190883_ (clk_in) 0.457 ns before a launch flop of another clock, 1 cells in front
    eco: clock gate _190884_ (clk_in) 0.454 ns before a launch flop of another clock, 1 cells in front
    eco: clock gate _190904_ (clk_div2) 0.427 ns before a launch flop of another clock, 1 cells in front
    eco: clock gate _191037_ (clk_in) 0.440 ns before a launch flop of another clock, 1 cells in front
    eco: 8 clock gates with an enable from another clock delayed by 8 cells
    eco: 1 such gates left, since their flops would pass their clock's latest sink by more than 0.1 ns: _190879_ (0.412 ns)

The ECO also upsized 5 clock drivers and 71 output-port drivers,
strengthened 303 drivers of SRAM inputs and buffered 2 SRAM outputs at the
pin, removed 2,094 decap cells from the windows of its 591 new or resized
cells, placed 58 and then 2 diodes at standard-cell inputs (75 more decap
cells removed, 2,169 in all), left 1 standard-cell input over 90% of its
ratio, and took 488 one-site fill cells from the row ends.

4 Cell area and the reset ties
==============================

``make signoff SIGNOFF_FLAGS=--record`` on run base-eco of 5ebb873 (views
of 103b5c6) printed::

    FAIL  goals        8 of 9 items passed, 0 s
            fail cell_area_um2: 1.179e+06 (at most 1.17e+06)
    SIGNOFF FAIL zsp (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record

Every other check passed, and so did clock-figures (every crossing path
within 0.409 ns), scan-sim, xsim and gated-flops before the run was
stopped. The area had grown by 19,755 um2 over release 1.7's. Counted by
master on both final databases, buffers made 18,126 um2 of it (13,641
against 11,657) and the new flops and gates most of the rest.
``make cell-counts`` puts the buffers at the placement: 9,995 against
8,295, of which the placement's repair buffers (placeN, sg13g2_buf_1) were
8,378 against 6,783. They sit on nets of many drivers (xor2, xnor2,
o21ai, a21oi and others) rather than on one new net, and the synthesized
netlists hold about the same buffers and cells (106,225 against 106,462
cells), so the cause was not traced further.

The same count showed 5,368 of the 6,160 sg13g2_tiehi cells (7.26 um2
each) each driving the reset pin of one flop that has no reset, and 169
tie cells that drove nothing. The ECO of 5467f3b joins each such reset
pin to the tie of a flop within 20 um, at most four pins on one tie (the
kit's Liberty allows eight), and removes the ties left without a load and
the idle ones::

    eco: 5368 reset ties, 3165 joined to a tie within 20.0 um (at most 4 pins each), 2203 left; 169 tie cells without a load removed

5 Sign-off and own checks
=========================

The views of run base-eco of 5467f3b were committed (dfaa8e6), and ``make
signoff SIGNOFF_FLAGS=--record`` ran from that commit at 8 threads on the
built stages (it renewed the grid feed points, unchanged, and the views,
equal to the committed ones) and printed::

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

with cell_area_um2=1154805.7, power_mw=41.139, setup_slack_ns=0.318 and
hold_slack_ns=0.077 among its figures, and the record written to
runs/signoff.csv. The mutants were 27 of 30 and 19 of 20 with the
survivors 21, 28, 33 and 103, the same four as on release 1.7. The own
checks that ``make signoff`` runs after it gave the results below.

=============================  ==========================================================
Check                          Result on run base-eco of 5467f3b
=============================  ==========================================================
scan-sim                       PASS: 8 chains of 920 or 921 flops shift, 77 spare
                               registers left out
xsim                           PASS: 0 failures
clock-figures                  PASS: insertion 2.489, 2.589, 2.383 ns and skew 0.368,
                               0.371, 0.262 ns; every crossing path within 0.413 ns, into
                               clock-gate enables included (27,043 paths)
gated-flops                    PASS: 90.2% of 7,444 with the spare registers, 91.1% of
                               7,367 without
idle-power                     PASS: 6.72% (2.14 of 31.80 mW)
power-groups                   PASS: clock tree 10.24 mW (above leaf gates 5.99, leaf
                               gates 1.36, leaf nets and buffers 2.89)
views-check                    PASS: LEF, slow and fast Liberty (1,109 arcs within 5 ps),
                               netlists, bench and scan chains
spare-check                    FAIL: 77 clusters of 20 cells, 21,794.6 um2, 77 registers,
                               2,541 inputs on 385 ties; farthest logic cell wire35603
                               291.8 um from spare_r07_c15
decap-report                   PASS: 73,986 cells, 3.247 nF, 11.56 times the edge's 280.9
                               pF; lowest tile 4.19; 2,174 removed by the ECO
strict-antenna                 PASS: no marker, 1,481 s at 1 thread
extra DRC rules                PASS: drc 3 of 3 items, no marker, 5,870 s at 4 threads
                               (zsp_extra.toml)
=============================  ==========================================================

The repeater that the spare check finds, wire35603 (sg13g2_buf_4), stands
at (2509.9, 1427.0) um between acc0 and acc1. Repair at the placement put
it on acc1's read data rdata[9], between the SRAM's pins on its south edge
and the accumulator's flops near the spine, in a part of the region that
the global placement had left empty. The spare plan of 0d812bd reaches
the routes from the block's pins, not those from the macros' pins, and
the lattice phase that it chose left no cluster there; release 1.7's plan
had one. The next layout's plan must reach the routes from every macro
signal pin as well. The same failure stops CI, whose ``ci-spares`` target
checks the placed database of its own run: CI's placement puts wire35603
at the same place.

6 Against release 1.7
=====================

==========================================  ============================  ============================
Figure                                      Release 1.7 (41e05cd)         Revision F (5467f3b)
==========================================  ============================  ============================
Sign-off                                    PASS, 30 passed               PASS, 30 passed
Power, clock tree, macros (mW)              40.67, 10.04, 12.23           41.14, 10.24, 12.24
Standard-cell area (um2)                    1,159,253                     1,154,806
Die (um)                                    3,160.80 x 2,245.32           3,160.80 x 2,245.32
Setup func slow / typ / fast (ns)           +0.476 / +2.127 / +2.809      +0.318 / +2.683 / +2.981
Hold func slow / typ / fast (ns)            +0.165 / +0.078 / +0.021      +0.271 / +0.146 / +0.077
Setup shift slow / typ / fast (ns)          +2.956 / +7.805 / +8.002      +3.171 / +7.893 / +8.060
Hold shift slow / typ / fast (ns)           +0.288 / +0.174 / +0.099      +0.279 / +0.173 / +0.100
Insertion clk_in / div2 / div4 (ns)         2.499 / 2.531 / 2.443         2.489 / 2.589 / 2.383
Skew clk_in / div2 / div4 (ns)              0.445 / 0.355 / 0.364         0.368 / 0.371 / 0.262
Four named crossings (ns)                   0.189, 0.205, 0.272, 0.417    0.154, 0.225, 0.309, 0.257
Other paths between sinks (ns)              0.256                         0.258
Paths into clock-gate enables (ns)          1.892                         0.413
Clock-pin slew at typical (ps)              124.6                         124.2
IR drop, worst rail (mV)                    1.10                          0.98
Gated flops (%)                             90.2, 91.1                    90.2, 91.1
Idle power (%)                              6.46                          6.72
Scan flops, chain lengths                   7,323, 915 or 916             7,367, 920 or 921
Spare clusters, farthest logic cell (um)    77, 230.6                     77, 291.8
Coverage, lines and branches (%)            99.81, 99.51                  99.69, 99.14
==========================================  ============================  ============================

7 Not run
=========

- ``make signoff`` as one command from an empty build folder. The stages
  ran as ``make views`` (the ECO twice more after 0d812bd), and ``make
  signoff SIGNOFF_FLAGS=--record`` on the built stages.
- ``signoff run --release``, which admits no open item.
- A bench run that disables every window during the last dump and checks
  that the block never reads idle while a FIFO holds a word; the busy flag
  of fb8af79 rests on the reasoning of section 1.
- The points that coverage no longer reaches in zsp_framebuf.sv (lines 198
  and 199, and the two selects at 339 and 340), which the release 1.7 runs
  reached, were not analysed; the FIFO copies move the FFT's and the
  accumulator's timing by an edge.

8 After the release
===================

Commit a802a47 adds the routes from every macro signal pin to the cells on
its net (nets of at most 16 cells) to the spare plan's places to reach.
Run with ``flow/scripts/spares.tcl`` on the global placement of run base
of 0d812bd (which already held its spares), it printed::

    spares: 3725 pin routes written, 3391 of them from macro pins, 0 block pins serve more than 16 cells
    spare plan: reach 190 um, phase (0, 150) um: 79 clusters, 68 of 88 lattice points kept, 11 added

and its nearest cluster stands 92.8 um from wire35603's place and 67.0 um
from the scan_in[6] repeater of release 1.7. No layout has been made with
it: release 1.8 stays run base-eco of 5467f3b, rebuilt from dfaa8e6.

``.ci/run`` in a fresh clone of a802a47 (CI=true, an empty HOME, only
/usr/local/bin:/usr/bin:/bin on the path, 4 CPUs) passed in 13 minutes.
Its ``ci-spares`` target printed, on the placed database of its own run::

    PASS spare check: 78 clusters of 20 cells, 22077.6 um2, farthest logic cell 192.3 um, 78 registers

The clone of dfaa8e6 had failed there after 25 minutes (2 CPUs)::

    FAIL spare distance: wire35603 at (2509.9, 1427.0) um lies 291.8 um from the nearest cluster spare_r07_c15, above 200 um
