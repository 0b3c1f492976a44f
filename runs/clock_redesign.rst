..
   ==========================================================================
   clock_redesign.rst  Runs clk-1a to clk-1d, the two-level clock tree
   ==========================================================================

=====================================================
Runs clk-1a to clk-1d: the two-level clock tree
=====================================================

Run full-5-eco signed off with its clock figures missed: insertion 4.784 ns
at clk_in against 2.7 ns, 4.497 and 4.535 ns at the divided clocks against
3.2 ns, skew 0.918 ns at clk_in with the staging SRAM left out, and the FFT
unload crossing at 0.506 ns (extracted, slow corner). Its worst launch clock
(runs/excerpts.rst, section 1) shows the cause: the clock mux, the root gate
and its buffer, three trunk levels, the unit gate and its buffer, two
levels, an inferred gate and its buffer, two levels, and 11 balance buffers
from ``balance.tcl`` that bring the register to the latest arrival of all
three clocks. Every sink sat three gate levels below the root, each level
with its own buffer and sub-tree, and the chains then padded every early
branch from placement estimates that put the latest register 0.76 ns later
than the extraction.

The runs below rebuild the tree with one gate level below the root (commits
012796c and 22b0700). They share the synthesis, floorplan and placement of
run clk-1 and differ from the tree step on. Each was judged at the tree
step with placement estimates, then at global route with the estimates of
the global routes, with ``scripts/clock_figures.tcl`` or the same latency
query. No detailed routing was started until the last of them.

1 Structure
===========

The unit gates are gone. On clk_in and clk_div2 their enables equalled the
root gate's, so they only added a level, and on clk_div4 the accumulator's
registers now load only while the datapath is active. Every SRAM clock pin
has a gate of its own in its wrapper. Synthesis infers 153 gates on the
root nets, as before. At the floorplan the flops left on each trunk get one
always-enabled gate (620 on clk_in, 1,640 on clk_div2 and 622 register port
flops on clk_div4)::

    floorplan: u_clkgen.cg_in_leaf              620 ungated sinks
    floorplan: u_clkgen.cg_div2_leaf           1640 ungated sinks
    floorplan: u_clkgen.cg_div4_leaf            622 ungated sinks

Before the tree, ``flow/scripts/pre_cts.tcl`` copies every leaf gate once for
every cluster of its flops and places the copy at the cluster. The tree
builder then builds the trunks with the leaf gates as sinks, and
``post_cts.tcl`` takes out every buffer that it also put below them::

    post_cts: 5973 buffers removed below the leaf gates

2 Attempts
==========

Run clk-1a split each gate's flops until a group held at most 12 flops
within 60 um. The flops of one enable group are spread by the placer, so it
made 3,321 copies, and with repeaters every 150 um the trunk to the latest
clk_div2 sink had 17 buffers in a row. Run clk-1b limits a group to the
kit's clock fanout of 8 and to 32 fF of pin and wire load, which
sg13g2_slgcp_1 drives within the sign-off's 150 ps at the typical corner,
and spaces the repeaters 400 um apart. It made 1,981 copies, and the same
trunk fell to 7 levels. Run clk-1c took the buffer after the clock mux out
(0.14 ns in clk-1b) and spaced the repeaters 250 um apart, which added
levels and cost more than the mux buffer gave. Run clk-1d is clk-1b's tree
with the clock nets routed on Metal4 and Metal5 only, which have a quarter
of Metal2's resistance.

The latest sink of each clock is listed below at the slow corner, from the
clk_in port. The always-on branch is the divider, the idle control flop and
the clk_in reset synchronizer. At global route ``flow/scripts/align.tcl``
has matched clk-1b's branches at the root (its first pass is listed for
clk-1c and clk-1d's query ran before it).

=========  ======  =======  ========  ==========  ======  ========  ========  =========
Run        Copies  Spacing  Stage     Parasitics  clk_in  clk_div2  clk_div4  always-on
=========  ======  =======  ========  ==========  ======  ========  ========  =========
full-5     none    150 um   final     extracted   4.784   4.497     4.535     not given
clk-1a     3,321   150 um   tree      placement   4.045   4.063     3.580     1.751
clk-1b     1,981   400 um   tree      placement   3.337   3.007     2.731     1.353
clk-1b     1,981   400 um   global    global      2.798   2.617     2.631     2.200
clk-1c     1,981   250 um   global    global      2.932   2.714     2.480     1.205
clk-1d     1,981   400 um   global    global      2.531   2.520     2.299     1.240
=========  ======  =======  ========  ==========  ======  ========  ========  =========

