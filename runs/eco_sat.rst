..
   ==========================================================================
   eco_sat.rst  Runs sat-eco and sat-eco2 of revision B
   ==========================================================================

=================================================
Revision B: the saturation-flag ECO, run sat-eco2
=================================================

Revision B adds the saturation flags of doc/interface.rst section 9 to
the routed database of release 1.3 (commit a892ee5) as a functional ECO
(plan: doc/eco_sat.rst).
Run sat-eco2 is ``make sat-eco SAT_ECO_VARIANT=sat-eco2`` of commit
58de03e on the release's database as this checkout rebuilt it.
Its sign-off is ``make sat-signoff SAT_ECO_VARIANT=sat-eco2
SIGNOFF_FLAGS=--record``, section 5.

1 The release database, rebuilt
===============================

``make eco`` of commit cb32fce ran every stage of release 1.3 from
synthesis to its ECO in an empty build folder at 8 threads (about 70
minutes). Its final DEF, netlist and constraints equal those of run
clk-3-eco5 byte for byte. Its SPEF differs only in the ``*DATE`` line and its
GDS only in the header's time stamp. ``make signoff`` of commit 33ac56f on
that database, with the sign-off configuration split into
signoff/zsp_common.toml, printed ``SIGNOFF PASS zsp: 31 passed; not
applicable: frozen, levels, faults``, the record included, and every own
check that follows it passed (scan shift 8 of 8 chains, four-state reset,
clock figures, gated flops 91.3%, idle power 7.47%, views read-back).

2 Trials on a copy of the database
==================================

The script was first run on a copy of the release database (variant
sat-dev, 4 threads), and each trial was read at its worst paths before the
next. The faults and their fixes are below.

=====  ====================================================  ==============================================
Trial  Seen                                                  Fix in the script
=====  ====================================================  ==============================================
1      instance and net of the same name stop the netlist    new instances take the prefix eco\_
       read of equiv
3      wake path into clk_in at -1.985 ns: the event flop    event and window leave through buffers beside
       drove 2,700 um of wire unbuffered. Hold -0.77 ns at   their flops; the four flops sit together, and
       a window flop, whose gate's net spanned the           their gate beside them
       accumulator
4      wake path at -0.32 ns with an OR behind the wake      the event clears the wake NAND's input with the
       NAND, which ends the block's slowest clk_in path      most slack (0.40 ns) through a NOR2B
6      the wake NOR placed at the centre of its nets, 700    cells placed beside their loads, from the flops
       um from the NAND; six nets over an antenna ratio      back
7      chains 4 and 5 would pass 915 flops                   chains traced from scan_in; a flop joins the
                                                             nearest chain with room
8      ID bit 1 at -0.05 ns with an OR behind the read mux   the select clears the NAND4 input with the most
                                                             slack (9.9 ns) behind the mux's OR input
=====  ====================================================  ==============================================

Equivalence of each trial's placed database with the synthesized patched
RTL passed (``signoff run signoff/zsp_sat.toml --only equiv``, 53 to 87 s).
On trial 4's routed database the router had rerouted 277 nets, 104 of them
neighbours of the new wires.

3 Run sat-eco
=============

The first run through ``make sat-eco`` (commit 6b01768) read its new loads
straight off the release nets. Its flow timing reported -0.17 ns at the
accumulator's compute enable and -0.08 ns on the register port's bundled
read path (``report_worst_slack``, flow constraints, slow corner), against
+0.21 ns for the release, so commit 324c792 taps every release net that the
edit reads through a buffer beside its driver, and renews the plan's counts
(131 cells, about 202 nets) before the next run. That run (same variant)
passed equiv, frozen, slack and every check up to the grid, and failed the
electrical check on 18 pins over the slew limit (the two register selects,
3.27 ns against 2.51 ns), 2 taps over 300 fF, and fanout on 6 nets, of which
four carried a diode beside every gate (the sign-off counts diodes into
fanout) and one, the new flops' reset tap, drove 16 flops. Its register
port's leaf groups, formed by bit order, came to 22.8 to 39.9 fF on the
budget's estimate. It was not signed off.

4 Run sat-eco2
==============

Commit 58de03e changes the script for those faults: the taps of
the register port's inputs are sg13g2_buf_4, the two register selects and
the event get their own buffers beside their loads, the new flops' resets
come from two taps of 8 loads, a tap climbs the release's buffer tree to a
net with fewer than 8 loads, the register port's flop groups are formed by
place, and a diode goes only beside a gate whose ratio the net breaks. The
run took 16 minutes at 8 threads to its database, and 3 more for the final
report and GDS. It printed the lines below.

.. code-block:: text

   sat eco: 136 cells placed in fill sites, 799 fill cells taken out, 92 put back in the sites left over
   sat eco: 136 new nets, 73 changed nets
   sat eco: 67 flop inputs on new or changed nets, worst setup 1.633612, worst hold -0.431557
   sat eco: 15 delay cells, then worst setup 1.633612, worst hold 0.150896
   worst slack max 0.13
   sat eco: antenna round 1, 3 gate pins over a ratio
   sat eco: antenna round 2, 0 gate pins over a ratio
   macro antenna: 0 of 2698 SRAM input pins over 100% of the required ratio
   sat eco: 154 cells and 151 nets added, 73 nets changed

