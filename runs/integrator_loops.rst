..
   ==========================================================================
   integrator_loops.rst  Runs base-5, abcdelay and base-6, clk_in at placement
   ==========================================================================

=====================================================
Runs base-5, abcdelay and base-6: clk_in at placement
=====================================================

After base-4 the clk_in domain missed by 1.26 ns at placement. Its worst
paths ran from the integrator's context-load select through a buffer tree
of about 1.8 ns and a carry chain of about 40 gates into ``acc_q``. The
clk_div4 domain missed by 0.04 ns on status from clk_in flops into the
register port's read mux.

1 Changes
=========

Run base-5 (commit d7fd40c) wrote the integrator and NCO loops as
Kogge-Stone adders (``zsp_prefix_adder``), copied the load select once per
integrator and rail, and registered the status inputs of the register
port. Run abcdelay repeated base-5 with ABC's delay script
(``ABC_AREA=0``) in place of the area script. Run base-6 (commit 216d2ef)
also copies the zero select of the context load.

2 Results
=========

The slack below is at the slow corner with derates and uncertainty, with
ideal clocks after detailed placement (``make report``).

=====================  ==========  ==========  ==========
Figure                 base-4      base-5      abcdelay
=====================  ==========  ==========  ==========
Logic cells            60,899      60,846      57,422
Cell area (mm2)        0.855       0.857       0.897
clk_in WNS (ns)        -1.259      -1.647      -2.318
clk_in TNS (ns)        -36.3       -47.0       -111.1
clk_div2 WNS (ns)      +1.117      +0.476      +0.798
clk_div4 WNS (ns)      -0.042      +0.642      +0.059
=====================  ==========  ==========  ==========

The clk_div4 miss is gone. The clk_in miss is not. In base-5 the worst
path still runs from ``u_integrator.load_first`` through 2.1 ns of buffers
into an adder that ABC's area script has mapped back into a chain of about
25 nand2 and o21ai stages, so the prefix structure written in the RTL did
not survive mapping::

    0.431    0.431 v u_integrator.load_first$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    0.367    2.192 ^ place34107/X (sg13g2_buf_1)
    ...
    0.180    9.364 v _190890_/Y (sg13g2_xnor2_1)
    0.000    9.364 v u_integrator.acc_i[0][100]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   -1.647    slack (VIOLATED)

The delay script kept the adders short but made the mixer's one-stage
16 x 16 multipliers the worst paths (10.03 ns against 7.71 ns required,
with 2.6 ns of buffering on the fanout of the cosine register), and it was
worse in every clock domain but clk_div2. It was not kept.

3 Next
======

The integrator adders must keep their structure through mapping (a kept
hierarchy for the adder, or a mapping of the adder outside ABC's area
script), and the mixer's multipliers need a second pipeline stage and
copies of the table registers before the delay script is tried again.
Base-6 to base-8 are below. No clock tree or routing was run.

4 Kit-cell adders and split products
====================================

Run base-7 (commit ea668a3) builds the integrator and NCO adders of kit
cells (sg13g2_and2, xor2 and a21o in a Kogge-Stone tree), which mapping
keeps. The integrator paths left the top of the list, and the worst clk_in
path became the mixer's whole 16 x 16 products. Run base-8 splits each
product on the table value into a high-byte and a low-byte partial product
that the rounding stage joins, with the latency unchanged. Every clock then
meets setup at placement.

=====================  ==========  ==========  ==========
Figure                 base-6      base-7      base-8
=====================  ==========  ==========  ==========
Logic cells            61,137      62,329      62,091
clk_in WNS (ns)        -2.149      -0.906      +0.266
clk_in TNS (ns)        -72.1       -20.4       0.000
clk_div2 WNS (ns)      +0.873      +0.683      +1.511
clk_div4 WNS (ns)      +0.680      +0.200      +0.875
scan_clk WNS (ns)      +23.51      not noted   +24.15
Hold, fast (ns)        -0.231      -0.230      -0.229
=====================  ==========  ==========  ==========

Hold is negative only with ideal clocks before any hold repair. The
utilization after placement is 55.01% and the aspect ratio 1.384
(``make check-floorplan`` on base-8).
