..
   ==========================================================================
   first_placement.rst  Runs base-1 to base-4, the first placements
   ==========================================================================

=======================================
Runs base-1 to base-4: first placements
=======================================

Four placements of the integrated RTL were run, the first with CIC order
4 and the others with order 3. Each reached detailed placement. base-4 is
the cold CI run on the RTL whose bench passes all nine runs. The slack
below is at the slow corner with derates and uncertainty, before the clock
tree, from ``scripts/report_timing.tcl``.

1 Figures
=========

The figures of the four runs are these.

=====================  ==========  ==========  ==========  ==========
Figure                 base-1      base-2      base-3      base-4
=====================  ==========  ==========  ==========  ==========
Cells without buffers  65,959      60,938      61,112      60,901
Cell area A (um2)      919,404     854,105     854,279     855,334
Core height (um)       2,298.24    2,260.44    2,260.44    2,260.44
Aspect ratio           1.366       1.389       1.389       1.389
Utilization placed     55.6%       55.4%       55.3%       55.3%
clk_in WNS (ns)        -2.159      -1.174      -1.689      -1.259
clk_in TNS (ns)        -159.6      -18.8       -46.6       -36.3
clk_div2 WNS (ns)      +1.332      +1.633      +0.914      +1.117
clk_div4 WNS (ns)      -0.170      +0.089      -0.537      -0.042
scan_clk WNS (ns)      +23.967     not run     +23.548     +23.751
Congested tiles        13.6%       11.9%       12.1%       14.3%
=====================  ==========  ==========  ==========  ==========

2 Clock root
============

In base-1 the placer put the clock mux at the south edge next to clk_in
(x 1,585, y 8) and the root gates 100 um west of the channel at spine
height, so the trunk would have started behind the mux. From base-2 the mux
and the four root gates are fixed where the channel between columns 2 and
3 meets the spine, as the plan places the root.

3 Constraints
=============

The early sign-off run on base-1 failed::

    FAIL  sdc          21 of 23 items passed
        fail input_delay/shift: smp_chan[0] ... no [[timing.port]] gives input_ns
    FAIL  exceptions   1 of 3 items passed
        fail reasons: 7 of 23 exceptions have no reason ...
        fail paths: 1 of 23 exceptions match no path in any mode

The data ports had been timed on scan_clk in shift mode, for which the
specification gives no budget. They are now bounded by a maximum delay,
like the register port, since the filterbank and the packetizer run on the
chip's clock while the chains shift. Every exception got its own reason,
and the false path to scan_out in functional mode, which matched nothing
while scan_out is driven low, was removed. From base-2 the early run gives
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.

4 Open
======

The worst clk_in paths run from the integrator's context-load select
(``u_integrator.nco_load``, a buffer tree of 1.8 ns to its mux selects)
through a carry chain of about 40 gates into ``u_integrator.acc_q``, so the
integrator loop is not the single parallel-prefix adder of the plan. The
worst clk_div4 path of base-3 is selector status into ``u_regport.reg_rdata``.
Both need RTL or synthesis work. The placer's congestion target was not
reached in any run (about 12% of tiles over), which is to be judged at
global routing. Hold is negative only with ideal clocks. No clock tree,
routing, DRC or static drop has been run.