Figures are in ns. In clk-1b at global route the two sides of the readout
set the clk_in skew at 0.674 ns: u_readout.spec_power[18] at 2.798 ns,
reached through a level-4 trunk net of 298 fF to a leaf buffer beside the
east edge, and u_readout.spec_valid at 2.124 ns, whose gate hangs on the
level before it::

     6    0.298    0.057    0.149    1.886 ^ clkbuf_4_10__f_clk_in_root/X (sg13g2_buf_16)
     3    0.049    0.064    0.567    2.453 ^ clkbuf_leaf_77_clk_in_root/X (sg13g2_buf_16)
     4    0.042    0.274    0.341    2.795 ^ _190425__clone12/GCLK (sg13g2_slgcp_1)

The same long net put the accumulator to readout crossing at 0.513 ns. The
other crossings were 0.278 (configuration into the NCO), 0.223 (integrators
to combs) and 0.214 ns (FFT unload). Global route had no overflow, and the
worst slack after its repair was -0.07 ns setup and +0.09 ns hold. Routed
on Metal4 and Metal5 the long net lost most of its delay, and clk-1d's
latest clk_in sink came to 2.531 ns with the bulk of every clock between
2.1 and 2.5 ns::

    clk_in   n=1722 min 1.240 mean 2.320 max 2.531
    clk_div2 n=3781 min 2.173 mean 2.405 max 2.520
    clk_div4 n=1785 min 1.925 mean 2.179 max 2.299

The five clk_in sinks at 1.24 ns are the always-on branch before its delay
cells. clk-1d's query was a global route of clk-1b's tree database alone,
without repair or detailed routing.

3 Decisions
===========

The final build takes clk-1b's clusters and spacing, leaves the buffer
after the mux out, routes the clock nets on Metal4 and Metal5
(``flow/scripts/fastroute.tcl``) and matches the branches at the root after
global route. A wide-spacing rule on the trunks was not tried, because
repair after the tree stops on a non-default rule (ODB-0445).

4 Runs clk-2, clk-2-eco and clk-2-eco2
======================================

Run clk-2 is ``make signoff`` of commit a14cbd5 from an empty build folder.
The tree step made 2,026 copies of 173 leaf gates, and the root alignment
after global route added two delay cells and two buffers behind
cg_free_root::

    align: u_clkgen.cg_in.cell          latest sink 2.412 ns, mean 2.211 ns
    align: u_clkgen.cg_div2.cell        latest sink 2.430 ns, mean 2.307 ns
    align: u_clkgen.cg_div4.cell        latest sink 2.229 ns, mean 2.108 ns
    align: u_clkgen.cg_free_root.cell   latest sink 2.125 ns, mean 2.090 ns

Detailed routing ended with no violation. ``scripts/clock_figures.tcl`` on
clk-2's final database with its extraction met every target, the staging
SRAM and every other SRAM pin included. The figures are compared with
full-5-eco below (slow corner, ns).

============================  ===========  ==========  ======
Figure                        full-5-eco   clk-2       Target
============================  ===========  ==========  ======
clk_in insertion              4.784        2.270       2.7
clk_div2 insertion            4.497        2.336       3.2
clk_div4 insertion            4.535        2.182       3.2
clk_in skew                   2.463        0.426       0.6
clk_div2 skew                 0.751        0.416       0.6
clk_div4 skew                 0.550        0.363       0.6
configuration into the NCO    0.153        0.126       0.5
integrators to combs          0.242        0.314       0.5
FFT unload to accumulator     0.506        0.380       0.5
accumulator to readout        0.352        0.447       0.5
============================  ===========  ==========  ======

The clk_in skew of full-5-eco counts the staging SRAM, which that run left
out as useful skew (0.918 ns without it). The ECO of clk-2 (run clk-2-eco)
added 224 hold cells, and its whole sign-off passed 28 checks with setup
slack +0.063 ns and hold +0.054 ns. It failed two::

    FAIL  electrical   13 of 19 items passed, 350 s
            fail slew/func/slow_1p08V_125C: 332 pins over; worst
            u_clkgen.cg_div2_leaf_clone102/GATE 8.762 ns (at most 2.507)
    FAIL  clocks       8 of 10 items passed, 622 s
            fail slew/func/typ_1p20V_25C: 198.26 ps (at most 150),
            u_comb.stage_i[98]$_DFF_P_/CLK; 942 of 7274 pins over

