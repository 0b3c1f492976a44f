..
   ==========================================================================
   revision_g.rst  Register port latency after a reset, spare reach, release 1.9
   ==========================================================================

==============================================================
Revision G: register port latency after a reset, spare reach
==============================================================

Revision G mends the register port, whose first access after a short low
of reg_req that follows a reset took up to 4.8 clk_div4 cycles, and lays
the block out with the spare plan of a802a47, which reaches the routes
from every macro signal pin, for the spare target that release 1.8 missed.
The flow, constraints, modes, macros, pins, grid and outline are release
1.8's. Every run below was made at 8 threads on CPUs 0 to 7 in the build
folder of run base, whose earlier results the flow replaced stage by stage
from synthesis on, since the RTL had changed.

1 Register port
===============

After a reset the port opened an access only once the synchronized low of
reg_req (low_sync) had set the flop armed. That is one clk_div4 edge after
the request's own two synchronizer stages have reached the port, so the
write raised after a low shorter than a clk_div4 period was acknowledged
4.3 to 4.8 clk_div4 cycles after reg_req rose, against the three to four
of interface 5.1. In 40c621d an access starts when the port is armed or
the synchronized low is seen (``access = (armed | low_seen) & request &
~served & ~reg_ack``). The low and the request then reach the port on the
same edge, so the access starts in the cycle in which any other access
would, and armed is set on the edge at which low_seen falls again. A
request held high across the reset has no low after the last clk_in edge
before rst_n rises, so low_seen stays low and the request is never
performed.

The bench's retry after a reset (64 cases: lows of 1 to 8 half clk_in
cycles at each of the 8 half-cycle positions of the clk_div4 period)
now checks that reg_ack rises 3 to 4 clk_div4 cycles after reg_req (0.5 ns
allowed), as for every other access, in place of a bound of 32 clk_in
cycles. The resets run of the clock bench (``make clock-bench`` build)
failed on the RTL of d8941d4 with the bench of 40c621d::

    ERROR 1338.4 ns north: write after a low of 1 half cycles at position 0: reg_ack after 145.25 ns, not three to four clk_div4 cycles
    FAIL: 28 errors, first: write after a low of 1 half cycles at position 0: reg_ack after 145.25 ns, not three to four clk_div4 cycles
    BENCH FAIL

and passes on the RTL of 40c621d. ``make clock-bench`` (12 runs),
``make unit-bench`` (6,075 checks, 0 errors) and ``make lost-bench``
pass on 40c621d.

2 Spare reach
=============

The layout of revision G places its spares with the plan of a802a47
(flow/scripts/spares.tcl and spare_plan.py, doc/floorplan.rst section
8.1), which reaches the routes from every macro signal pin to the cells on
its net as well as those from the block's pins. On the global placement of
this run it printed::

    spares: 3709 pin routes written, 3389 of them from macro pins, 0 block pins serve more than 16 cells
    spare plan: 1533 logic cells on a blockage taken at the nearest point of the region
    spare plan: reach 190 um, phase (375, 150) um: 78 clusters, 63 of 79 lattice points kept, 15 added

``make spare-check`` on the placed database and on the ECO's final
database both printed::

    PASS spare check: 78 clusters of 20 cells, 22077.6 um2, farthest logic cell 194.3 um, 78 registers

The farthest logic cell is _175489_ at (781.7, 1510.1) um, 194.3 um from
spare_r08_c04.

3 Layout run
============

