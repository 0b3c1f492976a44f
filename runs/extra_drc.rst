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
