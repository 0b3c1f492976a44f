   ==========================================================================
   revision_e.rst  Interface repairs and every crossing path, release 1.7
   ==========================================================================

======================================================
Revision E: interface repairs and every crossing path
======================================================

Revision E repairs four faults of release 1.6 at the west port, the
register port and the configuration path, judges the crossing-latency
target on every path between clocks, and lays the block out once from the
repaired RTL with the flow of revision D unchanged. Every run below was
made at 8 threads in the build folder of run base, which was empty when
synthesis began.

1 Faults and repairs
====================

Each fault was reproduced by a new step of the top-level bench on the RTL
of release 1.6, and the same step passes on the repaired RTL. The table
gives the cause, the repair and the run of the bench that holds the step.

=====  ======================================  ========================================  =========
Fault  Cause                                   Repair                                    Bench run
=====  ======================================  ========================================  =========
1      At idle the selector's clock stops.     ``resume`` marks the first gated clk_in   idle
       After a wake it took the first valid    edge after a wake. The selector drops
       sample of any channel as the start of   the sample held across idle, and the
       a half, so round 0 ended at the next    next valid channel 0 sample begins a new
       channel 15 sample and the staging       half (a477e57).
       words of the channels before the wake
       were never written.
2      The selector kept its round and half    As fault 1. The first half after a wake   idle
       position through idle, so the first     takes 512 cycles at least, so a schedule
       half after a wake could end less than   stopped by idle ends first.
       512 cycles after the last one and cut
       the slot and comb schedules that idle
       had stopped.
3      After reset the port armed only when    ``request_high`` is cleared at once by    resets
       its clk_div4 synchronizer sampled       any low of reg_req and set on the next
       reg_req low, and a low shorter than a   edge, and a second synchronizer carries
       clk_div4 period was seldom sampled.     its inverse to the arm flop (a477e57).
4      cfg_log2r came from the live register,  The selector takes each window's log2_r   reconfig
       so a disable that stored log2_r 0 set   when the window starts, and the
       R = 1 for the window's remaining        integrators and combs read that copy
       bursts. Their 32 samples overflowed     (22977de).
       decim_fifo (depth 4) and the FIR queue
       into the slots of the windows that
       followed.
=====  ======================================  ========================================  =========

