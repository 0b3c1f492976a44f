..
   ==========================================================================
   release.rst  Release notes of zsp
   ==========================================================================

==========================================
Lefkada-ZSP zoom spectrometer: release 1.1
==========================================

1 Contents
==========

Release 1.1 hands the zoom spectrometer ``zsp`` to chip integration as one
flat hard block in IHP SG13G2 with nine SRAM macros. It is commit c6c883c, tagged
``release-1.1`` in this repository. The block's layout, views and figures come from run
clk-3-eco4, the fourth ECO of run clk-3, which ``make signoff`` built from
an empty build folder (runs/clock_redesign.rst sections 5 and 6).

The release contains the items below.

=====================  ======================================================
Item                   Where
=====================  ======================================================
RTL                    rtl/, frozen at b01a859 and changed twice after it
                       (012796c, the clock gate levels and the wake terms;
                       89d1f9e, the clk_div4 copy of the activity)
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

Release 1.1 is signed off. ``make signoff SIGNOFF_FLAGS=--record`` on the
final database of run clk-3-eco4 printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

The 30 checks include LVS, DRC with the kit's front end, back end and wells
decks and the maximal runset without its extra rules, static IR drop,
equivalence with the synthesized netlist and with the RTL, the gate-level
simulation of the bench, setup and hold in both modes at three corners,
the clock-pin slew and the electrical limits.

``signoff run signoff/zsp.toml --release`` on the same database printed::

    SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults

The release run adds the record check, which found all 24 recorded figures
of runs/signoff.csv within its bars.

3 Open items
============

The items below stand in signoff/pending as the project's own rows, or
lie outside the sign-off configuration.

=========================  ===================================================
Item                       State in run clk-3-eco4
=========================  ===================================================
Slow Liberty view          four scan_out arcs read back 6.8 to 6.9 ps from
                           the block's figures against the check's 5 ps,
                           since one arc cannot hold the block's latest and
                           earliest arrivals at the 5% derates
Extra DRC rules            run in full only on full-5-eco (171 pSD.k markers
                           at row-end fill cells); the fix is in the ECO and
                           a pSD probe of clk-3-eco found no marker
Metal density              not checked, since no metal fill is drawn
=========================  ===================================================

4 Release 1.0
=============

Release 1.0 is commit a8eec37 (run clk-2-eco2). It was not signed off: the
sign-off and the release run both failed slack (-1.598 ns into the
accumulator's clk_div4 registers), clocks (161 ps on 11 clock pins) and
electrical (fanout 14 on 123 trunk buffers). Release 1.1 closes all three.
