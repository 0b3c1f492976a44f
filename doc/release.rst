..
   ==========================================================================
   release.rst  Release notes of zsp
   ==========================================================================

================================================
Lefkada-ZSP zoom spectrometer: release notes
================================================

1 Release 1.9, revision G
==========================

Revision G mends the register port and meets the spare target that
release 1.8 missed (runs/revision_g.rst). After a reset, the first access
that follows a low of reg_req shorter than a clk_div4 period took up to
4.8 clk_div4 cycles; an access now starts when the port is armed or the
synchronized low of reg_req is seen, so every access takes three to four
clk_div4 cycles from reg_req to reg_ack, as interface 5.1 states. A
request that is high on the last clk_in edge before rst_n rises, and stays
high, is still never performed. The spare plan reaches the routes from
every macro signal pin to the cells on its net, and every logic cell lies
within 200 um of a spare cluster. The ID is 0x5A535002 as before. The
constraints, modes, macros, pins, grid, outline and flow are release
1.8's.

Its layout is run base-eco of commit 0a4a2e9, built at 8 threads.
``make signoff SIGNOFF_FLAGS=--record`` from 700d00e printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

with the goals on power (41.56 mW) and area (1,157,061 um2) met, and
runs/signoff.csv holds the record of that run. Every own check that the
command runs passes on it: scan shift, four-state reset, clock figures
(every crossing path within 0.406 ns, those into clock-gate enables
included), gated flops (90.1% and 91.1%), idle power (6.74%), clock tree
power (10.82 mW), the views read-back, spares (78 clusters, farthest
logic cell 194.3 um) and decap (11.37 times); the stricter antenna reading
found no marker. signoff/pending is empty. The 8 scan chains hold 920 or
921 flops against the plan's 915. The kit's extra DRC rules, the release
gate since 1.6, found no marker on this GDS (``signoff run
signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4``, ``PASS drc 3
of 3 items passed`` in 5,984 s), and the release bars (``signoff run
signoff/zsp.toml -D variant=base-eco --release``) printed ``SIGNOFF PASS
zsp: 31 passed``.

2 Release 1.8, revision F
=========================

Revision F closes the crossing target that release 1.7 missed and mends
the spare plan for the repeater that missed the spare target there
(runs/revision_f.rst); another repeater misses it now. Every crossing
path, those that end at a clock gate's enable included, is within 0.5 ns:
one reset synchronizer on clk_in releases all
three domains, the power and readout FIFOs make each side's flag from a
copy of the other side's pointer taken on its own clock, the decimation
and lost-event FIFOs write on wr_valid alone, the selector takes each
window's channel at the window's start, and the ECO delays the clock pin
of a gate whose enable still comes from another clock more than 0.40 ns
after it. Each FIFO gives the idle control a busy flag from both pointers,
so the block never reads idle with a word held. The spare plan reaches the
routes between the block's pins and the cells they serve, and the ECO lets flops
without a reset share their reset ties. The ID is 0x5A535002 as before.
The constraints, modes, macros, pins, grid and outline are release 1.7's.

Its layout is run base-eco of commit 5467f3b: the routed block of 0d812bd,
built at 8 threads with the flow of revision E and the spare plan's pin
routes, and its ECO with the delayed clock gates and the shared reset
ties. ``make signoff SIGNOFF_FLAGS=--record`` from dfaa8e6 printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

with the goals on power (41.14 mW) and area (1,154,806 um2) met, and
runs/signoff.csv holds the record of that run. Every crossing path is within
0.413 ns, those into clock-gate enables included, and scan shift,
four-state reset, gated flops (90.2% and 91.1%), idle power (6.72%),
clock tree power (10.24 mW), the views read-back, the decap report (11.56 times) and the stricter antenna reading
pass on it. The spare check fails and stands in signoff/pending: a
repeater on acc1's read data lies 291.8 um from the nearest cluster
against 200 um, since the spare plan does not reach the routes from the
macros' pins. The 8 scan chains hold 920 or 921 flops against the plan's
915. The kit's extra DRC rules, the release gate since 1.6, found no marker on this GDS (``PASS drc 3 of 3 items passed`` in 5,870 s). The release is delivered with these items open.

