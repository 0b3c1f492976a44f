..
   ==========================================================================
   revision_d.rst  Spare and decap cells in the base layers, release 1.6
   ==========================================================================

====================================================
Revision D: spare and decap cells in the base layers
====================================================

Revision D rebuilds release 1.5 from its unchanged sources (RTL, testbench,
constraints, outline, macro places, pins, grid and clock structure) with
spare cell clusters and decap cells in the base layers (doc/floorplan.rst
sections 8.1 and 8.2, review F1 to F7 and G1 to G3 in
doc/design_review.rst section 9). Every run below was made at 8 threads in
the build folder of run base, which was empty when the run started. The
release is run base-eco of 212cf21 (section 6); runs 1770750 and 899bab3
came before it, and section 9 rebuilds it with one command at edfe49f.

1 Estimates before the first run
================================

The spare clusters were planned on the global placement of release 1.5
(run base of b3aef92), which the revision repeats exactly.
``spare_plan.py`` found a standard-cell region of 3.93 mm2 and needed 76
clusters at a 190 um reach (64 of 83 lattice points, 12 added), against
the plan's estimate of about 60. A square lattice of the same reach, or
pure greedy covering, needed 94 to 123. At 76 clusters of 20 cells the
spares come to 1,520 cells and 21,511.5 um2, and the gated share with the
spare registers counted as ungated to 6,646 of 7,371 (90.2%).

Release 1.5's routed standard-cell power at the workload, split by clock
domain with ``domains.tcl`` on its final database (run base-eco of
b3aef92), is 13.03 mW for clk_in, 12.71 mW for clk_div2 and 2.20 mW for
clk_div4. The coincident edge then switches 273.4 pF, 1.69 times the
161.7 pF of an average clk_in cycle. Ten times that is 2.73 nF, or 57,000
sg13g2_decap_8 at 48.0 fF (0.72 mm2). The flow plans 12 times, 3.28 nF.
On release 1.5's global-route database the placement script put 63,869
sg13g2_decap_8 and 11,212 sg13g2_decap_4 (3.335 nF) within the 80% cap of
each tile.

2 Faults found before global route
==================================

Three faults were found on the way to the first global route, each before
it reached a routed database.

=====================================  ==========================================  ==========================================
Seen                                   Cause                                       Fix
=====================================  ==========================================  ==========================================
The first place stage stopped:         The flow sources its hooks inside a         Settings of spares.tcl, decap.tcl,
``can't read "::spare_script"``        procedure, so top-level settings of a       domains.tcl and decap_window.tcl set in
                                       sourced script are local to it              the global namespace (03db07c)
``make spare-check`` on a test         The kit's LEF gives CLK the signal type     Every input of SIGNAL or CLOCK type is
database: 152 of 2,508 spare inputs    CLOCK, and spares.tcl tied only SIGNAL      tied; all 33 inputs of each cluster are
open, every sdfrbp_0/CLK and           inputs. Floating clock inputs also drew     on its ties (1770750)
slgcp_0/CLK                            0.218 mW in the stage power
The decap shares on release 1.5's      The timer's default activity opens every    The global-route stage simulates its own
global route: the front end's tiles    clock gate; the shares were off by up to    netlist on the workload (idle_power.py
at 1 to 3.5 times at the workload      ten times against the workload              --activity-only, 7 minutes) and reads
                                                                                   that activity for the shares (1770750)
=====================================  ==========================================  ==========================================

The placed-design checks of CI also failed on the first placed database:
``check_flow.tcl`` on 76 unclocked register pins and
``check_floorplan.py`` on 76 scan flops off scan_en and out of the chains.
Both are the spare registers, unclocked and outside the chains by design.
The checks now keep them apart, count them, and fail on any other
register (bee9b20).

3 Judgement at global route
===========================

The table compares run base of 1770750 at global route with release 1.5's
run at the same stage (run base of
b3aef92). Timing is ``scripts/report_timing.tcl`` on each 5_1_grt
database with global-route parasitics (ZSP_PARASITICS=global_routing),
each mode's own constraints, slow corner for setup and fast for hold. The
clock figures are ``make clock-figures`` at the slow corner, and the power
is ``make stage-power`` with the activity of release 1.5's sign-off on
both databases.

