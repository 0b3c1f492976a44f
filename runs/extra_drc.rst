..
   ==========================================================================
   extra_drc.rst  The kit's extra DRC rules on run full-5-eco
   ==========================================================================

==============================================
Run full-5-eco: the kit's extra DRC rules
==============================================

The sign-off configuration leaves the kit's extra DRC rules out
(``[decks] extra_rules = false`` in ``signoff/zsp.toml``), as the
sign-off's release bars do above 10,000 cells. They were run once to
completion on the final database of run full-5-eco with a copy of the
configuration that sets ``extra_rules = true`` and ``patience = 60``, by
``signoff run <copy> --only drc -D variant=full5-eco``. The run took
16,693 s. Two of the six parts of the maximal runset, read flat on one
thread each, set that time.

The sign-off printed::

    FAIL  drc          3 of 4 items passed, 16693 s
            fail rule/pSD.k: 171 of 'Min. pSD area (um2) = 0.25' at (3152.88, 2101.68) in zsp,
            (3152.88, 2109.24) in zsp, (3152.88, 2116.80) in zsp and 168 more

The markers per deck are given below.

==================  =======
Deck or part        Markers
==================  =======
front end           0
back end            0
wells               0
maximal, part 0     171
maximal, parts 1-5  0
==================  =======

Every marker lies at x 3,152.6 um, on every other row from y 7.4 to
2,230.0 um. A query of the database at (3,152.88, 2,101.68) finds one
sg13g2_fill_1 (FILLER_554_6552, x 3,152.64 to 3,153.12 um), the last site
of the row at the east edge of the core. A lone one-site fill cell at a row
end leaves a pSD island under the rule's minimum area. The rows and the
fill step are the same in runs clk-2-eco and clk-2-eco2, which were not
run with the extra rules. The fix is a fill rule that never leaves a lone
sg13g2_fill_1 at a row end (a two-site cell there, or the last site left to
an end cap); it was not made or run on full-5-eco.

Fix on run clk-3-eco
====================

The ECO stage (``flow/scripts/eco.tcl``, commit 34fcfc4) now takes every
sg13g2_fill_1 out of the first and last site of a row after its fill step,
and the site stays empty. On clk-3-eco it took 471 cells, all at the east
end. The whole run of the extra rules was not repeated, since it takes
4.6 hours. The pSD layer (14/0) of the GDS was instead merged with KLayout
and every polygon under 0.25 um2 counted, the measure of pSD.k. The probe
gave these counts.

==========================================  ================  ===============
GDS                                         Region            Under 0.25 um2
==========================================  ================  ===============
clk-2-eco2                                  east 41 um strip  171
clk-2-eco2, 487 row-end fill_1 left out     east 41 um strip  0
clk-2-eco2                                  west 40 um strip  0
clk-3-eco                                   whole die         0 of 89,652
==========================================  ================  ===============

The probe is not the kit's deck and checks only this one rule. The
sign-off's own drc check (front, back and wells decks and the maximal
runset without the extra rules) passed on clk-3-eco.

Run clk-3-eco4: the extra rules in full
=======================================

The whole deck with the extra rules ran to completion on the GDS of run
clk-3-eco4 (the database of releases 1.1 and 1.2), by
``signoff run <copy> --only drc -D variant=base-eco -j 4`` with a copy of
the configuration that sets ``extra_rules = true``, ``density = true`` and
``patience = 60`` (signoff 1.6d). The run took 14,090 s, set again by two
parts of the maximal runset (parts 0 and 4, 2.5 and 3.6 hours on one thread
each). It ran 862 KLayout rules and printed::

    FAIL  drc          3 of 16 items passed, 14090 s

The GDS held every shape and cell of the database. The front end, back
end, wells and all six parts of the maximal runset wrote no marker, pSD.k
included. The 13 failing items are all density rules, listed in the next
section, since no fill is drawn. The SRAM macros were read as the kit's
black boxes.

==================  =======
Deck or part        Markers
==================  =======
front end           0
back end            0
wells               0
maximal, part 0     0
maximal, parts 1-5  0
density             131
==================  =======

Run clk-3-eco4: density
=======================

The density runset of the same run took 2,216 s and printed the table
below. No fill is drawn in the block, so every layer
but GatPoly lies under its minimum. The markers are the whole-die figures
(M1.j to M5.j, TM1.c, TM2.c, AFil.g) and 123 fill-window markers
(M1Fil.h to M5Fil.h).