3 Release 1.7, revision E
=========================

Revision E repairs four faults of release 1.6 at the west port, the
register port and the configuration path, and judges the crossing-latency
target on every path between clocks (runs/revision_e.rst). After reset and
after each wake the first valid channel 0 sample begins a new half, a low
of reg_req of any length after reset arms the register port, and the
integrators and combs take each window's log2_r as it was when the window
started. The ID is 0x5A535002 as before. The constraints, modes, macros,
pins, grid and clock structure are release 1.6's.

Its layout is run base-eco of commit 41e05cd, built from an empty build
folder at 8 threads. ``signoff run signoff/zsp.toml -D variant=base-eco
--record`` from 2322929 printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

with the goals on power (40.67 mW) and area (1,159,253 um2) met, and
commit 5491e6b holds the record of that run. Scan shift, four-state reset,
gated flops (90.2% and 91.1%), idle power (6.46%), clock tree power (10.04
mW), the views read-back, the decap report (11.72 times) and the stricter
antenna reading pass on it. Two own checks fail and stand in
signoff/pending: the crossing paths into clock-gate enables (up to 1.892
ns against 0.5 ns, while every path between sinks is within 0.417 ns) and
the spare distance (230.6 um against 200 um for one scan_in[6] repeater).
The kit's extra DRC rules found no marker on its GDS (``signoff run
signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4``, ``PASS drc 3
of 3 items passed`` in 6,136 s). The release is delivered with the two
items of signoff/pending open, and it has not been rebuilt with one
``make signoff``.

4 Release 1.6, revision D
=========================

Revision D is release 1.5 rebuilt from its unchanged sources with spare
cells and decap cells in the base layers (doc/floorplan.rst sections 4,
8.1 and 8.2, review section 9). Its layout is run base-eco of commit
212cf21, built by ``make signoff SIGNOFF_FLAGS=--record`` in an empty
build folder (runs/revision_d.rst section 6). It holds 80 spare clusters
of 20 cells and 3.217 nF of decap. The RTL, constraints, modes, outline,
macros, pins, grid and clock structure are release 1.5's, and the function
is release 1.5's (ID 0x5A535002).

The sign-off inside that ``make signoff`` failed its rebuilt check, since
views/ still held the views of the run before, and was stopped. views/ was
renewed from the build (4d76783), and ``signoff run signoff/zsp.toml -D
variant=base-eco --record`` from 4d76783 on the same database printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

with the goals on power and area met. Every own check passed on that
database: scan shift, four-state reset with every spare register at 0,
clock figures, gated flops 90.2% with the spare registers and 91.1%
without, idle power 6.74%, clock tree power 9.92 mW, views read-back,
the spare check (farthest logic cell 196.3 um from a cluster), the decap
report (11.65 times the coincident edge's 276.2 pF), and the stricter
antenna reading (``make strict-antenna``, no marker).
The release run on the same database and views (``signoff run
signoff/zsp.toml -D variant=base-eco --release`` from 97397eb, whose
signoff/pending is empty) printed ``SIGNOFF PASS zsp: 31 passed; not
applicable: frozen, levels, faults``, the record 24 of 24 included.

The previous candidate, run base-eco of 899bab3, missed two targets: two
scan_out repeaters stood 385.2 um from the nearest cluster at the foot of
the dead-end channel between staging and frame0, and three gates read
201.1 to 203.2 in the stricter antenna reading. Commit 212cf21 blocks that
channel's foot hard, has the spare planner reach every point of the soft
channels, and places a diode at each standard-cell input over 90% of its
antenna ratio in the ECO (review G4 and G5). The kit's extra DRC rules
found no marker on the GDS of 899bab3 in 7,300 s.

The kit's extra DRC rules are the release's gate. Their run on the
release's GDS (``signoff run signoff/zsp_extra.toml --only drc -D
variant=base-eco -j 4``) printed ``PASS drc 3 of 3 items passed`` in 8,888 s,
with no marker in any deck or part, and release 1.6 is declared: run
base-eco of 212cf21, with the sources, views and empty signoff/pending of
commit 97397eb.