The bench steps give these lines on the RTL of release 1.6 (resets and
reconfig from 932c63a, idle from 830b15d, built as the sign-off builds
the bench, with the RTL's assertions)::

    ERROR 1459.4 ns north: write after a low of 1 half cycles at position 0: reg_ack still low 266.7 ns after reg_req rose
    [1561154.0 ns] %Error: zsp_integrator.sv:468: Assertion failed in zsp_tb_clocks.bench.dut.u_integrator: 'assert' failed.
    ERROR 2525660.4 ns east: window 0 integration 0: 1024 bins differ from the model
    ERROR 3347226.1 ns east: window 0 integration 0: 1024 bins differ from the model
    [3760147.0 ns] %Error: zsp_integrator.sv:472: Assertion failed in zsp_tb_clocks.bench.dut.u_integrator: 'assert' failed.

In the resets run, 7 of the 8 clk_div4 positions lost the write after a
low of one half cycle before the run stopped at 40 errors. The idle run
stops at the first failed assertion on release 1.6, so its later wakes
were not seen there. With the repaired RTL every run of the bench passes
(``make clock-bench``: 12 runs in 50 s, 0 failed).

The idle run's model changed with the repair, and only there: the case
generator cuts from the model's stream the half that the block never ends
at idle, so window 5 of that run starts at half 208 of the block, which is
half 209 of the stream. The resets and reconfig runs gained steps, and no
existing check was changed or removed.

The first copy of log2_r sat in the register port, on clk_div4, which no
gate stops at idle. On the placed database of a477e57 the gated share with
the spare registers came to 89.9% (6,649 of 7,398), below the target of
90%. With the copy in the selector, behind the clk_in root gate, the placed
database of 22977de gives 90.2% (6,673 of 7,400) and 91.1% without the 77
spare registers.

The crossing check of the sign-off, run on the CTS database of a477e57
(copied as a 6_final.odb of its own), found reg_req reaching
u_regport.request_high as an unlisted crossing. It is listed under the
reset scheme with its reason in ``signoff/zsp_common.toml``, and the
check then passed 7 of 7 items.

2 Crossing paths
================

``scripts/clock_figures.tcl`` judged the four named crossings and printed
the other paths between clocks for information. It now judges every
crossing path against 0.5 ns, lists the paths that end at a clock gate's
enable apart from those between sinks, and prints the worst of all.
The table below gives the groups at the slow corner on the routed
database of run base-eco of 41e05cd (``make clock-figures``, extraction
at max RC). Every path between sinks is within the target. The paths that
end at a clock gate's enable are judged at the gate's clock pin, and four
groups of them miss it, as signoff/pending records.

=====================================  =====  =======  ======  =================================================
Paths                                  Count  Worst    Result  Worst pair
=====================================  =====  =======  ======  =================================================
configuration into the NCO             256    0.189    PASS    u_regport.cfg_freq[20] to u_nco.frequency[20]
integrators to combs                   318    0.205    PASS    decim_fifo.words[3][19] to u_comb.in_q[19]
FFT unload to the accumulator          8717   -0.272   PASS    u_accum.power_fifo.words[3][35] to acc0_wdata[32]
accumulator to readout                 905    0.417    PASS    readout_fifo.words[9][35] to spec_power[22]
clk_in to clk_div2                     6162   0.237    PASS    into u_fir.queue[6][17]
clk_in to clk_div4                     68     -0.158   PASS    u_selector.win_running[1] to status_running[1]
clk_div2 to clk_in                     65     -0.239   PASS    u_framebuf.busy_frame[6] to datapath_active
clk_div2 to clk_div4                   9008   -0.256   PASS    lost_fifo.words[0][10] to u_regport.lost[15]
clk_div4 to clk_in                     260    0.158    PASS    u_regport.cfg_log2r[22] to win_running[7]
clk_div4 to clk_div2                   25     0.190    PASS    lost_fifo.rd_pointer[0] to wr_pointer[2]
clk_in to clk_div2, into gates         10     -0.463   PASS    u_integrator.comb_start to a comb gate
clk_in to clk_div4, into gates         790    -0.808   FAIL    readout_fifo.rd_pointer[2] to a FIFO gate
clk_div2 to clk_in, into gates         67     -1.892   FAIL    sync_rst_div2.released to u_clkgen.cg_div2
clk_div2 to clk_div4, into gates       87     -0.653   FAIL    power_fifo.wr_pointer[1] to a FIFO gate
clk_div4 to clk_in, into gates         150    -1.743   FAIL    sync_rst_div4.released to u_clkgen.cg_div4
clk_div4 to clk_div2, into gates       118    -0.459   PASS    power_fifo.rd_pointer[2] to a FIFO gate
=====================================  =====  =======  ======  =================================================

Figures are in ns, capture minus launch latency. The root gates cg_div2
and cg_div4 stand at the root, while each domain's reset synchronizer is
clocked at the depth of the unit flops, so that the reset reaches its
domain's flops within the skew; the difference on the path into the gate
is then about the divided tree's insertion delay. The leaf gates of the
readout and power FIFOs take an enable from a pointer of the other clock.
Setup and hold of all these gating checks are met in the sign-off. The
same groups, on the global-route database with its estimated parasitics,
read 1.876 and 1.677 ns at the root gates and 0.756 and 0.679 ns at the
FIFO gates, and every path between sinks was within 0.384 ns there.

3 Layout run
============

The flow of revision D ran unchanged from synthesis to the routed
database, and then the ECO stage twice, since the first stopped on a
partial net (section 4). The stages ended as below on the first run of
each.

==========================  ========  ===========================================================
Stage                       Ended     Notes
==========================  ========  ===========================================================
synth to cts                13:54     22977de; 106,881 cells from synthesis, 54,338 without
                                      buffers and macros
grt                         14:21     no overflow; worst setup -0.39 ns and hold +0.10 ns after
                                      repair at global-route parasitics; 63,131 sg13g2_decap_8 and
                                      12,841 sg13g2_decap_4, 3.338 nF, 12.21 times the coincident
                                      edge's 273.4 pF, 24 tiles at their site cap
route, finish               15:00     no router violation, no antenna violation
eco (first)                 16:07     stopped: spare_r05_c17_low_1 partial in four extraction
                                      rounds
eco (second, 41e05cd)       17:05     the same net swapped its tielo with spare_r05_c17_low_2 and
                                      was whole at the next extraction
views                       17:10     LEF, Liberty, SDC and spare list; views/ renewed in 99d7b0f
==========================  ========  ===========================================================

The ECO upsized 3 clock drivers and 87 output-port drivers, strengthened
318 drivers of SRAM inputs and buffered 2 SRAM outputs at the pin, and
removed 2,528 decap cells from the windows of its 751 new or resized
cells. It placed 46 and then 7 diodes at standard-cell inputs (44 more
decap cells removed, 2,572 in all), left no standard-cell input over 90%
of its ratio, and took 470 one-site fill cells from the row ends.

4 The partial tie net
=====================

The ECO's extraction check found spare_r05_c17_low_1, the tie net of eight
inputs of cluster r05_c17, partial after its first route. The stage routes
such a net again, but the router gave it the same path in each of three
rounds, and after the fourth extraction the stage stopped::

    eco: extraction round 4, 1 nets partial: spare_r05_c17_low_1
    Error: eco.tcl, 377 eco: 1 nets still partial in the extraction after 3 rounds

Commit 41e05cd has a spare tie net that the extraction leaves partial
swap its tielo with another tie net of its cluster, a different one in
each round, before both are routed again. The ties are alike, so the logic
is the same, and the spare check still finds every input on a tielo of its
own cluster. In the second run::

    eco: extraction round 1, 1 nets partial: spare_r05_c17_low_1
    eco: spare_r05_c17_low_1 and spare_r05_c17_low_2 swap their tielo cells
    eco: extraction round 2, no net partial

5 Grid feed points
==================

The outline follows the synthesized cell area, and the new RTL made the
die 3.78 um taller (3,160.80 x 2,245.32 um). The straps at the die's edges
moved by 4.56 um, and a first sign-off of the database failed its IR
check because two feed points of the committed signoff/zsp_power.toml
lay on no wire::

    ERROR ir           0 of 2 items passed, 989 s
            error drop/VSS: power.sources: ['TopMetal1', 15.14, 234.36] lies on no wire of VSS
            error drop/VDD: power.sources: ['TopMetal1', 10.58, 83.16] lies on no wire of VDD

``make signoff`` writes the file (``make power-sources``) before the
sign-off, and the sign-off had been started by hand. The file was written
from this layout (2322929) and the sign-off run again.

6 Sign-off and own checks
=========================

From 2322929, ``signoff run signoff/zsp.toml -D variant=base-eco --record
-j 8`` on the database of run base-eco of 41e05cd printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... cell_area_um2=1159252.8 ... power_mw=40.669 ... setup_slack_ns=0.476238 hold_slack_ns=0.021454

with the goals 9 of 9 and the record of 22 figures written to
runs/signoff.csv (5491e6b). The mutants were 27 of 30 and 19 of 20 with
the survivors 21, 28, 33 and 103, the same four changes as on release 1.6,
where the fourth was numbered 104. The own checks were run by hand on the
same database, one after another, with the arguments that ``make
signoff`` gives them, except that decap-report and power-groups waited for
the sign-off's power table and report.

=============================  ==========================================================
Check                          Result on run base-eco of 41e05cd
=============================  ==========================================================
scan-sim                       PASS: 8 chains of 915 or 916 flops shift, 77 spare
                               registers left out
xsim                           PASS: 0 failures
clock-figures                  FAIL: insertion 2.499, 2.531, 2.443 ns and skew 0.445,
                               0.355, 0.364 ns pass; crossings between sinks within
                               0.417 ns; four groups into clock-gate enables at 1.892,
                               1.743, 0.808 and 0.653 ns (section 2)
gated-flops                    PASS: 90.2% of 7,400 with the spare registers, 91.1% of
                               7,323 without
idle-power                     PASS: 6.46% (2.02 of 31.24 mW)
power-groups                   PASS: clock tree 10.04 mW (above leaf gates 5.80, leaf
                               gates 1.33, leaf nets and buffers 2.91)
views-check                    PASS: LEF, slow and fast Liberty (1,109 arcs within 5 ps),
                               netlists, bench and scan chains
spare-check                    FAIL: 77 clusters of 20 cells, 21,794.6 um2, 77 registers,
                               2,541 inputs on 385 ties; farthest logic cell wire37472
                               230.6 um from spare_r03_c09
decap-report                   PASS: 73,400 cells, 3.228 nF, 11.72 times the edge's 275.4
                               pF; lowest tile 4.97; 2,572 removed by the ECO
strict-antenna                 PASS: no marker, 1,509 s at 1 thread
extra DRC rules                PASS: drc 3 of 3 items, no marker in any deck or part,
                               6,136 s at 4 threads (zsp_extra.toml)
clock-figures-bad              failed as expected on the placed copy and the slowed leaf
=============================  ==========================================================

The repeater that the spare check finds, wire37472 (sg13g2_buf_8), stands
at (1609.4, 177.7) um in the channel that runs north from the south pins.
Repair after placement put it on the scan_in[6] path between the hold cell
at the pins and the chain's first flop, u_fft.read_data[9] at (1806.7,
842.9) um. The spare plan is made after global placement, before that
repair, and no planned place lies in that channel's floor.

