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