=====================================  ===========================  ===========================
Figure at global route                 Release 1.5 (b3aef92)        Revision D (1770750)
=====================================  ===========================  ===========================
Setup func clk_in, clk_div2, clk_div4  -0.216, +0.919, +1.460 ns    -0.071, +0.803, +1.793 ns
Hold func, fast                        +0.130, +0.147, +0.149 ns    +0.132, +0.093, +0.125 ns
Setup and hold shift (scan_clk)        +23.291, +0.167 ns           +23.161, +0.168 ns
Flow's worst slack, setup and hold     -0.63, +0.10 ns              -0.43, +0.10 ns
Insertion, latest sink                 2.560, 2.590, 2.438 ns       2.552, 2.614, 2.454 ns
Skew                                   0.370, 0.294, 0.251 ns       0.339, 0.306, 0.257 ns
Crossings                              0.201, 0.190, 0.326, 0.336   0.274, 0.167, 0.304, 0.315
Power, total and clock group           41.35 mW, 10.11 mW           41.53 mW, 10.25 mW
Spare clusters, farthest logic cell    none                         76, 192.9 um (placed)
Decap                                  none                         63,062 decap_8, 13,126
                                                                    decap_4, 3.342 nF (12.22
                                                                    times)
=====================================  ===========================  ===========================

Insertion and skew are for clk_in, clk_div2 and clk_div4, and the
crossings in the order configuration into the NCO, integrators to combs,
FFT unload to the accumulator and accumulator to readout, as magnitudes.
The setup misses at global route are those of release 1.5 at the same
stage, which its routing and ECO closed, so detailed routing was started.
Of the 69 tiles with a need, 25 reached their 80% cap and 17 stay under 10
times their own share, the lowest (x 750 to 1,000 um, y 1,000 to 1,250
um) at 6.73 times. 39 tiles took the rest of their neighbours' need.

4 First final run, base-eco of 1770750
======================================

``make signoff SIGNOFF_FLAGS=--record`` continued from global route
through detailed routing (14,889 violations in the first pass, none after
the antenna round), the flow's final report and the ECO. The ECO found
setup +0.46 ns and hold -0.04 ns with the flow's extraction, upsized 7
clock drivers, 86 output-port drivers and 324 drivers of SRAM inputs,
added 276 hold cells on 216 endpoints, and removed 2,537 decap cells from
the windows of its 737 new or resized cells before legalizing. It moved 6
spare cells.

The sign-off of that database printed these failures before it was
stopped::

    FAIL  rebuilt      2 of 5 items passed
            fail views/zsp.lef: differs from build/views/zsp.lef
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 76772 loaded nets have no or partial parasitics
                 (unrouted or open?): spare_r09_c05_low_1

The views were release 1.5's and were renewed. Every other check that
reported passed (lock, design, size, structure, bench, crossings,
placement, equiv, antenna, coverage, grid, electrical, slack, corners,
constrained, clocks, sdc, exceptions, gatesim, macros, power, routing,
mutants, rtl). The routing check found spare_r09_c05_low_1 connected, but
in the extraction (the flow's and the sign-off's alike) the tie pin of
spare_r09_c05_tielo_1 hung on a node with no resistor to the rest of the
net. The router had begun that path at a bare wire point, and the
extractor follows path junctions rather than shapes. Routed again alone in
a scratch session, the net came out whole (``report_parasitic_annotation``:
no partial driver). The ECO now extracts its routed database, reads it
back and routes every partial net again (93b247c).

The run was then stopped by the machine's memory: the sign-off's own
process (9.3 GB) was killed while its decks ran beside the extra-rules run
and two other large jobs. Later runs kept the extra-rules run first in
line for the memory killer.

5 Second final run, base-eco of 899bab3
=======================================