The 15 delay cells stand on the scan inputs of flops that joined another
unit's chain (``u_comb.comb_state[122]`` and neighbours), which shift on
another clock branch. The chains now hold 909 to 915 flops.

The table below sets run sat-eco2 beside release 1.3 (run clk-3-eco5,
``make signoff`` of this checkout's rebuild, section 1). Slacks, power and
drop are the sign-off's, clock figures are ``make clock-figures`` at max RC,
and the counts are the ``frozen`` check's figures.

==================================  ======================  ======================
Figure                              Release 1.3             Revision B (sat-eco2)
==================================  ======================  ======================
Cells added / removed / resized     .                       151 / 0 / 0, and 3 diodes
Cells moved                         .                       0
Nets rerouted                       .                       342 (goal 404)
Setup, func, slow / typ / fast      0.310 / 1.893 / 2.620   0.199 / 1.894 / 2.620 ns
Hold, func, slow / typ / fast       0.230 / 0.133 / 0.064   0.230 / 0.133 / 0.066 ns
Setup, shift, slow / typ / fast     2.377 / 7.516 / 10.331  2.352 / 7.499 / 10.316 ns
Hold, shift, slow / typ / fast      0.297 / 0.178 / 0.091   0.297 / 0.178 / 0.091 ns
Insertion clk_in / div2 / div4      2.304 / 2.437 / 2.123   2.304 / 2.438 / 2.123 ns
Skew clk_in / div2 / div4           0.444 / 0.424 / 0.309   0.444 / 0.425 / 0.305 ns
Crossings NCO / combs / FFT / out   0.169 / 0.317 / 0.451   0.169 / 0.318 / 0.461
                                    / 0.478                 / 0.479 ns
Power at the workload               49.41 mW                49.46 mW
Static drop, worst rail             1.09 mV                 1.09 mV
Scan flops, chains                  7,275 in 909 to 910     7,295 in 909 to 915
Gated flops                         91.3% of 7,275          91.1% of 7,295
Idle power                          7.47%                   7.58%
==================================  ======================  ======================

The worst setup path in func mode is now the wake path into
``datapath_active`` (0.199 ns at slow), which the event joins through the
NOR2B of section 2. The new register-port flops' leaf groups read 16.8 to
26.9 fF on the budget's estimate (pins plus 0.16 fF per um of half
perimeter) and the accumulator's 21.8 fF. Two of the four register-port
groups are over 24 fF (26.9 and 25.0 fF), which the clock figures above do
not show: clk_div4 skew and insertion did not grow.

.. image:: ../doc/images/eco_sat.png

The picture shows run sat-eco2 with the ECO's cells in green: the whole
block, and the register port's new flops and logic in the box around them.

5 Sign-off of the revision
==========================

``make sat-signoff SAT_ECO_VARIANT=sat-eco2 SIGNOFF_FLAGS=--record`` of
commit e53e644, with the views of run sat-eco2 committed in views/sat/,
rebuilt the views and printed::

    SIGNOFF PASS zsp-sat: 30 passed; not applicable: lock, levels, faults, record

The run starts in the patched copy, which has no locked limits beside it,
so its lock check has nothing to compare; the release's sign-off and CI
check the lock. Its frozen check found no change to ports, pins, pin
order, outline or placement, equiv proved 7,312 registers' next states,
7,295 clocks and resets and 2,712 macro inputs equal to the synthesized
patched RTL, and the goals passed: cells_moved 0, cells_added 151 of 262,
nets_rerouted 342 of 404. The mutants of the draw are the release's, and
none falls in the revision's logic. The survivors are the release's (21,
28, 33 and 104). ``make sat-record`` took the run's figures into
runs/signoff.csv under zsp-sat.

The own checks that followed in the same target gave: scan shift through
all 8 chains (7,295 flops, 118 s), four-state reset with 0 failures, every
clock figure met, 91.1% of flops behind a live gate, idle power 7.58% of
the workload's standard-cell power, and every view read back (LEF 5 of 5
items, slow and fast Liberty with 1,108 arcs within 5 ps, supply netlist,
the netlist bench runs registers and rate2x4 on the revision's bench, and
the 8 scan chain files). The target exited with status 0.

6 Open and unchecked
====================

- The W1C of a saturation bit and a new event of its window in one cycle
  is not reached by any bench case, since no port shows that cycle
  (doc/verification.rst section 13.5).
- Two of the register port's four new leaf groups are over the 24 fF
  estimate (26.9 and 25.0 fF), because the free sites near the release's
  register bits are spread; the clock figures stay within the release's.
- No release run (``signoff run --release``) was made of the revision.
- The root-clock bench (``make clock-bench``) models the release's wake
  terms and was not run on the revision.
- The accumulator gets 4 flops, not the plan's estimate of about 12: the
  event and a 3-bit window are all that the function needs.
