..
   ==========================================================================
   revision_c.rst  Baseline, trials and final run of revision C
   ==========================================================================

==================================================
Revision C: the block re-implemented for power
==================================================

Revision C is the block's layout from synthesis to GDS with revision B in
its sources (commit 9d97cc5) and its clock structure and repair planned for
power (review E1 to E4 in doc/design_review.rst, section 8). The release is run
base-eco of commit b3aef92, made by ``make eco`` and ``make signoff`` in an
empty build folder at 8 threads (section 4.2), after a first final run of
commit e155e23 whose pins had moved (section 4.1). Every figure below names its run. Power is
the workload's at the typical corner: for a routed database it is the
sign-off's, and at the tree and global route it is ``make stage-power``
with the activity of the baseline's sign-off (runs/stage_power.rst), whose
estimates read about 1.5% above the routed figure.

1 Baseline c0
=============

Run c0 is the flow of release 1.4 (commit 306df5b) unchanged on the
folded sources (``make eco FLOW_VARIANT=c0`` of commit 9d97cc5, 8 threads,
70 minutes to the ECO's GDS). Its sign-off, from a copy of commit f9e45ef with its own views
(``signoff run signoff/zsp.toml -D variant=c0-eco``), printed::

    FAIL  slack    setup/func/slow_1p08V_125C: -0.020414 ns,
                   u_readout.readout_fifo.rd_pointer[0]$_DFFE_PN0P_/Q to u_readout.spec_power[2]$_DFFE_PN0P_/D
    FAIL  clocks   slew/func/typ_1p20V_25C: 154.22 ps (at most 150), 6 of 7295 pins over
    FAIL  record   setup_slack_ns: -0.020414, recorded as 0.30967
    SIGNOFF FAIL zsp (not signed off): 27 passed; failed: slack, clocks, record

So the release's flow, which met timing on release 1.3 only after four
rounds of ECO tuning, misses by 20 ps and 4 ps of slew on the folded
sources. The own checks passed on it: clock figures every target met
(insertion 2.267/2.280/2.153 ns, skew 0.389/0.372/0.343 ns, crossings
0.167, 0.241, 0.326 and 0.390 ns), gated flops 91.1% of 7,295, scan shift 8
of 8 chains, four-state reset 0 failures. Power 49.08 mW, cell area
1,216,867 um2, utilization 57.90%.

2 Where the power goes
======================

``make power-groups`` on the baseline's sign-off data splits its power as
the table shows (mW). The clock group is the sign-off's (every cell with
an output that carries a clock), and groups 1 to 3 add up to it.

==============================================  ======  =========
Group                                           Cells   c0-eco
==============================================  ======  =========
tree above the leaf gates                       972     12.15
 of which buffers (buf_16 and buf_4)            651     11.15
 of which dummy loads                           313     0.96
leaf gates                                      2,954   4.37
leaf nets (flop pins and wire; 1,002 dummies)   1,002   2.05
clock group                                     4,928   18.57
flops                                           7,295   11.24
combinational logic                             46,090  4.64
buffers on data nets                            8,616   2.16
delay cells on data nets                        2,680   0.24
macros                                          9       12.23
total                                                   49.08
==============================================  ======  =========

The tree above the leaf gates and the leaf gates hold 16.5 of the
18.6 mW, 89%. Each leaf gate's clock pin (5.0 fF) is heavier than the
clock pins of the 2.5 flops that it gates, and it toggles on every edge,
open or not. The clk_in datapath gates are open nearly all the time at the
workload, so gating deeper cannot cut much: the cut has to come from
fewer gate copies and from the trunk that reaches them. That confirms
review E4 before the trials.

3 Trials
========

Each trial ran to global route at 4 threads from a snapshot of the
working flow, c1 to c3 from synthesis and c4 from c3's placement. The
estimates were made from the breakdown and the cells' Liberty data before
each run; c2 went without one.