In a fresh clone the release rebuilds from an empty build folder with
the commands below. Commit 97397eb has the flow inputs of 212cf21 (its
GRT stage also hashes the bench and the workload simulation's scripts,
whose contents are unchanged), with the views and sign-off record of that
run and an empty signoff/pending. Commit edfe49f keeps all of these and
adds only a unit bench of the register port; ``make signoff NUM_CORES=8``
in a fresh clone of edfe49f, from an empty build folder, printed::

    SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults

with the record 24 of 24 and the goals 9 of 9, and every own check of the
recipe passed. Its sign-off figures equal run base-eco of 212cf21's in
every digit of runs/signoff.csv, and the six committed files of views/
equal the rebuilt ones byte for byte. On the same database the release
run printed ``SIGNOFF PASS zsp: 31 passed``, the record 24 of 24
included, and ``make strict-antenna`` found no marker in 3,160 s; the
extra DRC rules were not run again on the rebuilt GDS (runs/revision_d.rst
section 9).

::

    git checkout 97397eb
    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/zsp.toml -D variant=base-eco --release
    make strict-antenna
    signoff run signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4 --out build/signoff/extra

=====================================  ==============  ==============
Figure                                 Release 1.5     Revision D
=====================================  ==============  ==============
Workload power                         40.17 mW        40.55 mW
Clock tree power                       9.64 mW         9.92 mW
Standard-cell area                     1,134,004 um2   1,160,679 um2
Utilization of the outline             56.7%           57.1%
Spare clusters, cells                  none            80, 1,600
Decap cells, capacitance               none            73,245, 3.217 nF
Decap against the edge                 none            11.65 times
Setup slack func, slow                 +0.490 ns       +0.433 ns
Hold slack func, fast                  +0.079 ns       +0.080 ns
Insertion clk_in                       2.424 ns        2.468 ns
Skew, worst clock                      0.392 ns        0.437 ns
Worst crossing                         0.285 ns        0.310 ns
=====================================  ==============  ==============

5 Release 1.5, revision C
=========================

Release 1.5 is revision C of the block: the function of release 1.4 (ID
0x5A535002, saturation flags in IRQ_STATUS and IRQ_ENABLE bits 26:19,
doc/interface.rst sections 5.2 and 5.6), now in the sources themselves,
laid out again from synthesis to GDS with a clock structure and repair
planned for power. It is commit 8b3787c. Its layout is run base-eco of
commit b3aef92, built by ``make eco`` in an empty build folder
(runs/revision_c.rst section 4). Commit 8b3787c has the flow inputs of
b3aef92 with the views, sign-off record and documents of that run, and
itself changes only the README, this note and the run record.

Every leaf clock gate drives one level of buffers, the tree builder builds
only the trunks to the 909 gate copies, early gate copies are padded at
their clock pins, every stage times each corner at its own RC, no delay
cell goes on a path under 1 ns of setup slack at the slow corner, and the
scan chains visit one clock tree after another (doc/budgets.rst section 3,
doc/specification.rst section 5). Every signal pin stands exactly where
release 1.4 has it.

``make signoff SIGNOFF_FLAGS=--record`` of commit b3aef92 on that
database, with views/ renewed first, printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

with the goals on power and area met, and every own check that followed
passed (scan shift, four-state reset, clock figures, gated flops 91.1%,
idle power 6.54%, clock tree power 9.64 mW, views read-back). The release run on the same database and views
(``signoff run signoff/zsp.toml -D variant=base-eco --release`` of commit
b3aef92) printed ``SIGNOFF PASS zsp: 31 passed; not applicable: frozen,
levels, faults``, the record included.