Run base-eco of 93b247c extracted its database inside the ECO, and the
extraction dropped the router's patches from the database that the ECO
then wrote. Its sign-off found them missing::

    FAIL  routing      5 of 9 items passed
            fail rules/Min_Area/Metal2: 16111 in .../routing/violations.txt
    FAIL  drc          3 of 5 items passed
            fail rule/M2.a: 1 of '5.17. M2.a: Min. Metal2 width: 0.2 um.' at (2390.23, 634.21) in zsp
            fail rule/M2.b: 6 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'

with 2,410 markers on Metal3 and 831 on Metal4 beside them, and its
parasitics check passed. Commit 899bab3 moves the extraction into a
session of its own on a written copy (flow/scripts/partial_nets.tcl). Its
ECO repeated every step of the two before, found spare_r09_c05_low_1
partial in the first round and no partial net in the second, and took 473
one-site fill cells from the row ends. ``make signoff
SIGNOFF_FLAGS=--record`` then printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... cell_area_um2=1.1573e+06 ... power_mw=40.38 ... setup_slack_ns=0.462

The own checks that followed gave these results. Every one passed except
the spare check.

=============================  ==========================================================
Check                          Result on run base-eco of 899bab3
=============================  ==========================================================
scan-sim                       8 chains of 911 or 912 flops shift, 76 spare registers left
                               out
xsim                           0 failures; the 76 spare registers at 0 in 64 samples
clock-figures                  insertion 2.448, 2.561, 2.406 ns; skew 0.376, 0.314, 0.325
                               ns; crossings 0.183, 0.310, 0.370, 0.332 ns
gated-flops                    90.2% of 7,371 with the spare registers, 91.1% of 7,295
                               without
idle-power                     6.74% (2.09 of 31.00 mW)
power-groups                   clock tree 9.80 mW (above leaf gates 5.63, leaf gates 1.29,
                               leaf nets and buffers 2.88), spare cells 0.0003 mW
views-check                    LEF, slow and fast Liberty (1,108 arcs within 5 ps),
                               netlists, bench and scan chains pass
spare-check                    FAIL: farthest logic cell wire37354 385.2 um from cluster
                               spare_r02_c04; 76 clusters of 20 cells, 21,511.5 um2,
                               76 registers, 2,508 inputs on 380 ties, none in a tree or
                               chain
decap-report                   73,651 cells, 3.232 nF, 11.73 times the edge's 275.5 pF;
                               2,537 removed by the ECO
=============================  ==========================================================

The two farthest cells are sg13g2_buf_8 repeaters that repair placed on
the scan_out[1] and scan_out[2] nets, from the scan-out gates at (692,
275) um to the output buffers at (1,571, 272) um across frame0 on Metal5.
They stand at (763.0, 9.4) and (763.0, 13.2) um, at the foot of the
channel between staging and frame0, a dead end 240 um deep whose soft
blockage lets repair cells in. No place of the standard-cell region lies
within 200 um of it, so no cluster can serve it. Every other logic cell
lies within 195 um of a cluster. Section 6 gives the fix and its run.

The release run on the same database and views (``signoff run
signoff/zsp.toml -D variant=base-eco --release -j 4``, in the checkout of
899bab3 with its empty signoff/pending) printed ``SIGNOFF PASS zsp: 31
passed; not applicable: frozen, levels, faults``, the record 24 of 24
included. The release bars leave the extra rules out above 10,000 cells,
and the open items were added to signoff/pending after it, so that a
release run of that commit fails until they are closed.

6 Closing run, base-eco of 212cf21
==================================

Run base-eco of 899bab3 left two targets open: the spare distance
(section 5) and the stricter antenna reading (section 7). Commit 212cf21
changes the flow for both, and for nothing else.

- ``keepout.tcl`` blocks a channel that ends at the core edge hard farther
  than 100 um from its mouth: the channel between staging and frame0 from
  y 7.56 to 127.33 um. Its 100 um near the mouth and the four channels
  between facing macros stay soft, for the tree and repair.
