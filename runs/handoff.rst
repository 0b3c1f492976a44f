..
   ==========================================================================
   handoff.rst  Views of release 1.2 on the database of run clk-3-eco4
   ==========================================================================

===================================================
Release 1.2: views with antenna figures, clk-3-eco4
===================================================

Release 1.2 keeps the layout of run clk-3-eco4 and changes two of its
views. OpenROAD's abstract gave the pins no antenna figures, so commit
8ec9910 adds them (``scripts/views_antenna.py``, doc/integration.rst
section 10.1) and reads them back in ``make views-check``. The Liberty
figures of release 1.1 kept the constraints' buf_4 delay into each data
input pin, which a chip counts again with its own driver, so commit
0470ec8 times each input from the pin with the buf_4's transition
(doc/integration.rst section 10.2). Every stage of the flow and the ECO
were found up to date in both sign-offs below; only the views and the
sign-off ran again.

1 Sign-off of commit 8ec9910
============================

``make signoff SIGNOFF_FLAGS=--record`` of commit 8ec9910, in the build
folder of run clk-3-eco4, found every stage up to date and printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

It wrote the same 22 figures to runs/signoff.csv as the run of dccc98d, so
the file did not change. The rebuilt check found the committed LEF with
its antenna figures equal to the one just built. The own checks that
followed gave these results.

======================  ===================================================
Check                   Result
======================  ===================================================
scan-sim                PASS, 8 of 8 chains shift
xsim                    PASS, 0 failures
clock-figures           PASS, the figures of run clk-3-eco4
gated-flops             PASS, 91.3% of 7,275 flops
idle-power              PASS, 3.02 mW idle against 40.41 mW, 7.47%
views-check, LEF        PASS, 5 of 5 items; antenna figures of 181 signal
                        pins, 93 with gate area and 97 with diffusion
views-check, Liberty    fast PASS (1,108 arcs within 5 ps); slow FAIL on
                        four arcs each of scan_out[1] and scan_out[2],
                        6.7 to 6.9 ps against 5 ps
views-check, netlists   PASS, supplies and both bench runs
views-check, chains     PASS, 8 order files, 7,275 flops
======================  ===================================================

The idle-power check passed inside a whole ``make signoff`` for the first
time since the fix of commit 5d77efd.

2 Sign-off of commit 9c403c5
============================

Commit 0470ec8 renewed the Liberty views, and ``make signoff
SIGNOFF_FLAGS=--record`` of commit 9c403c5 ran in the same build folder.
It found every stage up to date, built the views with the input figures
counted from the pin, and printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

It again wrote the same figures to runs/signoff.csv, and the rebuilt check
found the committed LEF, Liberty and SDC views equal to the ones just
built. The own checks gave the results of section 1, apart from the views.
The LEF, fast view, netlists and chains passed as before. The slow view
failed on the same eight scan_out arcs, now 6.8 to 7.0 ps from the block's
figures. Moving the buf_4's delay out of the input figures changed them by
up to 237 ps at the slow corner (reg_wdata[30] setup) and 66 ps at the
fast one; the clock-to-output and clock tree delays moved by at most
0.26 ps, since the transitions at the inputs are now ideal ramps in place
of the buf_4's waveform.

``make views-check-bad`` on these views passed: each damaged copy failed on
its damage.

3 The slow Liberty view on scan_out[1] and scan_out[2]
======================================================

The latest and earliest paths to scan_out[1] are the same path, from
u_selector.staging_a_addr[6] through two hold cells, a buf_4,
scan_out_gate_1 (and2_2), a buf_2 beside it that drives 185 fF across the
block, and the port buffer. The timer reports it at the slow corner in
shift mode as below (ns).

=========================  ==========  ==========  ================
Point                      Latest      Earliest    Nominal, derived
=========================  ==========  ==========  ================
clock network delay        1.8986      1.7161      1.808 / 1.806
scan_out_gate_1/X slew     0.0691      0.0484
buffer after the gate      0.4956      0.4371      0.472 / 0.460
arrival at scan_out[1]     4.8347      4.3613      4.604 / 4.591
=========================  ==========  ==========  ================

``report_dcalc`` of the gate gives 0.0488 ns of output slew from its data
input A and 0.0694 ns from its scan_en input B, which sees a 0.78 ns
transition from an sg13g2_buf_1 with 8 loads. The timer takes the larger
slew for the latest arrival and the smaller for the earliest, although the
mode holds scan_en at 1. The buffer's delay then differs by 12 ps, and the
block's latest and earliest arrivals lie 13.7 ps further apart than the 5%
derates of one arc give (14.1 ps on the views of 9c403c5). scan_out[2] has the same structure and the same
scan_en net.

Three ways out were tried and not taken. On a one-cell test library,
the timer read Liberty ``ocv_derate`` groups but did not apply them, and
it kept only the first of two clock-to-output arcs between the same pins,
so neither can give the model a separate earliest delay. In a scratch
session on the database, scan_en's drivers at the scan-out gates made
buf_4 in place of buf_1 brought the two slews of scan_out_gate_1 to 0.0508 and
0.0484 ns, but widened those of scan_out_gate_5 from 0.0649 and 0.0647 to
0.0649 and 0.0462 ns, since that gate's data input is the slower one there.
The spread follows whichever input of the gate is slower and cannot be
removed by sizing alone, so the item stayed open in release 1.2.

A fourth way closed it in release 1.3 (commit a892ee5): the shift
constraints disable the
arc from scan_en to the output of each scan-out gate, which the case
analysis already leaves without a path, so the timer no longer merges that
input's transition (runs/release13.rst section 1).

4 Release run
=============

``signoff run signoff/zsp.toml --release -D variant=base-eco`` ran after
each sign-off, on the same database and the views just built, and printed
the same verdict both times::

    SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults

The record check found all 24 recorded figures of runs/signoff.csv within
its bars. The runs took 2,403 s and 1,800 s to their drc checks, beside the
extra DRC run of runs/extra_drc.rst on four cores. The second, on the
views of 9c403c5, is the release run of release 1.2.

5 views-check-bad
=================

``make views-check-bad`` failed on the views of run clk-3-eco4 before this
release: the Liberty read-back printed only its first 12 problems, and the
scan_out misses hid the damaged view's negative slack, and the damaged
setup of smp_valid, 3 ns later, left +0.124 ns of slack on the view. Commit
5b385f1 prints every problem and moves that setup 9 ns, past the clk_in
period. The target then passed on the views of 8ec9910 and of 9c403c5:
each damaged copy failed on its damage, the LEF without the gate area of
reg_req included.