==========  ========  ==========  =======
Layer       Density   Minimum     Maximum
==========  ========  ==========  =======
Activ       29.70%    35%         55%
GatPoly     19.81%    15%
Metal1      26.81%    35%         60%
Metal2      19.56%    35%         60%
Metal3      22.32%    35%         60%
Metal4      21.67%    35%         60%
Metal5      10.05%    35%         60%
TopMetal1   5.91%     25%         70%
TopMetal2   0.00%     25%         70%
==========  ========  ==========  =======

Run clk-3-eco4: antenna decks
=============================

The kit's antenna deck is not part of the sign-off's drc check, whose
antenna check is OpenROAD's (0 nets over a ratio on clk-3-eco4). Two
KLayout runs read the GDS of clk-3-eco4 with it.

The first used a stricter copy of the deck, in which a diffusion protects
a gate only where it joins the net on the layer being checked, so that a
driver that only a higher metal reaches does not count. It finished in
30 minutes and flagged 8 gates (76 markers, Ant.b on Metal2 to TopMetal2),
each at its largest cumulative metal ratio below, against the limit of
200.

=============================  =====================  =======
Gate                           SRAM pin of its net    Ratio
=============================  =====================  =======
inside state_fir.macro         B_ADDR[4]              226.0
inside fftbuf0.macro           A_DIN[29]              213.6
inside frame1.macro            A_ADDR[4]              212.9
inside frame1.macro            A_ADDR[10]             211.2
inside state_cic.macro         B_DIN[22]              209.4
inside acc1.macro              A_DIN[44]              205.3
inside acc1.macro              A_DIN[52]              204.6
u_fft.tag_twiddle[0] flop      (standard cell)        200.4
=============================  =====================  =======

Seven of the gates lie inside SRAM macros. The pin of each was found by
tracing the net in the GDS with KLayout's net tracer from the flagged gate
through GatPoly, Cont, the metals and their vias, and matching the traced
shapes on Metal2 against the macros' pin shapes in the database. OpenROAD's
``check_antennas -verbose`` on those nets gives cumulative ratios from 151.4
(state_fir B_ADDR[4], Metal3) to 194.4 (acc1 A_DIN[52]); adding each pin's
ANTENNAMAXAREACAR from the macro's LEF (74.3 for B_ADDR[4]), the metal
inside the macro that OpenROAD's check leaves out, gives 225.7, 213.3,
212.5, 210.9, 209.1, 205.0 and 204.2, each within 0.4 of the deck's
figure. The driver of each net joins it only on a higher metal, which the
kit's own deck counts and this copy does not.

The second run used the kit's deck as it is (antenna.drc, with its rule
folder named), on the same GDS. It took 31 minutes and wrote no marker in
any of its 31 rule categories, in line with the sign-off's own antenna
check.

Run clk-3-eco5: antenna decks
=============================

The ECO stage of commit 95c5959 counts each SRAM input's
ANTENNAMAXAREACAR on top of OpenROAD's cumulative ratio
(``flow/scripts/macro_antenna.tcl``) and places an sg13g2_antennanp beside
every input over 90% of its required ratio. In run clk-3-eco5 it found 18
of 2,698 SRAM input pins over that mark after the ECO's first detailed
route (the seven above, frame1 A_DIN[27] at 188.5, and ten nets that
OpenROAD's own repair would also have taken, up to 581.4 on acc1
A_ADDR[6]), placed 18 diodes, and found none over the ratio at the end.

The same two KLayout runs read the GDS of clk-3-eco5.

===================  ========  =========================================
Deck                 Time      Result
===================  ========  =========================================
stricter copy        28 min    1 gate, u_fft.tag_twiddle[0] at 200.4
                               (Ant.b, Metal4 to TopMetal2, 8 markers);
                               no gate inside an SRAM
kit deck as it is    35 min    no marker in any of its rule categories
===================  ========  =========================================

The one gate left is an input of that flop at 200.44, its
cumulative ratio on Metal4 (Metal2 40.2, Metal3 46.5, Metal4 112.8),
0.2% over the limit in the stricter reading. OpenROAD's check reads it
under the limit, so the ECO's antenna repair does not take it, and no
diode was added for it by hand.
