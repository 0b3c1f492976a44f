..
   ==========================================================================
   balance_eco.rst  Runs bal, bal2 and bal2-eco, balanced trees and the ECO
   ==========================================================================

=============================================================
Runs bal, bal2 and bal2-eco: balanced arrivals and a routed ECO
=============================================================

After run full-4 the registers of each clock arrived over a spread of 1.1
to 1.6 ns, and the sign-off's first run found the divider flops 1.7 ns
early (a setup miss into ``u_clkgen.datapath_active``) and a port register
0.71 ns from the mean (runs/first_signoff.rst). The arrivals per gate
showed the cause at global route::

    clk_in _186726_                  n   38 min 3.93 max 3.98
    clk_in cg_integrator.cell        n  274 min 2.93 max 3.28
    clk_in u_clkgen.cg_free_unit.cell n   5 min 1.91 max 1.91

Registers behind a gate that synthesis inferred sit one gate level deeper
than those right under a unit gate, and the tree builder balances each
gated net on its own.

1 Changes
=========

Run bal (commit 39b78a1) adds ``flow/scripts/balance.tcl`` after the
tree: every tree net whose registers arrive early gets a chain of
``sg13g2_buf_4`` between the net and those registers' clock pins, in three
passes, to the latest register arrival of all three clocks. It took 4,658
buffers (3,227, 951 and 480 in the passes). The same run released the gate
drive buffers before the supply connection and kept 20% slew and
capacitance margin in repair.

Run bal2 (commit 9766361) brings the SRAM clock pins to the same arrival,
except the staging SRAM. The builder clocks that SRAM 1.3 ns early, and
its read into the mixer had 1.38 ns of slack at global route with that
skew, so the skew is kept there as useful skew.

Run bal2-eco repairs bal2's routed database with the parasitics that the
sign-off extracted from it (``flow/scripts/eco.tcl``). At the start it
read -0.09 ns of setup and -0.04 ns of hold. It upsized 9 clock drivers
whose slew pointed past the sign-off's 150 ps, inserted 3 buffers for
slew and capacitance, resized 3 cells for setup (+0.015 ns after) and
inserted 339 hold buffers, then routed the changed nets with no
violation left.

2 Results
=========

The clock figures are from ``make clock-figures`` on each final database
with its extracted parasitics, at the slow corner. The skew leaves out the
staging SRAM's useful skew in bal and bal2.

========================  ===========  ===========  ===========
Figure                    full-4       bal          bal2
========================  ===========  ===========  ===========
clk_in insertion (ns)     3.226        3.951        3.999
clk_div2 insertion (ns)   3.774        3.924        3.925
clk_div4 insertion (ns)   3.615        3.871        3.877
clk_in skew (ns)          1.591        1.543        0.598
clk_div2 skew (ns)        1.137        1.266        0.499
clk_div4 skew (ns)        1.109        1.368        0.470
NCO configuration (ns)    0.699        0.133        0.135
Integrators to combs      0.640        0.333        0.321
FFT unload to accum.      1.049        1.360        0.349
Accumulator to readout    0.972        1.165        0.295
========================  ===========  ===========  ===========

In bal the skew and the last two crossings are set by the SRAM clock pins,
which the builder clocks early by their internal latency. With them
balanced in bal2, every skew and crossing target is met. Insertion delay
grew by 0.3 to 0.8 ns and is 0.7 to 1.3 ns over its targets. The depth of
the latest registers (root gate, unit gate and inferred gate, each with
its drive buffer and its tree) sets it, and no run so far has made that
tree shallower.

The whole sign-off of run bal stopped at 48 minutes in its DRC when the
machine ran out of memory with two flow runs beside it; every check before
the DRC had reported (lvs passed, clocks failed on 29 clock pins with
258 ps of slew at typical, ir failed on feed points that no longer lay on
a strap). Sign-off figures of the final database are those of bal2-eco in
the README.