- ``spares.tcl`` writes the soft channels apart, and ``spare_plan.py``
  takes every point of them (a 5 um grid, 1,418 points) as a place that a
  cluster must reach, as it takes every logic cell. On the region and
  placement of 899bab3 the planner then needs 80 clusters instead of 76;
  with only the dead-end channel's soft part among the places it still
  needs 76 (scratch runs of the planner), so the four other channels
  take the four added clusters.
- The ECO places an sg13g2_antennanp beside each standard-cell input whose
  cumulative ratio on some layer, as OpenROAD gives it, passes 90% of the
  ratio that OpenROAD requires there (``gate_antenna.tcl``), in up to two
  rounds, and stops if any input is over 100%. The cause of the three
  readings over 200 was Metal1: on acc0.wdata[11] the inputs of hold36532
  and hold37629 share a Metal2 wire of about 216 um before the driver joins
  on Metal3, and OpenROAD read them at 199.33 on Metal2 while the kit's
  deck adds the gates' Metal1 (3.87) for 203.2; the GATE input of
  fftbuf1.a_gate.cell read 199.93 on Metal4 and 201.13 in the deck. On the
  final database of 899bab3 the step finds 35 inputs over 90%, those three
  among them.

``make signoff SIGNOFF_FLAGS=--record`` of 212cf21 ran every stage in an
empty build folder (``build/`` of a separate checkout, 14:10 to 16:11 for
the flow). At global route the flow's worst setup slack after repair was
-0.42 ns (-0.43 ns in run 899bab3 at the same point), and the decap step
placed 63,122 sg13g2_decap_8 and 12,975 sg13g2_decap_4 (3.341 nF, 12.22
times the need planned from release 1.5; 23 tiles at their cap), so
detailed routing went on; it ended with no violation. The two scan_out
repeaters (wire37583, wire37584, sg13g2_buf_8) now stand at (759.8, 128.5)
and (759.8, 132.3) um in the channel's soft part, 105 um from the nearest
spare cell.

The ECO upsized 5 clock drivers and 86 output-port drivers, strengthened
324 drivers of SRAM inputs, and removed 2,784 decap cells from the windows
of its 767 new or resized cells. It placed 32 diodes at SRAM inputs, then
47 and 5 diodes at standard-cell inputs in two rounds (68 more decap cells
removed), after which the flow's own antenna loop found 2 and then 1
violation and repaired them. It left no standard-cell input over 90% of
its ratio and no SRAM input over 100%; its extraction check found no
partial net, and it took 474 one-site fill cells from the row ends. The
log's count of "cells placed or moved with the diodes" (32, 32, 4) leaves
out the diodes that the legalizer did not move.

The views of the new database differ from the committed ones (the ports'
antenna areas in the LEF, the Liberty timing and the spare list), so the
sign-off inside ``make signoff`` failed its rebuilt check at once and was
stopped; the own checks that follow it in the recipe ran on. views/ was
renewed from that build (4d76783), and ``signoff run signoff/zsp.toml -D
variant=base-eco --record -j 6``, from a checkout of 4d76783 on the same
build folder, printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... cell_area_um2=1.1607e+06 ... power_mw=40.553 ... setup_slack_ns=0.43274 hold_slack_ns=0.079942

with the goals 9 of 9. The own checks gave these results; power-groups,
which reads the sign-off's report, ran after the record run.

=============================  ==========================================================
Check                          Result on run base-eco of 212cf21
=============================  ==========================================================
scan-sim                       8 chains of 911 or 912 flops shift, 80 spare registers left
                               out
xsim                           0 failures; the 80 spare registers at 0 in 64 samples
clock-figures                  insertion 2.468, 2.564, 2.420 ns; skew 0.437, 0.314, 0.306
                               ns; crossings 0.104, 0.228, 0.310, 0.266 ns
gated-flops                    90.2% of 7,375 with the spare registers, 91.1% of 7,295
                               without
idle-power                     6.74% (2.10 of 31.16 mW)
power-groups                   clock tree 9.92 mW (above leaf gates 5.75, leaf gates 1.28,
                               leaf nets and buffers 2.89), spare cells 0.0003 mW
views-check                    LEF, slow and fast Liberty (1,108 arcs within 5 ps),
                               netlists, bench and scan chains pass