=====  ==============================================  ============================  ==========================
Trial  Change                                          Estimate                      Result at global route
=====  ==============================================  ============================  ==========================
c1     one buffer level below every leaf gate (buf_2   clock about 11 mW: leaf       clock 10.03 mW, total
       within 40 fF, a gate copy per 30 fF of          level 6.6, trunk 4.5          40.91 mW; 925 leaf gates,
       buffers), built after the first placement and                                 1,717 leaf buffers, 307
       again before the tree; the tree builder on                                    trunk buffers; skew up to
       the four trunks only                                                          0.464 ns, FFT unload
                                                                                     crossing 0.505 ns (fails)
c2     buf_1 for groups within 24 fF, no dummy         none written                  clock 9.31 mW; accumulator
       loads, the builder's insertion delay on, hold                                 to readout crossing
       cells kept off paths under 1 ns of setup slack                                0.588 ns (fails); 2,978
                                                                                     delay cells
c3     scan chains visit one root's flops after        about 380 cross-tree scan     delay cells 2,873 to 1,825
       another                                         hops with hold cells, 500 to  after the tree; clock
                                                       700 cells                     9.15 mW; worst setup
                                                                                     -0.34 ns with 0.49 ns of
                                                                                     skew against it
c4     early gate copies padded with buf_1 in front    skew near 0.3 ns, about 100   skew 0.305/0.307/0.277 ns,
       of their clock pins (leaf_balance.tcl)          pads at 1.3 uW each           crossings within 0.386 ns;
                                                                                     814 pads, clock 10.06 mW
                                                                                     (+0.91); worst setup
                                                                                     -0.15 ns
=====  ==============================================  ============================  ==========================

In c1 the clock group fell from c0's 18.65 mW to 10.03 mW at the same
stage. The skew rose because the latency below a gate runs from 0.24 ns
(one light buffer) to 0.61 ns (eight full ones) at the slow corner, a
range whose run this record does not keep, and the tree builder balances
only to the gates' clock pins; the builder's insertion-delay option of c2
did not see the levels below the gates. In c2 and c3 the worst crossing and setup paths ran from a late
leaf group into an early one. Padding in c4 ends that (the padded cells are
the clock buffers of c4 beyond c3's 307). The scan chains of c1 and c2
crossed between the three trees about 380 times with a hold cell, and the
chain order of c3 took 1,048 delay cells out.

The figures of the clock trees at global route, slow corner, against the
baseline are these (``make clock-figures`` on each 5_1_grt database).

=========  =====================  =====================  ==================================
Run        Insertion (ns)         Skew (ns)              Crossings (ns)
=========  =====================  =====================  ==================================
c0         2.370, 2.323, 2.195    0.376, 0.341, 0.352    0.212, 0.208, 0.353, 0.483
c1         2.385, 2.553, 2.377    0.359, 0.456, 0.464    0.238, 0.304, 0.505, 0.460
c2         2.523, 2.544, 2.360    0.435, 0.455, 0.425    0.215, 0.345, 0.473, 0.588
c3         2.454, 2.553, 2.389    0.427, 0.461, 0.449    0.182, 0.342, 0.501, 0.432
c4         2.515, 2.616, 2.430    0.305, 0.307, 0.277    0.257, 0.228, 0.386, 0.237
=========  =====================  =====================  ==================================

Insertion and skew are for clk_in, clk_div2 and clk_div4, the crossings
in the order configuration into the NCO, integrators to combs, FFT unload
to the accumulator and accumulator to readout, as magnitudes.

4 Final runs
============

4.1 Run base-eco of e155e23
---------------------------

The flow of c4 was committed as e155e23 and run by ``make eco`` in an
empty build folder at 8 threads (run base, 00:03 to 01:04). Every stage up
to global route repeated c4's at 4 threads exactly (the same 557 of 910
gate copies padded with 814 cells, 1,790 hold cells after the tree, the
same root latencies). After routing, the flow's extraction at max and min
RC read setup +0.46 ns and hold -0.05 ns; the ECO added 245 hold cells on
198 endpoints, upsized 4 clock drivers, strengthened the drivers of 300
SRAM inputs and 85 output ports, and added no setup repair. ``make
signoff SIGNOFF_FLAGS=--record`` of commit 35c1c4d then printed::

    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record
    figures: power_mw=40.103 cell_area_um2=1.1333e+06 setup_slack_ns=0.46702 hold_slack_ns=0.068193

