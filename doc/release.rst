..
   ==========================================================================
   release.rst  Release notes of zsp
   ==========================================================================

==========================================
Lefkada-ZSP zoom spectrometer: release 1.2
==========================================

1 Contents
==========

Release 1.2 hands the zoom spectrometer ``zsp`` to chip integration as one
flat hard block in IHP SG13G2 with nine SRAM macros. It is commit
7a920da, tagged ``release-1.2`` in this repository. The block's layout and
figures are those of release 1.1, from run clk-3-eco4, the fourth ECO of
run clk-3, which ``make signoff`` built from an empty build folder
(runs/clock_redesign.rst sections 5 to 7). Release 1.2 adds the pins'
antenna figures to the LEF view (doc/integration.rst section 10.1), counts
the Liberty figures of the data inputs from the pin without the
constraints' buf_4 delay, which release 1.1 kept (up to 237 ps on
reg_wdata[30] at the slow corner, section 10.2), and fixes the views' own
damaged-copy check (runs/handoff.rst).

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
Small views            views/ (LEF with antenna figures, Liberty slow and
                       fast, SDC of both modes)
Large views            built by ``make views`` into build/views (GDS,
                       netlists, SPEF, scan chain order files)
Integration notes      doc/integration.rst
=====================  ======================================================

2 Sign-off
==========

Release 1.2 is signed off. ``make signoff SIGNOFF_FLAGS=--record`` of
commit 9c403c5 on the final database of run clk-3-eco4 found every flow
stage up to date, built the views and printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

The 30 checks include LVS, DRC with the kit's front end, back end and wells
decks and the maximal runset without its extra rules, static IR drop,
equivalence with the synthesized netlist and with the RTL, the gate-level
simulation of the bench, setup and hold in both modes at three corners,
the clock-pin slew, the electrical limits and the comparison of the
committed views with the ones just built.

``signoff run signoff/zsp.toml --release`` on the same database and views
printed::

    SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults

3 Open items
============

The items below stand in signoff/pending as the project's own rows, or
lie outside the sign-off configuration. The kit's whole deck with its
extra rules, run to completion on the GDS of clk-3-eco4, found no marker
but the density rules' (runs/extra_drc.rst).

=========================  ===================================================
Item                       State
=========================  ===================================================
Slow Liberty view          four arcs each of scan_out[1] and scan_out[2] read
                           back 6.8 to 7.0 ps from the block's figures
                           against the check's 5 ps: the timer takes the
                           scan-out gate's output slew from its constant
                           scan_en input for the latest arrival and from its
                           data input for the earliest, and one arc cannot
                           hold both (runs/handoff.rst section 2)
Metal density              no fill is drawn; the kit's density deck gives
                           Activ 29.7% and Metal1 to Metal5 10.1 to 26.8%
                           against minimums of 35%, which the chip's fill
                           must meet (runs/extra_drc.rst)
=========================  ===================================================

4 Release 1.1
=============

Release 1.1 is commit c6c883c, on the same database as release 1.2. It was
signed off (SIGNOFF PASS, 30 passed; release run 31 passed). Its LEF had
no antenna figures, its Liberty input figures held the constraints'
buf_4 delay into the pin, and its ``make views-check-bad`` fails on these views, because the
damaged Liberty view's expected slack miss was hidden.

5 Release 1.0
=============

Release 1.0 is commit a8eec37 (run clk-2-eco2). It was not signed off: the
sign-off and the release run both failed slack (-1.598 ns into the
accumulator's clk_div4 registers), clocks (161 ps on 11 clock pins) and
electrical (fanout 14 on 123 trunk buffers). Release 1.1 closed all three.
