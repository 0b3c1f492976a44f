..
   ==========================================================================
   clock_tree.rst  Runs gate-1 and full-1 to full-4, clock tree to global route
   ==========================================================================

=================================================================
Runs gate-1 and full-1 to full-4: clock tree through global route
=================================================================

Run gate-1 is the first placement with clock gates inferred by synthesis
and the scan chains stitched. Runs full-1 to full-4 take it through the
clock tree and global route, and differ only in the clock tree. Each was
judged at global route with ``scripts/clock_figures.tcl`` or the same
latency query, before any detailed routing.

1 Clock gates and chains (gate-1)
=================================

Synthesis now runs ``flow/scripts/synth.tcl``, which calls Yosys
``clockgate`` with ``sg13g2_slgcp_1`` on every group of four or more flops
that share a clock and an enable. It inferred 153 gates and removed the
enable multiplexers, so the logic fell from 62,091 to 52,608 cells without
buffers and the outline shrank to 3160.80 x 2237.76 um. Placed slack with
ideal clocks (``make report``) was clk_in +0.359 ns, clk_div2 +1.463 ns,
clk_div4 +1.408 ns and scan_clk +24.097 ns, with hold at -0.255 ns before
repair. ``stitch.tcl`` made 8 chains of 909 or 910 flops.

The four-state check on the first stitched netlist found scan_out driven
straight by the last flop of each chain, so it followed that flop in
functional mode, against the interface's rule that scan_out is 0 there::

    FAIL scan_out: unknown in 64 of 64 samples after the release

Each chain now ends in an AND with scan_en ahead of its port.

2 Clock tree runs
=================

Run full-1 used the stock tree builder with clusters of 8. The tree came
out deep: clk_in sinks arrived 4.37 to 5.37 ns after the port. The
builder had put 1.5 ns of delay buffers into most clk_in branches. Run
full-2 turned that balancing off (``-no_insertion_delay``) and added a
strong buffer behind each root gate. clk_in sinks then spread from 1.72
to 4.74 ns, and 773 hold misses (worst -3.054 ns) took 1,478 hold buffers,
so the balancing came back.

The latest paths of full-1 and full-2 showed where the depth came from.
Each gate cell (``sg13g2_slgcp_1``, the kit's only integrated gate) drove a
long wire to the first buffer of its tree, which the builder places at the
centre of the gate's sinks::

    0.13    0.81    0.70    2.36 ^ cg_selector.cell/GCLK (sg13g2_slgcp_1)
    0.04    0.07    0.49    2.84 ^ clkbuf_0_cg_selector.gclk/X (sg13g2_buf_16)

Run full-3 gave every gate with sinks of its own a do-not-touch
``sg13g2_buf_16`` at the floorplan (``clock_root.tcl``), moved each gate
beside its buffer before the tree (``pre_cts.tcl``) and spaced the trunk
buffers 150 um apart. The same stage then took 0.20 and 0.15 ns. clk_in
came to 2.64 to 3.98 ns.

``clock_figures.tcl`` on full-3 then showed the divided trees 4.9 ns
behind the port. The builder treats the root gates ``cg_div2`` and
``cg_div4`` as leaves of the clk_in tree, because each gate output is the
source of another clock, and had padded their inputs with 36 and 17 delay
buffers to the arrival of the clk_in registers. The constraints hid this:
clk_in was stopped at the gate outputs, which also cut the path that gives
a generated clock its source latency (STA-1062), so the divided clocks
were timed as if they started at the gate.

Run full-4 stops clk_in at the pins that the gate outputs drive instead,
so the divided clocks carry their source latency, and ``post_cts.tcl``
removes every delay buffer between the clock mux and the two root gates
before the constraints are read again and timing is repaired.

3 Results
=========

The figures below are at the slow corner, from the clk_in port, with
parasitics estimated from global routes.

======================  ==========  ==========  ==========  ==========
Figure                  full-1      full-2      full-3      full-4
======================  ==========  ==========  ==========  ==========
clk_in sinks (ns)       4.37-5.37   1.72-4.74   2.64-3.98   1.86-3.69
clk_div2 sinks (ns)     hidden      hidden      6.60-7.77   2.87-4.01
clk_div4 sinks (ns)     hidden      hidden      6.64-7.62   2.87-3.85
Worst crossing (ns)     not run     not run     4.69        0.93
Hold buffers, tree      not read    1,478       1,686       1,575
Setup WNS at GRT (ns)   +0.058      +0.051      +0.051      +0.034
GRT overflow            0           0           0           0
======================  ==========  ==========  ==========  ==========

"Hidden" marks the runs whose constraints still gave the divided clocks no
source latency, so their trees could not be measured from the port. The
full-3 figures come from ``clock_figures.tcl`` on its global-routed
database; the full-1 and full-2 clk_in figures from the same latency query
run by hand. Hold buffers are those of the repair after the tree; global
route added 138, 106, 45 and 63 more.

Full-4 went on to detailed routing. Its clock targets are still missed:
insertion delay is about 1 ns over at clk_in (2.7 ns) and 0.8 ns over at
the divided clocks (3.2 ns), skew within a clock is 1.0 to 1.8 ns against
0.6 ns, and the crossings differ by 0.58 to 0.93 ns against 0.5 ns. The
latest clk_in sinks sit behind three gates (root, unit and inferred), each
with its drive buffer and three to four tree levels, so the depth is in
the structure more than in any one net. The earliest sinks are the
divider and reset flops on the always-on branch, which lost their delay
buffers with the divided clocks' in full-4, and the SRAM clock pins,
which the builder clocks early by their internal latency. These stand as
misses in ``signoff/pending``.