The flow ran as ``make cts``, ``make grt`` (after the bench change of
40c621d, which the decap step's workload simulation reads) and ``make
views``, at 8 threads on CPUs 0 to 7, with no stage run twice.

==========================  ========  ===========================================================
Stage                       Ended     Notes
==========================  ========  ===========================================================
synth, floorplan            02:22     40c621d's RTL; 106,053 cells from synthesis, of which 53,759
                                      (804,281 um2) without buffers and macros; die 3,160.80 x
                                      2,245.32 um as release 1.8
place                       02:29     78 clusters, 1,560 cells (section 2); 10,116 buffers
cts                         02:31     1,969 hold buffers after the tree
grt                         02:49     no overflow; worst setup -0.05 ns and hold +0.10 ns after
                                      repair at global-route parasitics; 62,971 sg13g2_decap_8
                                      and 13,052 sg13g2_decap_4, 3.336 nF, 12.20 times the
                                      coincident edge's 273.4 pF
route, finish               03:25     no router violation, no antenna violation
eco                         04:15     below
views                       04:21     LEF, Liberty, SDC and spare list; views/ renewed in 700d00e
==========================  ========  ===========================================================

The ECO (flow/scripts/eco.tcl, unchanged since release 1.8) printed::

    eco: 5368 reset ties, 3184 joined to a tie within 20.0 um (at most 4 pins each), 2184 left; 169 tie cells without a load removed
    eco: 7 clock drivers upsized
    eco: 86 drivers of output ports upsized
    eco: 284 drivers of SRAM inputs strengthened, 4 SRAM outputs buffered at the pin
    eco: 9 clock gates with an enable from another clock delayed by 9 cells
    eco: 670 new or resized cells, 2555 decap cells removed from their windows, 2555 in all
    eco: antenna round 1, 57 standard-cell inputs get a diode
    eco: antenna round 2, 9 standard-cell inputs get a diode
    eco: 1 standard-cell inputs left over 90% of the required ratio
    eco: extraction round 1, 1 nets partial: spare_r08_c16_low_1
    eco: spare_r08_c16_low_1 and spare_r08_c16_low_2 swap their tielo cells
    eco: extraction round 2, no net partial
    eco: 456 one-site fill cells taken from row ends

It also put 35 diodes at SRAM inputs and inserted 224 hold buffers. The
nine delayed gates read their clock pins 0.410 to 0.515 ns before a
launch flop of another clock on the routed database before the ECO;
``make clock-figures`` there read the worst of them, _190575_ (clk_div2,
enabled by u_regport.clear_max_transform), at 0.505 ns, and 0.386 ns on
the ECO's database.

``make cell-counts`` (buffers include the hold and repair buffers):

======================  ======  ==========  =============  ===========  =======  =====  =====  ======
Database                Cells   Leaf gates  Clock buffers  Delay cells  Buffers  Logic  Flops  Spares
======================  ======  ==========  =============  ===========  =======  =====  =====  ======
base/3_place.odb        75,764  969         3              0            10,116   49,276 7,367  1,560
base/4_cts.odb          79,263  961         1,339          1,974        10,369   49,273 7,367  1,560
base/5_1_grt.odb        79,482  961         1,341          2,113        10,444   49,273 7,367  1,560
base-eco/6_final.odb    76,414  961         1,350          2,337        10,496   45,920 7,367  1,560
======================  ======  ==========  =============  ===========  =======  =====  =====  ======

The logic column falls at the ECO by the 3,353 ties that it joins or
removes.

4 Sign-off and own checks
=========================

The views were committed (700d00e), and ``make signoff
SIGNOFF_FLAGS=--record`` ran from that commit at 8 threads on the built
stages (it renewed the grid feed points, unchanged, and the views, equal to
the committed ones) and printed::

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

with cell_area_um2=1.1571e+06, power_mw=41.556, setup_slack_ns=0.4801 and
hold_slack_ns=0.082643 among its figures, and the record written to
runs/signoff.csv. The mutants were 27 of 30 and 19 of 20 with the
survivors 21, 28, 33 and 103, the same four as on release 1.8. Every own
check that ``make signoff`` runs after it passed, so the command ended
with status 0.

=============================  ==========================================================
Check                          Result on run base-eco of 0a4a2e9
=============================  ==========================================================
scan-sim                       PASS: 8 chains of 920 or 921 flops shift, 78 spare
                               registers left out
xsim                           PASS: 0 failures
clock-figures                  PASS: insertion 2.627, 2.563, 2.576 ns and skew 0.379,
                               0.332, 0.504 ns; every crossing path within 0.406 ns, into
                               clock-gate enables included (27,043 paths)
gated-flops                    PASS: 90.1% of 7,445 with the spare registers, 91.1% of
                               7,367 without
idle-power                     PASS: 6.74% (2.17 of 32.17 mW)
power-groups                   PASS: clock tree 10.82 mW of 41.56 mW
views-check                    PASS: LEF, slow and fast Liberty (1,109 arcs within 5 ps),
                               netlists, bench and scan chains
spare-check                    PASS: 78 clusters of 20 cells, 22,077.6 um2, 78 registers,
                               2,574 inputs on 390 ties; farthest logic cell _175489_
                               194.3 um from spare_r08_c04
decap-report                   PASS: 73,382 cells, 3.221 nF, 11.37 times the edge's 283.2
                               pF; lowest tile 5.40; 2,641 removed by the ECO
strict-antenna                 PASS: no marker, 1,590 s at 1 thread
extra DRC rules                PASS: drc 3 of 3 items, no marker, 5,984 s at 4 threads
                               (zsp_extra.toml)
=============================  ==========================================================

``.ci/run`` in a fresh clone of 700d00e (CI=true, an empty HOME, only
/usr/local/bin:/usr/bin:/bin on the path, pinned to 2 CPUs beside the
sign-off) passed in 26 minutes; its ``ci-spares`` target printed, on the
placed database of its own run::

    PASS spare check: 78 clusters of 20 cells, 22077.6 um2, farthest logic cell 194.3 um, 78 registers

``.ci/run`` in a fresh clone of 5a71ab5, which holds this record and the
docs of the release, passed in 12 minutes pinned to 4 CPUs, with the same
``ci-spares`` line.

Excerpts of the reports (build/signoff/zsp/timing and the global route
log, rebuilt by ``make signoff``). The worst setup path of func at the
slow corner runs within clk_in from the NCO's phase register into the
sine table; its phase bit fans out through five placement buffers
(place33032 to place33037) before the lookup logic::

    Startpoint: u_nco.nco_phase[26]$_DFFE_PN0P_
    Endpoint: u_nco.table_lookup.sin_value[3]$_DFF_P_
      2.4899 ^ u_nco.nco_phase[26]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
      9.5337   data arrival time
     10.5094 ^ u_nco.table_lookup.sin_value[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     -0.2500   clock uncertainty
     10.0138   data required time
      0.4801   slack (MET)

Global route of run base (5_1_grt.log)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          377502        143791           38.09%             0 /  0 /  0
    Metal3          660842        212860           32.21%             0 /  0 /  0
    Metal4          929104        112430           12.10%             0 /  0 /  0
    Metal5         1142830         99236            8.68%             0 /  0 /  0
    Total          3110278        568317           18.27%             0 /  0 /  0

``signoff run signoff/zsp.toml -D variant=base-eco --release -j 6 --out
build/signoff/release`` at 3a4418e, on the same stages, printed::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults

``make signoff`` at 8 threads (CPUs 0 to 7) in a fresh clone of 181d4d8,
whose flow inputs and views are 700d00e's, from an empty build folder,
built every stage from synthesis to the views in about two hours and
printed::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults

and every own check after it passed (exit 0). Its views, and the ECO
variant's final DEF, netlist and SDC, equal those of run base-eco of
0a4a2e9 byte for byte; the two GDS files differ in bytes and were not
compared further.

5 Against release 1.8
=====================

==========================================  ============================  ============================
Figure                                      Release 1.8 (5467f3b)         Revision G (0a4a2e9)
==========================================  ============================  ============================
Sign-off                                    PASS, 30 passed               PASS, 30 passed
Power, clock tree, macros (mW)              41.14, 10.24, 12.24           41.56, 10.82, 12.24
Standard-cell area (um2)                    1,154,806                     1,157,061
Die (um)                                    3,160.80 x 2,245.32           3,160.80 x 2,245.32
Setup func slow / typ / fast (ns)           +0.318 / +2.683 / +2.981      +0.480 / +2.658 / +2.976
Hold func slow / typ / fast (ns)            +0.271 / +0.146 / +0.077      +0.263 / +0.166 / +0.083
Setup shift slow / typ / fast (ns)          +3.171 / +7.893 / +8.060      +2.731 / +7.819 / +8.090
Hold shift slow / typ / fast (ns)           +0.279 / +0.173 / +0.100      +0.263 / +0.167 / +0.096
Insertion clk_in / div2 / div4 (ns)         2.489 / 2.589 / 2.383         2.627 / 2.563 / 2.576
Skew clk_in / div2 / div4 (ns)              0.368 / 0.371 / 0.262         0.379 / 0.332 / 0.504
Four named crossings (ns)                   0.154, 0.225, 0.309, 0.257    0.208, 0.335, 0.235, 0.406
Other paths between sinks (ns)              0.258                         0.288
Paths into clock-gate enables (ns)          0.413                         0.386
Clock-pin slew at typical (ps)              124.2                         129.6
IR drop, worst rail (mV)                    0.98                          1.21
Gated flops (%)                             90.2, 91.1                    90.1, 91.1
Idle power (%)                              6.72                          6.74
Scan flops, chain lengths                   7,367, 920 or 921             7,367, 920 or 921
Spare clusters, farthest logic cell (um)    77, 291.8                     78, 194.3
Decap (times the edge), lowest tile         11.56, 4.19                   11.37, 5.40
Coverage, lines and branches (%)            99.69, 99.14                  99.69, 99.14
==========================================  ============================  ============================

6 Not run
=========

- A bench run that disables every window during the last dump and checks
  that the block never reads idle while a FIFO holds a word; the busy flag
  of release 1.8 rests on reasoning.
