..
   ==========================================================================
   stage_power.rst  Workload power at the tree and global route stages
   ==========================================================================

=====================================================
Stage power: the workload before the route
=====================================================

``make stage-power`` applies the workload activity of a sign-off to a
database of any stage and computes power per instance at the typical
corner, as the sign-off's power step does on the routed database. It
serves to compare layout trials at the tree (4_cts) and at global route
(5_1_grt). It runs two OpenROAD sessions. ``scripts/stage_activity.tcl``
reads the database with the kit's models and the functional constraints,
writes the group list (``clocks.log``) and the port drivers and loads, and
gives every pin an activity. ``scripts/stage_power.tcl`` reads the
database without clocks, estimates the parasitics from the placement or the
global routes or reads a SPEF, and writes ``instances.tsv`` and
``summary.txt``. Both files have the sign-off's formats.

1 Activity transfer
===================

A pin whose name is in the activity file takes its entry (direct). Any
other pin takes the entry of the same pin on the gate that it was copied
from (``_clone<N>``, ``_split``), or else that of the pin which drives its
net, traced back through buffers and inverters to a pin that the file
names. Tie cells take zero. A derived pin counts as clock-derived when a
clock reaches it, and as data-derived otherwise. A pin left without
activity stops the run with a list of the first ten. The power session
then fails on any pin whose activity is not the one that was set.

The session also counts load pins whose density differs from their
driver's by more than 1%, because the flow names its added cells by count
and such a name can sit on another net in another layout. On base's
databases these are the commutative inputs and scan inputs that later
repair swapped (29 pins at 4_cts, 9 at 5_1_grt).

2 SRAM read arcs
================

The first version computed power in the session with the constraints and
the kit's SRAM models. On sat-eco2 with the sign-off's typical SPEF its
clock group matched, but the macro and sequential groups read low. The
pins on the SRAM read-data nets reported no activity although it had been
set::

    wire31248/A activity 0.00000e+00 0.000 unknown
    staging.macro/B_DOUT[4] activity 0.00000e+00 0.000 unknown

The models time ``A_DOUT`` and ``B_DOUT`` from the clock with a
``rising_edge`` arc, and OpenSTA then ignores the activity set on those
outputs and on every load of their nets. The power session now reads
copies of the models in which these arcs are combinational, and it defines
no clock, so that no clock runs through them. The groups come from the
first session, which keeps the kit's models. The table below compares both
versions with the sign-off (mW).

=============  =========  =============  =============
Group          Sign-off   First version  Changed arcs
=============  =========  =============  =============
Total          49.4607    49.3622        49.4607
Clock          19.0014    19.0014        19.0014
Sequential     11.2260    11.1682        11.2260
Combinational  6.9976     6.9842         6.9976
Macro          12.2358    12.2085        12.2358
=============  =========  =============  =============

With the change, ``instances.tsv`` and ``clocks.log`` of sat-eco2 are equal
byte for byte to those of revision B's sign-off, and every one of its
246,069 pins is direct.

3 Results
=========

Every run used revision B's sign-off activity at 4 threads. The base
databases are those of release 1.3 (commit a892ee5) as rebuilt in
runs/eco_sat.rst section
1, and every one of their pins is direct (243,705 at 4_cts, 244,186 at
5_1_grt). The table below gives the groups and the total switching power
(mW).

================  ==============  =======  =======  ==========  =============  =======  =========
Database          Parasitics      Total    Clock    Sequential  Combinational  Macro    Switching
================  ==============  =======  =======  ==========  =============  =======  =========
sat-eco2 6_final  sign-off SPEF   49.4607  19.0014  11.2260     6.9976         12.2358  12.128
sat-eco2 6_final  placement       49.9304  19.1593  11.2796     7.2469         12.2446  12.575
sat-eco2 6_final  global routes   50.4759  19.3135  11.2751     7.6419         12.2454  13.141
base 6_final      flow SPEF       49.0778  18.7530  11.1996     6.8895         12.2357  11.982
base 5_1_grt      global routes   50.0848  19.0576  11.2493     7.5325         12.2455  12.988
base 5_1_grt      placement       49.5410  18.8941  11.2548     7.1474         12.2447  12.423
base 4_cts        placement       49.5061  18.8769  11.2567     7.1274         12.2450  12.417
================  ==============  =======  =======  ==========  =============  =======  =========

Against the sign-off's 49.46 and 19.00 mW for the routed layout, base
reads +0.1% and -0.7% at 4_cts and +1.3% and +0.3% at 5_1_grt. Two offsets
of opposite sign make these figures. On one database the estimates read
above the extraction, by 0.9% (placement) and 2.0% (global routes) in
total and 0.8% and 1.6% in the clock group. The whole excess is switching
power on the estimated wire capacitance (+3.7% and +8.4%), and internal
power moves by less than 0.1%. Base's routed layout reads 0.8% below
sat-eco2, and its clock group 1.3% below, because it lacks the release
ECO's split leaf gates and hold cells and revision B's cells (2,858 clock
gates and 2,587 delay cells against 2,965 and 2,894). Trials are therefore
compared at one stage with one kind of parasitics, and the offsets above
bring a figure to the routed one.

The sign-off SPEF run took 136 s, and the 4_cts and 5_1_grt runs 49 and
50 s, with flow runs of other variants on the same machine.

4 Checks and limits
===================

The derivation was checked on a copy of the activity without the 37,872
entries of clock gate copies, tree buffers, repair buffers, tie cells and
dummy loads. On sat-eco2 the run derived 36,602 pins (8,206 clock-derived,
28,396 data-derived), each equal to the removed entry, and every instance's
power came within 1e-16 W of the sign-off's. No trial database with
clones of its own was at hand, so the derivation has not met a tree that
the source does not contain.

Cells that are new in function cannot be derived, and the run fails on
them as intended: run sat-eco with sat-eco2's activity stopped on two
outputs (``eco_sat_select_status.Y``, ``eco_sat_select_enable.Y``), and
sat-eco2 with release 1.3's activity on 308 pins of revision B's cells.
Global routes exist from 5_1_grt on, and a request for them on 4_cts fails
with ``holds no global routes``. Before the tree the figures do not compare
(3_place read 46.44 mW with a clock group of 1.50 mW), because the gates
drive their flops directly and the flops' clock pin power takes the place
of the tree's. As in the sign-off, the activity comes from a simulation
without cell delays, so glitch power is left out.
