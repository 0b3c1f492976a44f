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
the build folder of run base, which was empty when the run started.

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
