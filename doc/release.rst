..
   ==========================================================================
   release.rst  Release note of zsp 1.0
   ==========================================================================

==========================================
Lefkada-ZSP zoom spectrometer: release 1.0
==========================================

1 Contents
==========

Release 1.0 hands the zoom spectrometer ``zsp`` to chip integration as one
flat hard block in IHP SG13G2 with nine SRAM macros. It is commit a8eec37,
tagged ``release-1.0`` in this repository. The block's layout, views and
figures come from run clk-2-eco2, the ECO of run clk-2, which was built by
``make signoff`` from an empty build folder (runs/clock_redesign.rst).

The release contains the items below.

=====================  ======================================================
Item                   Where
=====================  ======================================================
RTL                    rtl/, frozen at b01a859 and changed once after it
                       (012796c, the clock gate levels and the wake terms)
Specification          doc/, with the interface, the units and the budgets
Testbench and model    tb/, model/, tests/
Constraints            constraints/zsp_func.sdc, constraints/zsp_shift.sdc
Flow and sign-off      flow/, signoff/, Makefile
Small views            views/ (LEF, Liberty slow and fast, SDC of both modes)
Large views            built by ``make views`` into build/views (GDS,
                       netlists, SPEF, scan chain order files)
Integration notes      doc/integration.rst
=====================  ======================================================

2 Sign-off
==========

Release 1.0 is not signed off. ``signoff run signoff/zsp.toml --release`` on
the final database of run clk-2-eco2 printed::

    SIGNOFF FAIL zsp (not signed off): 28 passed; failed: slack, clocks,
    electrical; not applicable: frozen, levels, faults

The whole sign-off of the same database by ``make signoff
SIGNOFF_FLAGS=--record`` failed the same three checks and passed the other
27, which include LVS, DRC with the kit's front end, back end and wells
decks, static IR drop, equivalence with the synthesized netlist and with
the RTL, and the gate-level simulation of the bench. The project's own
clock figures met every target on run clk-2 with its extraction.

3 Open items
============

The open items stand in signoff/pending and the README, each with its figure
and cause.

=========================  ===================================================
Item                       State in run clk-2-eco2
=========================  ===================================================
Setup, func, slow corner   -1.598 ns on 56 endpoints, the activity flop into
                           the accumulator's clk_div4 registers through two
                           hold cells of the ECO
Clock-pin slew, typical    161 ps on 11 of 7,274 pins against 150 ps
Fanout                     14 on 123 trunk buffers against 8, after the ECO
                           split 485 leaf gates
SRAM pin slew              state_fir.macro/B_MEN at 0.6214 ns against
                           0.5952 ns
Slow Liberty view          spec_ready's setup reads -0.164 ns through the
                           view, and four scan_out arrivals differ from the
                           block's by up to 9 ps against 5 ps
Extra DRC rules            171 pSD.k markers at the lone fill cells of the
                           east row ends (run full-5-eco, not in the sign-off
                           configuration)
=========================  ===================================================

A chip that integrates release 1.0 takes the block with these items open.
The failing setup path lies inside the block, so the Liberty views do not
show it.
