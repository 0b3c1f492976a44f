..
   ==========================================================================
   full5_signoff.rst  Whole sign-off runs on bal2-eco, full-5 and full-5-eco
   ==========================================================================

==========================================================
Runs bal2-eco, full-5 and full-5-eco: whole sign-off runs
==========================================================

The whole sign-off of run bal2-eco (runs/balance_eco.rst) had every check
but drc when its results were committed: two parts of the kit's extra
rules, read flat on one thread each, were still running after 95 minutes.
This record follows that database to a completed run, and then run full-5,
a new build from synthesis, and its ECO, run full-5-eco, to the last whole
run. Each figure below names its run; the sign-off's own lines are quoted
as they were printed.

1 A completed run on bal2-eco
=============================

The release bars of the sign-off leave the kit's extra DRC rules out of a
block over 10,000 cells, and commit 35eed04 does the same in every run
(``[decks] extra_rules = false`` in ``signoff/zsp.toml``, with its reason).
The sign-off prints a note on every run that they were not run. The front
end, back end and wells decks run in full.

``signoff run signoff/zsp.toml -D variant=bal2-eco`` then completed in
34 minutes (2,055 s to the last deck)::

    FAIL  antenna      0 of 1 items passed, 217 s
            fail nets: 8 nets break an antenna rule: scan_in[1] on Metal2 at hold39877/A
            (ratio 464.43, at most 200.00), net27532 on Metal2 at acc1.macro/A_DIN[29]
            (ratio 344.69, at most 200.00), acc0.wdata[15] on Metal2 at hold37149/A
            (ratio 329.16, at most 200.00) and 5 more
    OPEN  slack        37 of 39 items passed, 333 s
    OPEN  rtl          4 of 6 items passed, 1591 s
    PASS  drc          3 of 3 items passed, 2055 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for zsp: run once with --record, and commit it
    SIGNOFF FAIL zsp (not signed off): 26 passed; failed: antenna, record; open: rtl, slack

Diagnosis. The antenna nets are nets that ``flow/scripts/eco.tcl`` had
routed again (two end at hold buffers that it added), and the ECO ran no
antenna repair after its detailed routing. The record check is new in this
version of the sign-off: it holds the main figures to ``runs/signoff.csv``,
which ``--record`` writes.

Fix. The ECO repairs antennas after its routing the way the flow's own
detailed routing does, and stops if a net still breaks a rule (commit
6db6dd0). ``make signoff SIGNOFF_FLAGS=--record`` renews the record.

2 Register names and the rtl check
==================================

``build/signoff/final/rtl/points.txt`` of run bal2-eco paired the registers
by name and listed 483 RTL registers and 452 netlist registers without a
partner. 448 of the netlist's were one array::

    only in the final netlist: u_fir.shadow_tap[0][100]
    only in the RTL: u_fir.shadow_tap[14][30]

``u_fir.shadow_tap`` is an array of 15 words of 32 bits that is written
whole. Yosys's memory passes widen such an array into one word of 480 bits
before it is mapped to flops, so every flop took the name of word 0. The
copies of ``u_comb.read_index`` and ``u_integrator.fetch_index`` were
widened the same way, and the registers that those feed could not be shown
equal (1,044 of 6,844).