In a fresh clone the release rebuilds from an empty build folder with the
commands below. They are those of the release at b3aef92, where
``make views-update`` renewed views/ before the sign-off, and commit
8b3787c already holds those views. The release has not been rebuilt at
8b3787c.

::

    git checkout 8b3787c
    make eco
    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/zsp.toml -D variant=base-eco --release

The table compares the release with release 1.4. Figures are the
sign-off's at the workload and the slow corner, and the clock figures are
``make clock-figures`` at max RC.

==============================  ==============  ==============
Figure                          Release 1.4     Release 1.5
==============================  ==============  ==============
Workload power                  49.46 mW        40.17 mW
Clock tree power                19.00 mW        9.64 mW
Standard-cell area              1,219,210 um2   1,134,004 um2
Utilization of the outline      57.9%           56.7%
Leaf gate copies                2,961           909
Delay cells                     2,894           2,060
Setup slack func, slow          +0.199 ns       +0.490 ns
Hold slack func, fast           +0.066 ns       +0.079 ns
Insertion clk_in                2.304 ns        2.424 ns
Skew, worst clock               0.444 ns        0.392 ns
Worst crossing                  0.479 ns        0.285 ns
==============================  ==============  ==============

The block's pins, outline, macro placement, grid, constraints and modes
are those of release 1.4, and the views in views/ are renewed. The
integration notes (doc/integration.rst) give the new clock latencies and
power. Open beside the sign-off, as for release 1.4: no fill, the extra DRC
rules and the stricter antenna reading not run, the W1C against a
same-cycle saturation event without a bench case.

6 Release 1.4, revision B
=========================

Release 1.4 is revision B of the block: release 1.3 with saturation flags
in the register port (IRQ_STATUS and IRQ_ENABLE bits 26:19, ID
0x5A535002, doc/interface.rst section 9), made as a functional ECO on
release 1.3's routed database. Its layout is run sat-eco2
(runs/eco_sat.rst, plan in doc/eco_sat.rst). It is commit 306df5b, and
it rebuilds in a fresh clone from an empty build folder with ``git
checkout 306df5b`` and ``make sat-signoff SAT_ECO_VARIANT=sat-eco2``,
which builds release 1.3 first.

The release contains the items below, beside those of release 1.3.

=====================  ======================================================
Item                   Where
=====================  ======================================================
RTL and bench changes  eco/sat/rtl.patch and eco/sat/bench.patch, applied by
                       ``make sat-src`` to a copy in build/sat/src
ECO                    flow/scripts/sat_eco.tcl, run by ``make sat-eco``
Sign-off               signoff/zsp_sat.toml, run by ``make sat-signoff``
Small views            views/sat/ (LEF, Liberty slow and fast, SDC of both
                       modes)
Large views            built by ``make sat-views`` into build/sat/views
=====================  ======================================================

``make sat-signoff SAT_ECO_VARIANT=sat-eco2 SIGNOFF_FLAGS=--record`` of
commit e53e644 printed::

    SIGNOFF PASS zsp-sat: 30 passed; not applicable: lock, levels, faults, record

The frozen check found no release port, pin, outline or cell moved, the
goals held the ECO to 151 cells added and 342 nets rerouted against 262
and 404, and equivalence with the synthesized patched RTL was proved.
Every own check that followed passed: the scan shift of all 8 chains,
the four-state reset, the clock figures, the gated-flop share (91.1%),
the idle power (7.58%) and the read-back of the views. The lock check
has nothing to compare in the patched copy; the release's sign-off and
CI check it. No release run (``signoff run --release``) was made of the
revision. Open beside the sign-off: the W1C against a same-cycle event
has no bench case, two of the four new register-port leaf groups read
26.9 and 25.0 fF on the 24 fF estimate, and the root-clock bench was not
run on the revision (runs/eco_sat.rst section 6).

Release 1.3, below, stays signed off: rebuilt from an empty build folder
in this checkout, its final DEF, netlist and constraints equal those of
run clk-3-eco5, and ``make signoff`` of commit 33ac56f on that database
printed ``SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels,
faults`` with every own check passing.