7 Against release 1.6
=====================

==========================================  ============================  ============================
Figure                                      Release 1.6 (212cf21)         Revision E (41e05cd)
==========================================  ============================  ============================
Sign-off                                    PASS, 30 passed               PASS, 30 passed
Power, clock tree, macros (mW)              40.55, 9.92, 12.24            40.67, 10.04, 12.23
Standard-cell area (um2)                    1,160,679                     1,159,253
Die (um)                                    3,160.80 x 2,241.54           3,160.80 x 2,245.32
Setup func slow / typ / fast (ns)           +0.433 / +2.614 / +3.092      +0.476 / +2.127 / +2.809
Hold func slow / typ / fast (ns)            +0.262 / +0.156 / +0.080      +0.165 / +0.078 / +0.021
Setup shift slow / typ / fast (ns)          +2.317 / +7.520 / +8.281      +2.956 / +7.805 / +8.002
Hold shift slow / typ / fast (ns)           +0.279 / +0.168 / +0.095      +0.288 / +0.174 / +0.099
Insertion clk_in / div2 / div4 (ns)         2.468 / 2.564 / 2.420         2.499 / 2.531 / 2.443
Skew clk_in / div2 / div4 (ns)              0.437 / 0.314 / 0.306         0.445 / 0.355 / 0.364
Four named crossings (ns)                   0.104, 0.228, 0.310, 0.266    0.189, 0.205, 0.272, 0.417
Other paths between sinks (ns)              not judged                    0.256
Paths into clock-gate enables (ns)          not judged                    1.892
Clock-pin slew at typical (ps)              124.5                         124.6
IR drop, worst rail (mV)                    1.06                          1.10
Gated flops (%)                             90.2, 91.1                    90.2, 91.1
Idle power (%)                              6.74                          6.46
Spare clusters, farthest logic cell (um)    80, 196.3                     77, 230.6
Decap (times the edge), lowest tile         11.65, 4.76                   11.72, 4.97
==========================================  ============================  ============================

8 Not run
=========

- ``make signoff`` as one command on 5491e6b from an empty build folder.
  The stages ran as ``make views`` twice (the second from the ECO stage),
  and the sign-off and the own checks by hand on its result.
- ``signoff run --release``, which admits no open item.
- ``make lost-bench`` and the clock bench's bad case ran in CI, not on
  this run's RTL build by hand.