Fix (commit cf59232). ``flow/scripts/synth.tcl`` maps every register array
word by word (``memory_collect; memory_map``) before coarse synthesis, as
the sign-off reads the RTL, and the register-file limit is checked on the
arrays before that. ``signoff run --only rtl,equiv`` on the new synthesized
netlist failed only on the pending row that no longer had a miss under it::

    FAIL  rtl          7 of 8 items passed, 226 s
            fail pending/*: nothing fails under the pending row zsp:rtl: remove the row
            note: not a full proof: 2 of 24677 compare points rest on 20000 random cycles
            (u_fft.product1[31], u_fft.product1[30])

Synthesis gives 105,668 cells with buffers (103,951 before) and 53,740
logic cells without them (52,608).

3 A second ECO round on bal2-eco (bal2-eco3)
============================================

The ECO run again on bal2-eco's routed database with that database's own
sign-off parasitics stopped in setup repair, as the earlier second round
(bal2-eco2) had::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_138378_/Y'
    and net '_053207_' at grid (1141200, 745200): found route to 1 pins

The ECO stage therefore runs once, on the flow's routed database. In the
same session the ECO's view read +0.08 ns of hold at scan_in[4] where the
sign-off read -0.027 ns: the scan inputs count from the register nearest
the mean clock arrival, which the flow picks with both corners loaded and
the sign-off with one. Commit cf59232 puts an ``sg13g2_dlygate4sd3_1``
between each scan input's port buffer and its chain's first flop at the
tree step (``flow/scripts/post_cts.tcl``).

4 Run full-5
============

Run full-5 is the flow from synthesis to GDS at commit cf59232 (variant
``base``, 8 threads): the names above, the scan input delay cells, and a
setup margin of 0.10 ns in place of 0.05. It took 70 minutes.

- Tree step: 76 delay buffers removed ahead of the divided clocks' root
  gates, balance passes with targets 4.714 and 4.789 ns and 8,082 and
  1,030 buffers, hold repair with 3,131 endpoints to start.
- Global route: no overflow; setup repair from -1.201 to -0.045 ns within
  the margin (the usual pessimism at this step), 221 hold buffers.
- Detailed route: 0 violations; antenna check 0 nets.

The whole sign-off (31 minutes) failed on four checks::

    FAIL  electrical   15 of 19 items passed, 346 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place24353/X 342.9 fF
            (at most 300), frame1.macro/A_DOUT[12] 67.99 fF (at most 64)
    FAIL  slack        35 of 39 items passed, 350 s
            fail hold/func/fast_1p32V_m40C: -0.023996 ns (at least 0),
            u_framebuf.read_low[41]$_DFF_P_/Q to fftbuf0.macro/B_DIN[9]; 9 of 15470 endpoints miss
            fail setup/func/slow_1p08V_125C: -0.16075 ns (at least 0),
            u_nco.nco_phase[23]$_DFFE_PN0P_/Q to u_nco.table_lookup.cos_value[12]$_DFF_P_/D;
            3 of 15484 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.002196 ns (at least 0),
            u_accum.dump_high[9]$_DFFE_PN0P_/Q to u_readout.readout_fifo.words[10][25]$_DFFE_PP_/SCD
    FAIL  clocks       8 of 10 items passed, 594 s
            fail slew/func/typ_1p20V_25C: 188.28 ps (at most 150),
            u_accum.dump_window[0]$_DFFE_PN0P_/CLK; 16 of 7274 pins over
    PASS  rtl          7 of 7 items passed, 1361 s
    SIGNOFF FAIL zsp (not signed off): 26 passed; failed: slack, clocks, electrical, record

rtl passes on the routed block, and no scan input is among the hold misses.

5 Run full-5-eco
================

The first ECO on full-5 (commit 6db6dd0, with full-5's sign-off
parasitics) upsized 8 clock drivers, inserted 17 buffers for slew and
load, resized 9 cells for setup and inserted 439 hold buffers, and routed
the changed nets with no antenna left. Its partial sign-off (``--only
slack,clocks,electrical,antenna``) met setup (+0.200 ns) and hold
(+0.071 ns), passed clocks and antenna, and failed electrical::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst frame0.macro/A_DIN[25] 0.9438 ns
    (at most 0.5952), frame0.macro/A_DIN[57] 0.9406 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst frame1.macro/A_DOUT[12]
    68.02 fF (at most 64)

Diagnosis. The four data inputs were driven by ``sg13g2_buf_1`` repeaters
that the ECO's own repair had added: the extracted parasitics cover only
the nets that existed, and the resizer sees the nets it makes without
wires (EST-0027, "no estimated parasitics. Using wire load models").
Estimating the new nets from placement under the extracted ones stopped
the resizer (EST-0104, inconsistent parasitics state). The SRAM output had
68 fF from a 270 um wire to its only load, and the repair left it.

Fix (commit d8c762d). After its design repair the ECO makes every buffer
that drives an SRAM input at least ``sg13g2_buf_4`` (368 of them) and puts
a buffer at each SRAM output whose extracted load passes 80% of its limit
(11), before timing repair, which then resized 9 cells for setup and
inserted 505 hold buffers. This is run full-5-eco (variant ``base-eco``).

Its partial sign-off passed antenna, electrical, slack and clocks (setup
+0.219, hold +0.069 ns). The whole run, with ``--record``, failed only on
gatesim::

    FAIL  gatesim      11 of 22 items passed, 456 s
            fail final/test=workload: fails from seed1, seed2: BENCH FAIL, after:
            ERROR 0 north: reg_ack rose during reset
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL zsp (not signed off): 28 passed; failed: gatesim

Diagnosis. Every failing run reports the error at time 0: the gate-level
runs start every flop at a random value, and with seeds 1 and 2 reg_ack
settled high at time 0, before rst_n had acted. The bench's edge monitor
took that as a rise during reset. The synthesized netlist and run full-5
passed the same runs, since their random states differ. The level check
that holds reg_ack low at every clk_in edge of the reset is unchanged.

Fix. The edge monitor in ``tb/zsp_tb_north.sv`` leaves out the power-up
value at time 0. The result of the whole run after it is in section 7.

6 Clock figures and the balance chains
======================================

The chains of ``flow/scripts/balance.tcl`` are sized at the tree step with
placement estimates. In run full-5 those put the latest register without a
chain at 4.714 ns, where the sign-off's extraction of the routed block puts
it at 3.953 ns (``u_fir.sum_q[0]``). Registers whose clock is mostly chain
then arrive late: the divider and reset synchronizer flops on the
always-on branch, behind 25 ``sg13g2_buf_4`` in a row, arrive at 4.886 ns.
``make clock-figures`` on full-5 read an insertion delay of 4.775 ns
(clk_in), 4.488 ns (clk_div2) and 4.535 ns (clk_div4), and a skew of 0.883,
0.741 and 0.484 ns, against 0.590, 0.505 and 0.476 ns in run bal2, where
the estimate and the extraction agreed better. With full-5's extracted
parasitics, 3,299 of the 9,112 chain buffers end more than 0.15 ns late.

Removing those buffers in the ECO stopped the incremental router
(GRT-0703, "No segment was found in the routing that connects to the pin
position", at ``remove_buffers`` after ``global_route -start_incremental``),
and the change was not kept. Sizing the chains after global route, or with
a clock wire model fitted to the extraction, is the next step; the clock
tree also takes 32 of the 62.6 mW of the sign-off's power figure.

7 The last whole run
====================

``make signoff-eco`` at commit a953a09 (the bench fix, nothing else
changed) ran the whole sign-off on run full-5-eco in 30 minutes (1,824 s to
the last deck) and compared its figures with the record written by the
run before::

    PASS  gatesim      22 of 22 items passed, 557 s
    PASS  slack        39 of 39 items passed, 490 s
    PASS  rtl          7 of 7 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 1824 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a
            design of over 10,000 cells
            note: density was not checked
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================================  ==============  ==============
Figure                                    full-5          full-5-eco
========================================  ==============  ==============
Setup slack, func slow (ns)               -0.161          +0.219
Hold slack, func fast (ns)                -0.024          +0.069
Hold slack, shift fast (ns)               -0.002          +0.083
Standard cells placed                     86,581          87,165
Standard-cell area (um2)                  1,362,616       1,373,693
Utilization with macros (%)               59.98           60.14
Sign-off power, workload (mW)             62.63           62.74
Worst static drop (% of 1.2 V)            0.153           0.152
Clock slew, worst at typical (ps)         188             114
========================================  ==============  ==============

The project's own checks on full-5-eco: scan-sim PASS (8 chains of 909 or
910 flops), xsim PASS, gated flops 91.5% (6,658 of 7,274), idle power
5.86% (3.16 mW against 53.96 mW), and clock-figures with the six misses of
section 6 (insertion 4.784, 4.497 and 4.535 ns; skew 0.918 and 0.751 ns;
FFT unload 0.506 ns).