The first is the tie cell of each always-enabled leaf gate, which all its
copies shared. The second is the leaf groups: 32 fF of estimated load is
too much for 150 ps at the typical corner once the wires are routed. The
ECO then split every leaf gate whose flops saw more than 0.20 ns at the
slow corner (485) and gave each tie load its own cell (912), and ``make
signoff SIGNOFF_FLAGS=--record`` of commit f966c84 rebuilt only the ECO
(run clk-2-eco2) and signed it off. The clock slew fell to 161 ps on 11
pins, but every copy joined its gate's trunk net, so 123 trunk buffers now
drive up to 14 loads, and the ECO's hold repair put two delay cells on the
activity net, whose path into the accumulator's clk_div4 registers then
missed setup by 1.598 ns. These stand in ``signoff/pending``. Both belong
in the tree step: groups sized at about 24 fF and a tie cell per copy
there let the trunk be built for the final sinks. That build was not run.

5 Runs clk-3 and clk-3-eco
==========================

Run clk-3 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 89d1f9e
with the ECO script of commit 34fcfc4, from an empty build folder. It
carries the three fixes that run clk-2-eco2 pointed to. The accumulator's
clk_div4 enable and the gates of its two SRAMs take a copy of the activity
registered on clk_div4 (u_clkgen.idle_div4), so the enable tree no longer
crosses from clk_in. The tree step sizes the leaf groups at 24 fF, the
largest figure whose groups stayed under 130 ps at the typical corner on
clk-2's routed database, and gives every copy of an always-enabled gate its
own tie cell::

    pre_cts: 173 leaf clock gates, 2681 clones
    pre_cts: 906 tie cells added

The root alignment after global route left the branches at::

    align: u_clkgen.cg_in.cell          latest sink 2.341 ns, mean 2.177 ns
    align: u_clkgen.cg_div2.cell        latest sink 2.382 ns, mean 2.273 ns
    align: u_clkgen.cg_div4.cell        latest sink 2.171 ns, mean 2.051 ns
    align: u_clkgen.cg_free_root.cell   latest sink 2.109 ns, mean 2.073 ns

Detailed routing ended with no violation. On the final database the flow's
extraction gave +0.27 ns of setup and -0.05 ns of hold. 51 leaf gates still
drove flops at over 0.20 ns at the slow corner, against 485 on clk-2.

Its ECO (run clk-3-eco) split the 19 of them whose trunk net had room and
added 238 hold cells. The sign-off printed::

    SIGNOFF FAIL zsp (not signed off): 26 passed; failed: rebuilt;
    open: slack, clocks, electrical

rebuilt compares the committed views, which were those of clk-2-eco2. The
other three missed by little::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over;
      worst scan_out_gate_0/X 308.7 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.076874 ns, u_readout.readout_fifo
      .rd_pointer[0]$_DFFE_PN0P_/Q to u_readout.spec_power[24]$_DFFE_PN0P_/D;
      5 of 17269 endpoints miss
    fail slew/func/typ_1p20V_25C: 151.53 ps (at most 150),
      u_readout.readout_fifo.words[5][17]$_DFFE_PP_/CLK; 6 of 7275 pins over

The 6 clock pins sit below leaf gates that the ECO left unsplit on full
trunk nets. The setup path runs through two hold cells (hold34882 and
hold34694, 1.23 ns together) on a path that had 1.15 ns, because the hold
repair judges its setup cost without wires on its own new nets. The and2_1
at scan_out[0] drives the port's long net. The activity path of clk-2-eco2
is gone, drc passed with the row-end fill change of runs/extra_drc.rst,
and lvs, ir, rtl and gatesim passed. ``make clock-figures`` on clk-3-eco
gave insertion 2.220, 2.350 and 2.066 ns and skew 0.413, 0.396 and
0.311 ns.

The ECO of commit b3ac60a lets a split copy join the nearest trunk net
with room among its trunk buffer's siblings or cousins (49 of the 51 gates
split on clk-3, 31 of them so), makes every single-strength driver of an
output port one size stronger (57), and keeps 0.3 ns of setup slack in the
hold repair.

6 Runs clk-3-eco2 and clk-3-eco3
================================