7 Release 1.3
=============

Release 1.3 hands the zoom spectrometer ``zsp`` to chip integration as one
flat hard block in IHP SG13G2 with nine SRAM macros. It is commit
a892ee5, and it rebuilds in a fresh clone from an empty build folder
with ``git checkout a892ee5`` and ``make signoff``. Its layout is
run clk-3-eco5: the ECO of release 1.2's run clk-3-eco4 on the database of
run clk-3, which ``make signoff`` built from an empty build folder
(runs/clock_redesign.rst sections 5 to 7), repeated exactly up to its first
detailed route, with an antenna diode added beside each of 18 SRAM inputs
whose ratio, counted with the metal inside the macro that the SRAM's LEF
gives and OpenROAD's check leaves out, passed 90% of the limit
(runs/release13.rst section 2). The shift-mode constraints now disable the
arc from scan_en to the output of each scan-out gate, which the mode holds
constant (doc/integration.rst section 7), and with it the slow Liberty view
reads back within its tolerance.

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

7.1 Sign-off
------------

Release 1.3 is signed off, and nothing is open in signoff/pending.
``make signoff SIGNOFF_FLAGS=--record`` of commit 3d561a4 on the final
database of run clk-3-eco5 found every flow stage up to date, built the
views and printed::

    SIGNOFF PASS zsp: 30 passed; not applicable: frozen, levels, faults, record

The 30 checks include LVS, DRC with the kit's front end, back end and wells
decks and the maximal runset without its extra rules, static IR drop,
equivalence with the synthesized netlist and with the RTL, the gate-level
simulation of the bench, setup and hold in both modes at three corners,
the clock-pin slew, the electrical limits and the comparison of the
committed views with the ones just built. Every own check that followed
passed: the scan shift, the four-state reset, the clock figures, the
gated-flop share, the idle power and the read-back of every view.

``signoff run signoff/zsp.toml --release`` on the same database and views,
at commit fc3c96e with the record of that sign-off, printed::

    SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults

7.2 Open items
--------------

Nothing stands in signoff/pending. Outside the sign-off configuration:

=========================  ===================================================
Item                       State
=========================  ===================================================
Metal density              no fill is drawn; the kit's density deck on
                           clk-3-eco4 gives Activ 29.7% and Metal1 to Metal5
                           10.1 to 26.8% against minimums of 35%, which the
                           chip's fill must meet (runs/extra_drc.rst)
Extra DRC rules            run to completion on clk-3-eco4 with no marker but
                           the density rules'; not repeated on clk-3-eco5
Stricter antenna reading   one gate, an input of the flop
                           u_fft.tag_twiddle[0], at 200.4 against 200; the
                           kit's deck and the sign-off pass it
=========================  ===================================================

8 Release 1.2
=============

Release 1.2 is commit 7a920da, on the database of run clk-3-eco4. It was
signed off (SIGNOFF PASS, 30 passed; release run 31 passed), with the
slow Liberty view's read-back of scan_out[1] and scan_out[2] open at 6.8 to
7.0 ps against 5 ps, and with seven SRAM inputs at 204.6 to 226.0 in the
stricter antenna reading. It added the pins' antenna figures to the LEF
view and counted the Liberty figures of the data inputs from the pin
(runs/handoff.rst).

9 Release 1.1
=============

Release 1.1 is commit c6c883c, on the same database as release 1.2. It was
signed off (SIGNOFF PASS, 30 passed; release run 31 passed). Its LEF had
no antenna figures, its Liberty input figures held the constraints'
buf_4 delay into the pin, and its ``make views-check-bad`` fails on these views, because the
damaged Liberty view's expected slack miss was hidden.

10 Release 1.0
==============

Release 1.0 is commit a8eec37 (run clk-2-eco2). It was not signed off: the
sign-off and the release run both failed slack (-1.598 ns into the
accumulator's clk_div4 registers), clocks (161 ps on 11 clock pins) and
electrical (fanout 14 on 123 trunk buffers). Release 1.1 closed all three.