Every own check that followed it passed: scan shift of all 8 chains (1,952
shift cycles), four-state reset (0 failures), clock figures (section 5),
gated flops 91.1% of 7,295, idle power 6.52%, clock tree power 9.61 mW
against the bound of 14.0 mW, and the read-back of the views (1,108 arcs
within 5 ps at both corners).

Every delay cell of this run's final database has at least 1 ns of setup
slack at the slow corner with the flow's extraction at max RC (``make
delay-cells``: 2,128 timed, 8 scan-input cells untimed in func mode). On
release 1.4's database the same check finds 185 of 2,888 under 1 ns, the
worst at 0.199 ns.

4.2 Pins held, run base-eco of b3aef92
--------------------------------------

Run base-eco of e155e23 placed its pins afresh within their edge regions,
and 100 of its 181 signal pins stood up to 266 um (spec_valid) from their
places in release 1.4. Commit e45a139 places every signal pin where
release 1.4's LEF has it (flow/scripts/pin_positions.tcl), and the flow
ran again from synthesis in an empty build folder. Its sign-off failed
electrical on one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst state_fir.macro/B_DIN[21] 0.6071 ns (at most 0.5952)

The pin was driven by a nand2_1 over 122 um, which the ECO's rule for
buffers at SRAM inputs did not reach. Commit b3aef92 gives every
single-strength logic cell that drives an SRAM input the next size, and
only the ECO stage ran again (327 SRAM-input drivers strengthened, 313 hold
cells). ``make signoff SIGNOFF_FLAGS=--record`` of b3aef92 then printed
``SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults,
record``, goals 9 of 9, and every own check passed (idle power 6.54%,
clock tree 9.64 mW, views read back). The release run of the same
database (``-D variant=base-eco --release``) printed ``SIGNOFF PASS zsp:
31 passed; not applicable: frozen, levels, faults``. The
LEF of its views has all 181 signal pins on release 1.4's shapes. This run
is release 1.5, which commit 8b3787c records. The leaf padding took 819
cells on 574 of 909 gate copies, and the tree took 1,621 hold cells (c4:
1,790).

5 Before and after
==================

The counts of each stage come from ``make cell-counts`` (c0 with the same
script on its databases). Leaf buffers are the buffers below the leaf
gates, clock buffers the rest of the tree with the pads of c4 and of the
final runs, delay cells and buffers those on data nets. Runs base and
base-eco of e155e23 are the first final run (section 4.1), and those of
b3aef92 the release (section 4.2). The release's rows were read from its
build by ``scripts/cell_counts.tcl``, the script of ``make cell-counts``.

==============  ===================  ==========  ===============  ============  ============
Stage           Run                  Leaf gates  Clock buffers    Leaf buffers  Delay cells,
                                                 (dummies)                      buffers
==============  ===================  ==========  ===============  ============  ============
placement       c0                   173         3 (0)            0             0, 7,590
placement       base of e155e23      960         3 (0)            1,814         0, 8,530
placement       base of b3aef92      960         3 (0)            1,814         0, 8,673
tree            c0                   2,844       649 (1,315)      0             2,261, 8,417
tree            base of e155e23      910         1,121 (0)        1,712         1,798, 8,820
tree            base of b3aef92      909         1,125 (0)        1,703         1,628, 8,964
global route    c0                   2,844       651 (1,315)      0             2,437, 8,491
global route    base of e155e23      910         1,123 (0)        1,712         1,889, 8,899
global route    base of b3aef92      909         1,127 (0)        1,703         1,745, 9,043
route           c0                   2,844       651 (1,315)      0             2,437, 8,491
route           base of e155e23      910         1,123 (0)        1,712         1,889, 8,899
route           base of b3aef92      909         1,127 (0)        1,703         1,745, 9,043
ECO             c0-eco               2,954       651 (1,315)      0             2,680, 8,616
ECO             base-eco of e155e23  910         1,123 (0)        1,712         2,134, 8,923
ECO             base-eco of b3aef92  909         1,127 (0)        1,703         2,058, 9,072
==============  ===================  ==========  ===============  ============  ============

The delay cells of the clock tree are not in the table (3 in c0-eco, and 2
in each final run from global route on). The release's 2,060 delay cells
in the README count them.