spare-check                    PASS: 80 clusters of 20 cells, 22,643.7 um2, 80 registers,
                               2,640 inputs on 400 ties, none in a tree or chain;
                               farthest logic cell hold38095 196.3 um from spare_r04_c00
decap-report                   73,245 cells, 3.217 nF, 11.65 times the edge's 276.2 pF;
                               lowest tile 4.76; 2,852 removed by the ECO
strict-antenna                 PASS: no marker, 2,192 s at 1 thread
=============================  ==========================================================

The release run on the same database and views (``signoff run
signoff/zsp.toml -D variant=base-eco --release -j 6``, from a checkout of
97397eb, whose signoff/pending is empty) printed ``SIGNOFF PASS zsp: 31
passed; not applicable: frozen, levels, faults``, the record 24 of 24
included. CI of 97397eb (``.ci/run`` in a fresh clone, pinned to 4 CPUs)
passed in 16 minutes.

7 The kit's extra DRC rules and the stricter antenna reading
============================================================

``signoff run signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4``
(the sign-off's configuration with ``extra_rules = true``) ran on the GDS
of run base-eco of 1770750, which holds the same cells in the same places
as the final run and differs from it in the wires of one spare tie net.
It took 7,012 s (the longest part of the maximal runset on one thread)
and printed::

    PASS  drc          3 of 3 items passed, 7012 s

with no marker in the front-end, back-end and wells decks or in any of the
six parts of the maximal runset. The same command on the final run's GDS (``--out build/signoff/extra_899bab3``)
took 7,300 s and printed::

    PASS  drc          3 of 3 items passed

again with no marker in any deck or part.

The stricter antenna reading (the kit's antenna deck with credit only for
a diode over 0.16 um2, as in the sign-off's notes for IHP) ran on the GDS
of each of the three final runs. On the final run's GDS it took 1,928 s and
found two nets over the ratio of 200, the same on all three GDS files:
the inputs of the hold cells hold36532 and hold37629 (both
sg13g2_dlygate4sd3_1, on net acc0.wdata[11]) at 203.2, and the GATE input
of fftbuf1.a_gate.cell at 201.1. (The record first named hold35973 for
the second pair of markers, from the nearest pin; the markers lie on the
gates of hold37629.) The kit's own antenna deck and the
sign-off's antenna check pass them, since they count the drivers'
diffusion. No SRAM input is among them (release 1.2 had seven at 204.6 to
226.0), since the ECO places diodes at SRAM inputs by their own metal.

The reading is now ``make strict-antenna`` (``scripts/strict_antenna.py``,
which makes the deck's copy from the installed kit at each run). On the
GDS of 899bab3 it printed ``FAIL 32 markers at 6 gates`` in 1,694 s at one
thread, and on the GDS of run base-eco of 212cf21::

    strict antenna: .../base-eco/6_final.gds, top zsp, 2192 s at 1 threads
    strict antenna: PASS no marker

The extra rules' run on the GDS of run base-eco of 212cf21 (``--out
build/signoff/extra``, beside the release run and CI) printed::

    PASS  drc          3 of 3 items passed, 8888 s

with no marker in the front-end, back-end and wells decks or in any of the
six parts of the maximal runset. Release 1.6 is declared on it.

8 Against release 1.5
=====================

Figures are the sign-off's and the own checks' at the end of each run.

========================================  ===========================  ===========================  ===========================
Figure                                    Release 1.5 (b3aef92)        Run 899bab3                  Release 1.6 (212cf21)
========================================  ===========================  ===========================  ===========================
Setup func, slow, typ, fast               +0.490, +2.487, +2.868 ns    +0.462, +2.686, +3.124 ns    +0.433, +2.614, +3.092 ns
Hold func, slow, typ, fast                +0.273, +0.168, +0.079 ns    +0.265, +0.161, +0.085 ns    +0.262, +0.156, +0.080 ns
Setup shift, slow, typ, fast              +2.567, +7.663, +8.000 ns    +2.851, +7.818, +8.270 ns    +2.317, +7.520, +8.281 ns
Hold shift, slow, typ, fast               +0.273, +0.168, +0.099 ns    +0.298, +0.184, +0.097 ns    +0.279, +0.168, +0.095 ns
Insertion, clk_in, clk_div2, clk_div4     2.424, 2.545, 2.426 ns       2.448, 2.561, 2.406 ns       2.468, 2.564, 2.420 ns
Skew                                      0.392, 0.344, 0.289 ns       0.376, 0.314, 0.325 ns       0.437, 0.314, 0.306 ns
Crossings                                 0.141, 0.263, 0.285, 0.221   0.183, 0.310, 0.370, 0.332   0.104, 0.228, 0.310, 0.266
Clock-pin slew at typical                 126.3 ps                     126.8 ps                     124.5 ps
Workload power                            40.17 mW                     40.38 mW                     40.55 mW
Clock tree above leaf gates, leaf         5.46, 1.30, 2.88 mW          5.63, 1.29, 2.88 mW          5.75, 1.28, 2.89 mW
gates, leaf nets and buffers
Flops, logic, data buffers, delay cells   11.22, 4.58, 2.24, 0.25 mW   11.22, 4.58, 2.24, 0.25 mW   11.22, 4.58, 2.24, 0.31 mW
Macros, leakage of fill, decap, diodes    12.24, 0.000 mW              12.24, 0.053 mW              12.24, 0.053 mW
Static drop, worst rail                   0.92 mV (0.077%)             1.18 mV (0.099%)             1.06 mV (0.088%)
Idle power                                6.54%                        6.74%                        6.74%
Standard-cell area                        1,134,004 um2                1,157,290 um2                1,160,679 um2
Utilization of the outline                56.7%                        57.1%                        57.1%
Placed cells (sign-off)                   75,974                       77,853                       77,906
Leaf gates, clock buffers, leaf buffers   909, 1,127, 1,703            908, 1,191, 1,705            903, 1,292, 1,700
Delay cells, data buffers                 2,058, 9,072                 2,119, 9,056                 2,226, 9,090
Spare clusters, cells, area               none                         76, 1,520, 21,511.5 um2      80, 1,600, 22,643.7 um2
Farthest logic cell from a cluster                                     385.2 um (two cells), 195    196.3 um
                                                                       um for the rest
Gated flops with and without spares       91.1%                        90.2%, 91.1%                 90.2%, 91.1%
Decap cells, capacitance, ratio           none                         73,651, 3.232 nF, 11.73      73,245, 3.217 nF, 11.65
Lowest tile ratio                                                      4.86                         4.76
Decap removed by the ECO                                               2,537                        2,852
Extra DRC rules                           not run                      no marker                    no marker
Stricter antenna reading                  not run                      2 nets at 201.1 to 203.2     no marker
========================================  ===========================  ===========================  ===========================

The cell counts of the runs are those of ``make power-groups`` on their
sign-off data.

.. image:: ../doc/images/spares.png

The picture shows the logic cells of run base-eco of 212cf21 in grey and
its 80 spare clusters highlighted (``make image-spares``).

Against run 899bab3, the tree built on the changed placement has 101 more
buffers above the leaf gates (1,292 against 1,191), and clk_in's skew rose
from 0.376 to 0.437 ns, within the target of 0.6 ns; the clock tree's
power rose by 0.12 mW. The worst setup slack in func at the slow corner
fell from +0.462 to +0.433 ns, and in shift from +2.851 to +2.317 ns.

9 Rebuild from an empty build folder at edfe49f
===============================================

Release 1.6 was made in steps (section 6): the flow of 212cf21, the views
renewed in 4d76783, the record and release runs from 4d76783 and 97397eb.
Commit edfe49f keeps the flow inputs, the sign-off configuration, the
views and the empty signoff/pending of 97397eb; against it, edfe49f adds
only the register port's unit bench (tests/units/, the Makefile targets
unit-bench and unit-bench-bad, CI's bench job) and records.

``make signoff NUM_CORES=8`` ran in a fresh clone of edfe49f beside the
locked limits, with build/ linked to an empty folder and the run pinned
to 8 CPUs. Its stages ended at these times (one night, start 23:08):

=========================  ==========  ==============================================
Stage                      Ended       Notes
=========================  ==========  ==============================================
synth, floorplan, place    23:19:46
cts                        23:24:43
grt                        23:48:33    63,122 sg13g2_decap_8 and 12,975
                                       sg13g2_decap_4, 3.341 nF, 12.22 times the
                                       planned 273.4 pF, 23 tiles at their cap
route, finish              00:43:22
eco                        02:19:48    2,852 decap cells removed; diodes in antenna
                                       rounds of 47 and 5; no partial net; 474
                                       one-site fill cells taken from row ends
views                      02:27:21    the six committed files of views/ equal the
                                       rebuilt ones byte for byte
sign-off                   03:26       ``SIGNOFF PASS zsp: 31 passed; not applicable:
                                       frozen, levels, faults``
own checks                 03:39       every one passed; exit 0
=========================  ==========  ==============================================

The whole command took 4 h 31 min. Every step that the log reports gave
the counts of run base-eco of 212cf21 (section 6): the decap step at
global route, the decap cells removed and the diodes of the ECO. The
sign-off ran the record check against runs/signoff.csv (24 of 24) and
printed the goals 9 of 9; every figure that it prints equals the one that
runs/signoff.csv holds for run base-eco of 212cf21 to the digits held
there (power 40.553 mW, cell area 1.1607e+06 um2, setup 0.43274 ns, hold
0.079942 ns, wire length 4.0861e+06 um, 33,454 timed endpoints, the bench
figures), and so do the worst slacks in each mode and corner, the clock
slew (124.471 ps), the static drop (1.058 mV) and the mutant scores (27 of
30 and 19 of 20, the survivors 21, 28, 33 and 104). The own checks:

=============================  ==========================================================
Check                          Result of ``make signoff`` at edfe49f
=============================  ==========================================================
scan-sim                       PASS, 8 of 8 chains shift, 0 scan flops not reached
xsim                           PASS, 0 failures; 80 spare registers sampled 64 times
clock-figures                  insertion 2.468, 2.564, 2.420 ns; skew 0.437, 0.314, 0.306
                               ns; crossings 0.104, 0.228, 0.310, 0.266 ns; every target
                               met
gated-flops                    90.2% of 7,375 with the spare registers, 91.1% of 7,295
                               without
idle-power                     6.74%
power-groups                   clock tree 9.9192 mW of 40.5534 mW
views-check                    LEF, slow and fast Liberty (1,108 arcs within 5 ps),
                               netlist supplies, netlist bench (registers, rate2x4), scan
                               chains (7,295 flops) pass
spare-check                    PASS: 80 clusters of 20 cells, 22,643.7 um2, farthest
                               logic cell 196.3 um, 80 registers
decap-report                   PASS: 73,245 cells, 3.217 nF, 11.65 times the coincident
                               edge's 276.2 pF, lowest tile 4.76, 2,852 removed by the ECO
=============================  ==========================================================

The release run on the same database (``signoff run signoff/zsp.toml -D
variant=base-eco --release -j 6 --out build/signoff/release``, pinned to
7 other CPUs, 03:27 to 04:23) printed ``SIGNOFF PASS zsp: 31 passed; not
applicable: frozen, levels, faults``, the record 24 of 24 and the goals 9
of 9 included. ``make strict-antenna STRICT_THREADS=1`` on the rebuilt GDS
printed ``strict antenna: PASS no marker`` in 3,160 s at one thread
(beside the release run). The kit's extra DRC rules were not run again on
the rebuilt GDS; their run of section 7 was on the GDS of run base-eco of
212cf21, whose database is no longer on the machine, so the two GDS files
were not compared.

CI (``.ci/run`` in fresh clones beside the locked limits, CI=true, an
empty HOME, 4 CPUs, beside the rebuild) passed in 19 minutes on edfe49f
and in 21 minutes on f8622cd, lock 3 of 3 in both.
