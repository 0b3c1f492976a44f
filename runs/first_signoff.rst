..
   ==========================================================================
   first_signoff.rst  Run full-4 routed, and the first whole sign-off run
   ==========================================================================

=====================================================
Run full-4: first routed database and whole sign-off
=====================================================

Run full-4 (commit 2a82b7d) was taken from global route through detailed
routing, antenna repair, fill, the final report and the GDS in 18 minutes
at 8 threads. Detailed routing ended with no violation after two antenna
rounds::

    [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/zsp.toml`` then ran every check on it. This record
lists what failed and what followed.

1 Results
=========

The sign-off's verdict per check is given below. Checks not listed passed
(lock, design, size, structure, bench, equiv, coverage, antenna, placement,
parasitics, corners, gatesim, constrained, sdc, exceptions, mutants,
routing, macros, power, lvs).

===========  ======  ==========================================================
Check        Result  Worst item
===========  ======  ==========================================================
crossings    FAIL    the shift-mode entry for reg_req and its bundle matched no
                     crossing, since shift mode is not searched
grid         FAIL    344 supply pins on no net, all on the 172 gate drive
                     buffers
ir           ERROR   the drive buffers' current could not be counted
electrical   FAIL    slew 0.658 ns on frame0.macro/A_DIN[25] (0.595), 76.1 fF
                     on frame0.macro/A_DOUT[18] (64), 338.8 fF on a selector
                     flop output (300)
slack        FAIL    setup -0.380 ns into u_clkgen.datapath_active (func,
                     slow), hold -0.026 ns (func, fast) and -0.039 ns (shift,
                     fast)
clocks       FAIL    port skew 0.714 ns at u_readout.spec_valid (0.5)
rtl          FAIL    1,044 of 6,844 registers not matched or not equal to the
                     RTL, with 483 RTL and 452 netlist registers unpaired
===========  ======  ==========================================================

2 Diagnosis and fixes
=====================

The gate drive buffers are created do-not-touch, so that the buffer removal
at the start of global placement keeps them, and ``global_connect`` skips
do-not-touch cells. ``connect.tcl`` now clears the flag first and stops the
flow on any open supply pin (fault I3 of doc/design_review.rst).

The setup miss and the port skew came from the always-on branch. Removing
the delay buffers ahead of the divided clocks' root gates also removed
those of the branch to the divider and reset flops, which shares the
trunk, so those flops were clocked 1.7 ns before the registers that feed
them. ``balance.tcl`` now brings every register of the three clocks to the
latest arrival after the tree.

The electrical misses are on nets that grew in routing. Repair now keeps
20% margin on slew and capacitance, and 0.1 ns on hold.

The shift-mode crossing entry for the register port was removed, since the
sign-off does not search shift mode for crossings. The reset's shift-mode
entry stays.

The rtl check pairs registers by name. Synthesis merges registers that it
finds equal (for example the top bit of a mixer product with the bit
below, ``u_mixer.is_low[24]``) and renames others, and the registers whose
fan-in holds an unpaired one then compare unequal. The gate-level bench
(gatesim) passes all 11 runs on the synthesized and the final netlist from
three random starts and from all ones, and the final netlist is proved
equal to the synthesized one (equiv). Why the pairing fails was not found
in this run, so the check stands as a miss.

The DRC deck's result on this GDS is in the sign-off report of the run.