The workload power by group (mW) of the baseline and of both final runs,
each from its sign-off data by ``make power-groups``, is this. The columns
e155e23 and b3aef92 are run base-eco of each commit.

==============================  =========  =========  =========
Group                           c0-eco     e155e23    b3aef92
==============================  =========  =========  =========
tree above the leaf gates       12.15      5.42       5.46
leaf gates                      4.37       1.31       1.30
leaf nets and leaf buffers      2.05       2.88       2.88
clock group                     18.57      9.61       9.64
flops                           11.24      11.21      11.22
combinational logic             4.64       4.58       4.58
buffers on data nets            2.16       2.22       2.24
delay cells on data nets        0.24       0.25       0.25
macros                          12.23      12.23      12.24
total                           49.08      40.10      40.17
==============================  =========  =========  =========

At the tree and global route, ``make stage-power`` with c0's activity
read 49.13 and 49.74 mW for c0 (clock 18.46 and 18.65 mW) and 40.14 and
40.81 mW for base of e155e23 (clock 9.86 and 10.06 mW), which equal c4's
at global route. The remaining figures are these, with release 1.4 as run
sat-eco2 and the columns e155e23 and b3aef92 as run base-eco of each
commit.

==================================  ==============  ==============  ==============  ==============
Figure                              Release 1.4     c0-eco          e155e23         b3aef92
==================================  ==============  ==============  ==============  ==============
Sign-off                            PASS            FAIL            PASS            PASS
Setup func slow / typ / fast        +0.199/1.894/   -0.020 slow     +0.467/2.475/   +0.490/2.487/
                                    2.620                           2.879           2.868
Hold func slow / typ / fast         +0.230/0.133/   +0.085 fast     +0.249/0.155/   +0.273/0.168/
                                    0.066                           0.068           0.079
Setup shift slow                    +2.352          not read        +3.570          +2.567
Hold shift fast                     +0.091          not read        +0.094          +0.099
Insertion (latest sink)             2.304/2.438/    2.267/2.280/    2.385/2.541/    2.424/2.545/
                                    2.123           2.153           2.390           2.426
Skew                                0.444/0.425/    0.389/0.372/    0.369/0.294/    0.392/0.344/
                                    0.305           0.343           0.328           0.289
Crossings                           0.169/0.318/    0.167/0.241/    0.096/0.359/    0.141/0.263/
                                    0.461/0.479     0.326/0.390     0.381/0.188     0.285/0.221
Worst clock-pin slew, typical       147 ps          154 ps          126 ps          126 ps
Cell area                           1,219,210       1,216,867       1,133,314       1,134,004
Utilization                         57.9%           57.9%           56.7%           56.7%
Delay cells on register-port paths  335             310             84              81
==================================  ==============  ==============  ==============  ==============

Slacks and clock figures are in ns, the clocks in the order clk_in,
clk_div2 and clk_div4, the crossings as magnitudes in the order of
section 3, area in um2. The routed picture is doc/images/routed.png, of
run base-eco of b3aef92.

6 Not done or not met
=====================

The leaf padding took 814 cells in c4 and in run base of e155e23, and 819
in run base of b3aef92, against the estimate of about 100: the 90th
percentile of each clock left most gate copies more than 0.1 ns short. In
c4 the pads added 0.91 mW to the clock group at global route (section 3),
and a lower target would save part of that.

The data buffers were not reduced. ``scripts/buffer_sites.py`` sorts them
by the first reason that fits, in the order of the table, for the first
final run at global route and after its ECO and for the release. Most of
them stand in fanout trees that the fanout limit of 8 requires.

==============================  ================  ================  ================
Data buffers                    base of e155e23,  base-eco of       base-eco of
                                global route      e155e23           b3aef92
==============================  ================  ================  ================
driving a macro pin             564               564               559
on a net over 500 um            463               464               482
in a fanout tree                5,564             5,581             5,575
of those, in the scan_en tree   1,404             1,406             1,411
ahead of delay cells            21                21                36
other                           2,287             2,293             2,420
all                             8,899             8,923             9,072
==============================  ================  ================  ================

The first final run has 307 data buffers more than c0-eco (8,616), and
the release 456 more. The kit's extra DRC rules, the stricter antenna
reading and fill were not run on either final run.