Run clk-3-eco2 is that ECO on clk-3's database. Its sign-off (``make
signoff SIGNOFF_FLAGS=--record`` of commit 56c186c) passed clocks, so no
clock pin was over 150 ps, but it was stopped after the ir check, once the
slack item had printed::

    fail setup/func/slow_1p08V_125C: -0.66805 ns (at least 0),
      u_readout.readout_fifo.rd_pointer[1]$_DFFE_PN0P_/Q to _190925_/GATE;
      30 of 17296 endpoints miss
    fail capacitance/shift/slow_1p08V_125C: 1 pins over;
      worst scan_out_gate_0/X 308.7 fF (at most 300)

The port-driver rule had sized up the port buffers, not the AND gates
ahead of them. The slack path is a readout pointer into the enable of a
clk_div4 clock gate, where the ECO's design repair had put two
sg13g2_buf_1 fanout stages at 0.96 and 0.82 ns. The split copies add GATE
pins to their enable nets (69 fanout repairs against 31 in clk-3-eco),
and the ECO saw the nets that it makes without wires. It also read the
flow's nominal extraction for both corners, while the sign-off reads its
own at 1.12 times the capacitance for the slow corner (max RC) and 0.88
times for the fast one: the same path timed at nominal RC read -0.19 ns.

Commit 933ceed has the ECO, the clock figures and the views read the
extraction at each corner's RC (``flow/scripts/spef_corner.tcl``), sizes
the scan_out gates up and leaves sg13g2_buf_1 and buf_2 out of the ECO's
repairs. Its ECO (run clk-3-eco3) saw -0.13 ns before repair, split 102 of
117 slow leaf gates, and met setup in its own timing. Timed afterwards on
its own extraction at max RC, it read -1.01 ns at the same gate enables:
without the small buffers the design repair had built the fanout trees of
sg13g2_dlygate4sd3_1 delay cells, 1.39 ns a stage. Its sign-off was
stopped before the slack check. Commit eeba4fc leaves the delay cells out
of the design repair as well and gives them back to the hold repair.

7 Run clk-3-eco4
================

Run clk-3-eco4 is the ECO of commit eeba4fc on clk-3's database. It saw
-0.13 ns of setup and -0.04 ns of hold at max and min RC before repair,
split 102 of the 117 leaf gates that drove flops at over 0.20 ns (62 of
them on another trunk net of their level), added 119 buffers of at least
buf_4 in the design repair and 292 hold cells, and took 477 one-site fill
cells from the row ends. Timed on its own extraction at max RC, it met
setup with +0.31 ns. ``make signoff SIGNOFF_FLAGS=--record`` of commit
dccc98d found every stage up to date, built the views and printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

The clock figures of the run at max RC met every target. They are compared
below with full-5-eco and clk-2 (slow corner, ns). The figures of the two
earlier runs were taken at nominal RC.

============================  ===========  ==========  ==========  ======
Figure                        full-5-eco   clk-2       clk-3-eco4  Target
============================  ===========  ==========  ==========  ======
clk_in insertion              4.784        2.270       2.304       2.7
clk_div2 insertion            4.497        2.336       2.437       3.2
clk_div4 insertion            4.535        2.182       2.123       3.2
clk_in skew                   2.463        0.426       0.444       0.6
clk_div2 skew                 0.751        0.416       0.424       0.6
clk_div4 skew                 0.550        0.363       0.309       0.6
configuration into the NCO    0.153        0.126       0.169       0.5
integrators to combs          0.242        0.314       0.317       0.5
FFT unload to accumulator     0.506        0.380       0.451       0.5
accumulator to readout        0.352        0.447       0.478       0.5
============================  ===========  ==========  ==========  ======

The worst setup path (runs/excerpts.rst) still runs through three hold
cells of the ECO on the readout multiplexer, and the accumulator to
readout crossing is 22 ps inside its limit. ``make views-check`` failed on
the slow Liberty view by 1.9 ps over its 5 ps tolerance on scan_out[1] and
scan_out[2] (signoff/pending).
The own idle-power check of that run failed on ANTENNA_153, a diode that
the ECO's antenna repair put on fftbuf0.a_rdata[16], because the check
took a load pin's activity from its driver, a macro pin that it leaves out
with the macros. With commit 5d77efd such a diode takes the net's activity
from its other loads, and ``make idle-power`` on the same database gave
3.02 mW idle against 40.41 mW at full load (7.47%). The own scan shift,
four-state, gated-flop (91.3%) and clock-figure checks passed.
