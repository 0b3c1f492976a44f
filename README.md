# Lefkada-ZSP zoom spectrometer

`zsp` is the zoom spectrometer of a spectral-line correlator chip, built in
IHP SG13G2 as one flat block with nine SRAM macros. It takes the 16 coarse
channels of the filterbank (7.5 MS/s complex each, one sample per clk_in
cycle), mixes up to 8 of them to baseband in zoom windows, decimates each
by 4 to 128 with a CIC and a compensating FIR, transforms frames of 1,024
samples and sends integrated power spectra out of its east port. A control
processor sets the windows up through an asynchronous four-phase register
port. clk_in runs at 120 MHz, and the block makes its own 60 MHz and
30 MHz clocks (clk_div2, clk_div4) by gating clk_in. The modes are `func`
and `shift`.

![Routed layout](doc/images/routed.png)

The picture is the routed database of revision D (run base-eco of commit
212cf21): the four macro columns in data-flow order (staging, state_cic
and state_fir at the west, the frame buffers, the FFT buffers, the
accumulators at the east), the logic along the central spine, and signal
wires on Metal2 to Metal5.

**Release 1.6 (revision D): SIGNOFF PASS, every target met, no marker under the kit's extra DRC rules.**
Revision D rebuilds release 1.5 from its unchanged sources (RTL,
constraints, modes, outline, macros, pins, grid and clock structure) with
80 spare cell clusters and 3.217 nF of decap in the base layers. Its
layout is run base-eco of commit 212cf21, which `make signoff
SIGNOFF_FLAGS=--record` built from an empty build folder. The views of
that database were committed in 4d76783, and `signoff run
signoff/zsp.toml -D variant=base-eco --record` from 4d76783 on the same
database printed `SIGNOFF PASS zsp: 30 passed; not applicable: frozen,
levels, faults, record`, with the goals on power and area met. Every own
check passed on it: the spare check (farthest logic cell 196.3 um from a
cluster, limit 200 um), the decap report (11.65 times the coincident clock
edge's switched capacitance), and the stricter antenna reading (`make
strict-antenna`, no marker). The two targets that run base-eco of 899bab3
missed (two scan_out repeaters 385.2 um from a cluster, three inputs at
201.1 to 203.2 in the stricter antenna reading) are closed by a hard
blockage at the foot of a dead-end channel, spare planning that covers the
soft channels, and diodes at standard-cell inputs over 90% of their
antenna ratio (review G4 and G5). `signoff/pending` is empty.
The release run on the same database and views (`signoff run
signoff/zsp.toml -D variant=base-eco --release` from 97397eb) printed
`SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults`, the
record 24 of 24 included.
The kit's extra DRC rules are the release gate (review F3). Their run on
this GDS (`signoff run signoff/zsp_extra.toml --only drc -D
variant=base-eco -j 4`) printed `PASS drc 3 of 3 items passed` in 8,888 s,
with no marker in any deck or part, so release 1.6 is declared: the
layout of run base-eco of 212cf21 with the sources, views and empty
`signoff/pending` of 97397eb; later commits add the register port's unit
bench (edfe49f) and change records.
The release was then rebuilt in one command from an empty build folder:
`make signoff NUM_CORES=8` in a fresh clone of edfe49f, whose flow
inputs, sign-off configuration, views and `signoff/pending` are
97397eb's, printed `SIGNOFF PASS zsp: 31 passed; not applicable: frozen,
levels, faults`, the record 24 of 24 and the goals 9 of 9 included, and
every own check of the recipe passed. Its sign-off figures equal run
base-eco of 212cf21's in every digit that `runs/signoff.csv` holds, and
the six committed files of `views/` equal the rebuilt ones byte for
byte. On the same database the release run printed `SIGNOFF PASS zsp: 31
passed`, record 24 of 24, and `make strict-antenna` found no marker
(3,160 s); the extra DRC rules were not run again on the rebuilt GDS
(`runs/revision_d.rst` section 9).
The run record is `runs/revision_d.rst`, the release note
`doc/release.rst`. Every figure of revision D below comes from run
base-eco of 212cf21 unless the table names another.

**Releases 1.5, 1.4 and 1.3: signed off, and rebuilt from their commits.**
Release 1.5 (commit 8b3787c, built from b3aef92) is revision C, the block
re-implemented for power (`runs/revision_c.rst`). Release 1.4 (commit
306df5b) is release 1.3 with the saturation flags added as a functional
ECO on its routed database (run sat-eco2, `runs/eco_sat.rst`). Release 1.3
(commit a892ee5) is run clk-3-eco5 (`runs/release13.rst`). A release is
named by its commit, because release tags stay in the checkout that made
them. Each release rebuilds in a fresh clone, from an empty build folder,
with the commands below.

| Release | Commands | Result |
|---|---|---|
| 1.3 | `git checkout a892ee5`, then `make signoff` | run clk-3-eco5 as base-eco; rebuilt at cb32fce, whose flow inputs are the same, its final DEF, netlist and SDC equal clk-3-eco5's byte for byte |
| 1.4 | `git checkout 306df5b`, then `make sat-signoff SAT_ECO_VARIANT=sat-eco2` | release 1.3 as base-eco, then run sat-eco2 on it and its sign-off from the patched copy |
| 1.5 | `git checkout 8b3787c`, then `make eco`, `make signoff SIGNOFF_FLAGS=--record` and `signoff run signoff/zsp.toml -D variant=base-eco --release` | run base-eco of b3aef92, whose flow inputs 8b3787c keeps; the release was built at b3aef92 and has not been rebuilt at 8b3787c |
| 1.6 | `git checkout 97397eb`, then `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/zsp.toml -D variant=base-eco --release`, `make strict-antenna` and `signoff run signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4 --out build/signoff/extra` | run base-eco of 212cf21, whose flow inputs 97397eb keeps with the views of that run (4d76783); the last command is the release gate, passed. Rebuilt at edfe49f, whose flow inputs, views and pending are 97397eb's: `make signoff` from an empty build folder printed SIGNOFF PASS, 31 passed, with the same figures and byte-equal views. Run base-eco of 899bab3, which missed two targets, is `git checkout 899bab3` with the same commands |

## Revision D against release 1.5

Spare clusters of 20 kit cells stand on a staggered lattice over the
standard-cell region, planned from the rows, the blockages and the logic
cells after global placement (`flow/scripts/spares.tcl`,
`spare_plan.py`), with every input tied low through the cluster's five
tielo cells. Decap cells are placed after the last repair of the
global-route stage, each 250 um tile filled to 12 times its share of the
charge of the edge on which all three clocks rise, within 80% of its free
sites, the shares taken from a simulation of that netlist on the workload
(`decap.tcl`, `domains.tcl`). The ECO removes fill by master and decap
only where its new or resized cells land, and routes again every net that
the extraction leaves partial. The table compares revision D with release
1.5 at the end of each run, from the sign-off and the own checks.

| Figure | Release 1.5 (base-eco of b3aef92) | Revision D (base-eco of 212cf21) | Target |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS |
| Workload power (sign-off power_mw) | 40.17 mW | 40.55 mW | <= 45.0 mW |
| Clock tree power (`make power-groups`) | 9.64 mW | 9.92 mW | <= 14.0 mW |
| Standard-cell area, spares included | 1,134,004 um2 | 1,160,679 um2 | <= 1,170,000 um2 |
| Utilization of the held outline | 56.7% | 57.1% | outline held |
| Spare clusters, cells, area | none | 80, 1,600, 22,643.7 um2 | about 60, 960, 15,200 um2 |
| Logic cell farthest from a cluster |  | 196.3 um (385.2 um in run base-eco of 899bab3) | <= 200 um |
| Spare registers |  | 80 | <= 85 |
| Untied spare inputs, connected spare outputs, spares in a tree or chain |  | none | none |
| Gated flops, with and without spare registers | 91.1% | 90.2%, 91.1% | >= 90% each |
| Decap against the coincident edge (276.2 pF) | none | 73,245 cells, 3.217 nF, 11.65 times; lowest tile 4.76 | >= 10 times over the block; tiles reported |
| Decap cells removed by the ECO |  | 2,852 for 851 new or resized cells | reported |
| Kit's extra DRC rules | not run | no marker (8,888 s) | no marker |
| Stricter antenna reading | not run | no marker (`make strict-antenna`, 2,192 s) | <= 200 |
| Setup slack func, slow / typ / fast | +0.490 / +2.487 / +2.868 ns | +0.433 / +2.614 / +3.092 ns | >= 0 |
| Hold slack func, slow / typ / fast | +0.273 / +0.168 / +0.079 ns | +0.262 / +0.156 / +0.080 ns | >= 0 |
| Insertion clk_in / clk_div2 / clk_div4 | 2.424 / 2.545 / 2.426 ns | 2.468 / 2.564 / 2.420 ns | 2.7 / 3.2 / 3.2 ns |
| Skew clk_in / clk_div2 / clk_div4 | 0.392 / 0.344 / 0.289 ns | 0.437 / 0.314 / 0.306 ns | <= 0.6 ns |
| Crossings NCO / combs / FFT unload / readout | 0.141 / 0.263 / 0.285 / 0.221 ns | 0.104 / 0.228 / 0.310 / 0.266 ns | <= 0.5 ns |

The judgement at global route against release 1.5 at the same stage, the
faults found on the way, and the three final runs (1770750, 899bab3 and
212cf21) are in `runs/revision_d.rst`.

## Targets and measured results

The table gives every target of the mission, the specification and
revision D with the measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 120 MHz, func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 passed; not applicable: frozen, levels, faults, record | base-eco |
| Setup slack, func | >= 0 | slow +0.433 ns, typical +2.614 ns, fast +3.092 ns | base-eco |
| Hold slack, func | >= 0 | slow +0.262 ns, typical +0.156 ns, fast +0.080 ns | base-eco |
| Setup slack, shift | >= 0 | slow +2.317 ns, typical +7.520 ns, fast +8.281 ns | base-eco |
| Hold slack, shift | >= 0 | slow +0.279 ns, typical +0.168 ns, fast +0.095 ns | base-eco |
| Insertion delay clk_in | <= 2.7 ns | 2.468 ns latest sink, 2.262 ns mean (max RC) | base-eco |
| Insertion delay clk_div2 / clk_div4 | <= 3.2 ns | 2.564 / 2.420 ns latest sink, 2.409 / 2.289 ns mean | base-eco |
| Skew within each clock, every SRAM pin counted | <= 0.6 ns | clk_in 0.437, clk_div2 0.314, clk_div4 0.306 ns | base-eco |
| Crossing latency difference | <= 0.5 ns | NCO configuration 0.104, integrators to combs 0.228, FFT unload 0.310, accumulator to readout 0.266 ns | base-eco |
| Clock-pin slew at typical | <= 150 ps | 124.5 ps worst of 7,295 clock pins (sign-off clocks, 10 of 10 items) | base-eco |
| Fanout, slew, capacitance | kit and SRAM limits | met (sign-off electrical, 19 of 19 items), every tie within a fanout of 8 | base-eco |
| Workload power | <= 45.0 mW | 40.55 mW, 12.24 mW of it in the macros | base-eco |
| Clock tree power | <= 14.0 mW | 9.92 mW (sign-off clock group, checked by `make power-groups`) | base-eco |
| Standard-cell area, spares included | <= 1,170,000 um2 | 1,160,679 um2 | base-eco |
| Outline | die 6,943,000 to 7,227,000 um2 | 7,085,060 um2, 3,160.80 x 2,241.54 um, aspect ratio 1.410; utilization 57.1% of the core with cells and macros | base-eco |
| Signal pins | on release 1.5's shapes | all 181 on release 1.5's shapes (layers and rectangles of every pin in views/zsp.lef equal release 1.5's) | base-eco |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, no router violation | base-eco |
| Static IR drop per rail | <= 3% | worst rail VDD 1.06 mV (0.088%), VSS 0.99 mV, at the workload's power | base-eco |
| Idle standard-cell power | <= 15% of workload | 6.74% (2.10 of 31.16 mW, typical corner, extracted parasitics) | base-eco |
| Flops behind clock gates, with and without spare registers | >= 90% each | 90.2% of 7,375 and 91.1% of 7,295 | base-eco |
| Spare clusters | about 60 of 16 cells | 80 of 20 cells (five tielo for Liberty's fanout limit of 8), 1,600 cells, 22,643.7 um2 | base-eco |
| Logic cell farthest from a spare cluster | <= 200 um | 196.3 um (hold38095 to spare_r04_c00) | base-eco |
| Spare registers | <= 85 | 80, each at 0 after reset, in no tree and no chain | base-eco |
| Decap against the coincident edge | >= 10 times | 11.65 times (3.217 nF against 276.2 pF); lowest tile 4.76 times, reported | base-eco |
| Decap removed by the ECO | reported | 2,852 | base-eco |
| Kit's extra DRC rules on the release's GDS | no marker | no marker (8,888 s at 4 threads; also none in 7,300 s on the GDS of run base-eco of 899bab3) | base-eco |
| Stricter antenna reading | ratio <= 200 | no marker (`make strict-antenna`, 2,192 s at one thread) | base-eco |
| Scan chains | 8, at most 915 flops | 8 chains of 911 or 912 flops, all shift in simulation | base-eco |
| Four-state reset | no unknown control output | 0 failures; 80 spare registers at 0 | base-eco |
| Burst with state swap | <= 64 clk_in cycles | 50 | bench workload |
| Transform | <= 10,500 clk_div2 cycles | 10,311 | bench workload |
| Lost samples, 8 windows at D = 16 | 0 | 0 | bench workload |
| Lost samples, 2 windows at D = 4 | 0 | 0 | bench rate2x4 |
| WIN_LOST saturation | 0xFFFF | 0xFFFF after 65,536 and 65,600 lost samples, 0 after its clear | `make lost-bench` |
| Coverage | 90% lines and branches | 99.81% lines (1,570 of 1,573), 99.50% branches (801 of 805) | base-eco sign-off |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; mutant 33 also caught by `make lost-bench-bad` | base-eco sign-off |
| Views read back | within tolerance | LEF, slow and fast Liberty (1,108 arcs within 5 ps), netlists, netlist bench and scan chains all pass | base-eco |
| CI | <= 25 minutes at 4 threads | 21 minutes in a fresh clone of f8622cd, 19 minutes of edfe49f, 12 minutes of f746e6d, 16 minutes of 97397eb and 13 minutes of 212cf21 (4 CPUs, CI=true, empty HOME, beside other runs) | CI |
| Instances | about 31,000 (estimate) | 53,552 logic cells at CIC order 3 from synthesis, without buffers; 77,906 standard cells placed, fill, decap and diodes aside | base-eco |

## What is closed and what is open

Closed: the specification (doc/) with the saturation flags as part of the
block, the reference model, the RTL at full size (locked as released in
1.5), the self-checking testbench with twelve runs, the saturation run and
the root-clock bench, the constraints of both modes, synthesis with
inferred clock gates, scan stitching by clock tree, the floorplan and
power grid, the two-level clock tree with its targets met on the routed
block at max RC, the spare clusters and the decap by need, routing,
antennas with the SRAMs' own metal counted, GDS, the ECO stage with its
extraction check, one-command `make signoff` with SIGNOFF PASS and the
goals on power and area, the views with the spare list, the own checks
(scan shift, four-state reset, gated flops, clock figures, idle power,
clock tree power, views, spare check, decap report, the stricter antenna
reading), and CI (`.ci/run` in
a fresh clone of edfe49f, whose code and checks are this README's, beside
the locked limits, with CI=true, an empty HOME and only
/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin on the path,
pinned to 4 CPUs beside the rebuild of release 1.6: passed in 19 minutes
(1,171 s), lock 3 of 3, the unit bench and the stricter antenna reading's
bad case included; f8622cd, which changes only records after it, passed
in 21 minutes; 97397eb passed in 16 minutes, f746e6d in 12 and 212cf21
in 13 the same way). The one-command rebuild of release 1.6 from an empty
build folder passed (`make signoff` of edfe49f, SIGNOFF PASS, 31 passed).

`signoff/pending` is empty.

Open beside the sign-off:

- The plan's figures of about 60 clusters, 960 cells and 15,200 um2 are
  not met: the region between the macros and its soft channels need 80
  clusters (review G2 and G4), and each cluster holds five ties (G1).
- 26 of the 56 tiles that hold at least 0.1% of the need stay under 10
  times their own share, the lowest at 4.76; the rest of their need lies
  in the tiles around them (review G3).
- No fill is drawn, and the sign-off does not check density; the chip's
  fill must bring Activ and the metals to their minimums.
- The W1C of an IRQ_STATUS bit and a new event of that bit in one cycle,
  and the WC of WIN_LOST against a new loss, are checked on the register
  port alone (`make unit-bench`, 6,075 checks, and its bad case
  `unit-bench-bad`); the top-level bench cannot place a clear in the cycle
  of a saturating add. No run has the saturation event as the only term
  that keeps the block awake (doc/verification.rst sections 13.4 and
  13.5).
- Mutants 21, 28 and 104 survive the sign-off's draw. They change nothing
  that the ports show, and the root-clock bench checks the rule that each
  breaks (doc/verification.rst section 10).
- Data buffers (9,090) and leaf padding were located but not reduced, as
  in release 1.5.

## Tools

The project needs these installed tools: the sign-off command `signoff`,
which is the project's sign-off and is configured in `signoff/`;
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang); Verilator 5;
Icarus Verilog; KLayout (through the flow, and directly for `make
strict-antenna`); the IHP SG13G2 PDK; Python 3 with numpy and pytest.

## Use

| Command | What it does |
|---|---|
| `make signoff` | every stage from synthesis to GDS, the ECO, the views, then `signoff run signoff/zsp.toml` on the ECO variant and the own checks: scan-sim, xsim, clock-figures, gated-flops, idle-power, power-groups, views-check, spare-check, decap-report; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `signoff run signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4 --out build/signoff/extra` | the kit's extra DRC rules on the ECO variant's GDS, the release gate; over an hour and a half |
| `make strict-antenna`, `strict-antenna-bad` | the stricter antenna reading of the ECO variant's GDS: a run-time copy of the kit's antenna deck that credits a diffusion only on the layers where it is already joined, every gate held to 200 (about 35 minutes at one thread); its bad case, one gate under a Metal1 plate, runs in CI |
| `make ci` | the CI checks: model tests, sign-off lock, design, bench, mutants and coverage, the flow through placement with its own checks, early sign-off, floorplan and chain check, four-state check and gated-flop share, the spare check on the placed database, the root-clock bench, the saturation run, and the checks that must fail on bad inputs; `.ci/run` makes them in three one-thread jobs and a two-thread sign-off job |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco` | flow stages; each reruns when the hash of its inputs changes |
| `make views`, `views-check`, `views-update` | hand-off views in build/views (GDS, LEF, Liberty slow and fast, netlists with and without supplies, SPEF, SDC, scan chain order files), their read-back, and the copy of the small ones to `views/` |
| `make clock-figures`, `clock-bench`, `lost-bench` | insertion delay, skew and crossings of the tree; the root-clock bench on every run; the WIN_LOST saturation run |
| `make unit-bench` | the register port alone (`tests/units/regport_collisions.sv`) against the same-cycle W1C and WIN_LOST rules of interface section 5.4, with the cycles before and after the access; `UNIT_BENCH_REGPORT` selects another copy of the unit |
| `make unit-bench-bad` | the unit bench on two copies of the register port, one where a W1C wins over a same-cycle event and one where a WC of WIN_LOST drops a same-cycle loss; both must fail on their first expected error |
| `make power-groups`, `cell-counts`, `delay-cells` | power by group and the clock tree bound of 14.0 mW from the sign-off's data; leaf gates, clock and leaf buffers, delay cells and buffers at each stage; the setup slack of every delay cell at the slow corner |
| `make stage-power` | workload power of the database in `STAGE_POWER_ODB` at any stage, from the sign-off's activity, with parasitics from the placement, the global routes or a SPEF; the instance table and group list in the sign-off's formats and a one-line summary (`runs/stage_power.rst`) |
| `make spare-check`, `spare-list`, `decap-report` | the spare clusters against their rules, the spare list view, decap against the coincident clock edge by tile and region |
| `make report`, `make image`, `make image-routed`, `make image-spares` | placed timing per clock, the layout pictures, the spare map |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench's expected results from the model |

Every own check that `make signoff` runs has a `-bad` target that must fail on a broken input; `make delay-cells` was seen to fail on release 1.4's database (185 of 2,888 delay cells under 1 ns).
`.ci/run` calls `make ci`. build/ holds every generated file and is never
committed; the large views (GDS, netlists, SPEF) are built there by
`make views`. Runs named in `runs/` are flow variants (`FLOW_VARIANT`) of
the same scripts at the commit that each record names; `make` builds the
variant `base` and its ECO `base-eco`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the root-clock bench, and the benches of the scan, four-state and power checks |
| `model/` | the bit-accurate Python reference model |
| `tests/` | model tests, the bench's cases and their generator, bad inputs for the own checks |
| `constraints/` | SDC for func, shift and the flow |
| `flow/` | ORFS configuration and hook scripts, from synthesis to the ECO |
| `scripts/` | own checks, views, reports and the stage runner |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `views/` | the committed LEF, Liberty and SDC views and the spare list of revision D's final database |
| `doc/` | specification, interface, units, floorplan, budgets, review, verification, integration notes, release note |
| `runs/` | table and records of the runs |
