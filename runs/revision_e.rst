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
