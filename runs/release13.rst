..
   ==========================================================================
   release13.rst  Run clk-3-eco5 and the views of release 1.3
   ==========================================================================

=============================================
Release 1.3: run clk-3-eco5 and its sign-off
=============================================

Release 1.2 left two items open: the slow Liberty view read scan_out[1] and
scan_out[2] back up to 7.0 ps from the block's figures against the views
check's 5 ps (runs/handoff.rst section 3), and a stricter reading of the
kit's antenna deck flagged seven gates inside SRAM macros at cumulative
ratios of 204.6 to 226.0 against 200 (runs/extra_drc.rst). Commit b3ab286
changes the shift-mode constraints for the first, and commit 95c5959 the
ECO stage for the second. Run clk-3-eco5 is the ECO stage of 95c5959 on the
database of run clk-3; every stage before it was found up to date. Release
1.3 is commit a892ee5, which records this run.

1 The scan-out gates in shift mode
==================================

Each chain ends in an AND gate, scan_out_gate_N, whose B input is scan_en,
and the shift mode holds scan_en at 1 by case analysis. The timer still
took that input's transition (0.78 ns, from an sg13g2_buf_1 with 8 loads)
into the gate's output slew for the latest arrival, and the data input's
for the earliest: 0.0691 against 0.0484 ns on scan_out_gate_1 of run
clk-3-eco4 at the slow corner, ``report_checks`` to scan_out[1] in a
session of its own. With ``set_disable_timing -from B -to X`` on the eight
gates the latest output slew became 0.0484 ns and the latest arrival at
scan_out[1] 12.5 ps earlier (5.0646 against 5.0771 ns, with the
constraints' driving cell), while the earliest arrival did not move. The
arc carries no path in the mode, since the case analysis already removes
it, so the exception removes only the merged transition. Its reason stands
above it in constraints/zsp_shift.sdc.

On the database of clk-3-eco4, ``signoff run signoff/zsp.toml --only
timing`` with the changed constraints passed all eight timing checks
(exceptions: 0 of 28 without a reason, 0 matching no path), with setup and
hold slacks equal to release 1.2's to 0.1 ps, and ``make views`` followed
by the Liberty read-back passed both views with 1,108 arcs within 5 ps.

2 Diodes at the SRAM inputs
===========================

The SRAMs' LEFs give each input pin its gate area and the metal inside the
macro between the pin and that gate, as ANTENNAMAXAREACAR (74.3 on B_ADDR[4]
of RM_IHPSG13_2P_256x32_c2_bm_bist). OpenROAD's check counts
the gate but not that metal, so its ratios at the seven flagged pins were
151.4 to 194.4 and no diode was added. ``flow/scripts/macro_antenna.tcl``
takes OpenROAD's cumulative ratio of every SRAM input pin, layer by layer
(``check_antennas -net -verbose``), adds the pin's ANTENNAMAXAREACAR, and
compares the sum with the ratio that OpenROAD requires on that layer, which
already grows where a diffusion joins the net. On the database of
clk-3-eco4 it read the seven pins at 204.2 to 225.7, each within 0.4 of the
stricter deck's figure, and frame1 A_DIN[27] at 188.5. The ECO's closing
check, which stops the stage at 100% of the required ratio, therefore
fails on that database with seven pins.

The ECO stage runs it after its first detailed route. Each pin over 90% of
its required ratio gets an sg13g2_antennanp just outside the macro's edge
at the pin, which the detailed placement then legalises, and the pin's net
is routed again. After the antenna repair the ECO stops if any SRAM input
is still over its ratio.

Run clk-3-eco5 repeated the ECO of clk-3-eco4 exactly up to its first
detailed route (the same 8,077, 2,325, 2,121, 39 and 0 router violations by
pass). The check then found 18 of 2,698 SRAM input pins over 90%: the seven
above, frame1 A_DIN[27], and ten that OpenROAD's own repair also takes, up
to 581.4 on acc1 A_ADDR[6]. Legalising the 18 diodes moved 18 cells. The
router's passes after them left 103, 22, 11 and 0 violations; the antenna
repair then added 20 diodes (34 in clk-3-eco4), and its route left 359, 34,
31 and 0. The final check found no SRAM input over its ratio. The stage
took 41 minutes with 8 threads, the final report and GDS included.

3 Sign-off of commit 3d561a4
============================

Commit 3d561a4 commits the views of clk-3-eco5. A ``signoff run
signoff/zsp.toml -D variant=base-eco`` on it, before the record was
renewed, passed every check but record, which failed on one figure:
exceptions 28, recorded as 27. The shift mode's new exception shows there,
as the record check intends. ``make signoff SIGNOFF_FLAGS=--record`` of
3d561a4 in the build folder of clk-3-eco5 then found every stage up to
date, built the views and printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

It wrote runs/signoff.csv (commit fc3c96e). Against clk-3-eco4 the setup
slack moved from 0.30971 to 0.30967 ns, the cell area from 1,216,230 to
1,216,260 um2 and the wire length from 4,384,980 to 4,385,020 um; hold
slack, power (49.41 mW), the IR drop (1.09 mV) and the clock figures did
not change in the digits reported. The own checks that followed gave these
results.

======================  ===================================================
Check                   Result
======================  ===================================================
scan-sim                PASS, 8 of 8 chains shift
xsim                    PASS, 0 failures
clock-figures           PASS, every target met; insertion 2.304, 2.437 and
                        2.123 ns, skew 0.444, 0.424 and 0.309 ns,
                        crossings 0.169, 0.317, 0.451 and 0.478 ns
gated-flops             PASS, 91.3% of 7,275 flops
idle-power              PASS, 3.02 mW idle against 40.41 mW, 7.47%
views-check, LEF        PASS, 5 of 5 items, antenna figures of 181 signal
                        pins
views-check, Liberty    PASS, slow and fast, 1,108 arcs each within 5 ps,
                        every budget met on the view
views-check, netlists   PASS, supplies and both bench runs
views-check, chains     PASS, 8 order files, 7,275 flops
======================  ===================================================

``make views-check-bad`` on the same views failed each damaged copy on its
damage.

The stricter copy of the kit's antenna deck read the GDS of clk-3-eco5 in
28 minutes and flagged one gate, an input of the flop u_fft.tag_twiddle[0]
at 200.4, and no gate inside an SRAM. The kit's deck as it is found no
marker (runs/extra_drc.rst).

4 Release run
=============

``signoff run signoff/zsp.toml --release -D variant=base-eco --out
build/signoff/release`` ran on commit fc3c96e, with the record of
3d561a4's sign-off, on the same database and the views just built, and
printed::

    SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults

The record check found all 24 recorded figures within its bars. The
signoff/pending of fc3c96e still held the project's own views-check row,
whose key names no check of the sign-off; the next commit empties it,
since the item now passes. The drc check took 1,844 s and lvs 1,721 s.

5 CI
====

``.ci/run`` in a fresh clone of 3d561a4 beside the locked limits, with
CI=true, an empty HOME and only /usr/local/bin:/usr/bin:/bin on the path,
passed in 27 minutes (lock 2 of 2) while the sign-off of section 3 ran on
the same machine. The same run on commit 4838c35, which holds the release
notes and names the release commit, passed in 21 minutes (lock 2 of 2).
