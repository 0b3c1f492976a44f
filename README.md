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

The picture is the routed database of release 1.5 (run base-eco of
commit b3aef92): the four macro columns in data-flow order (staging,
state_cic and state_fir at the west, the frame buffers, the FFT buffers,
the accumulators at the east), the logic along the central spine, and
signal wires on Metal2 to Metal5.

**Release 1.5 (revision C): signed off.** Revision C folds revision B's
saturation flags into the sources (same function as release 1.4, ID
0x5A535002) and rebuilds the block from synthesis to GDS with a clock
structure and repair planned for power, every signal pin at release 1.4's
place. `make eco` and `make signoff SIGNOFF_FLAGS=--record` of commit
b3aef92 in an empty build folder (run base and its ECO base-eco, views
renewed by `make views-update` ahead of the sign-off) printed `SIGNOFF
PASS zsp: 30 passed; not applicable: frozen, levels, faults, record`, with
both new goals met, and every own check that followed passed: scan shift
of all 8 chains, four-state reset, clock figures, gated flops 91.1%, idle
power 6.54%, clock tree power 9.64 mW against 14.0 mW, and the read-back
of the views. The release run on the same database and views (`signoff run signoff/zsp.toml -D variant=base-eco --release` of b3aef92, with that run's record) printed `SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults`. Release 1.5 is commit 8b3787c, which has the flow inputs of b3aef92 with this run's views, sign-off record and documents. Nothing is listed in `signoff/pending`. The run
record is `runs/revision_c.rst`; the release note is `doc/release.rst`.
Every figure of release 1.5 below comes from that run unless the table
names another.

**Releases 1.4 and 1.3: signed off, and rebuilt from their commits.**
Release 1.4 (commit 306df5b) is release 1.3 with the
saturation flags added as a functional ECO on its routed database (run
sat-eco2, `runs/eco_sat.rst`). Release 1.3 (commit a892ee5) is run
clk-3-eco5 (`runs/release13.rst`). A release is named by its commit,
because release tags stay in the checkout that made them. Each release
rebuilds in a fresh clone, from an empty build folder, with the commands
below.

| Release | Commands | Result |
|---|---|---|
| 1.3 | `git checkout a892ee5`, then `make signoff` | run clk-3-eco5 as base-eco; rebuilt at cb32fce, whose flow inputs are the same, its final DEF, netlist and SDC equal clk-3-eco5's byte for byte |
| 1.4 | `git checkout 306df5b`, then `make sat-signoff SAT_ECO_VARIANT=sat-eco2` | release 1.3 as base-eco, then run sat-eco2 on it and its sign-off from the patched copy |
| 1.5 | `git checkout 8b3787c`, then `make eco`, `make signoff SIGNOFF_FLAGS=--record` and `signoff run signoff/zsp.toml -D variant=base-eco --release` | run base-eco of b3aef92, whose flow inputs 8b3787c keeps; the release was built at b3aef92 and has not been rebuilt at 8b3787c |

## Release 1.5 against release 1.4

In release 1.4 every copy of the 173 synthesized leaf gates drove its
flops directly within 24 fF, so the trunk had to reach 2,961 gate copies
(2.5 flops each) whose clock pins toggle on every edge whether open or
not. In release 1.5 every leaf gate, the always-enabled, synchronizer and
SRAM gates included, drives one level of buffers (`flow/scripts/leaf_tree.tcl`):
at most 8 pins a buffer, sg13g2_buf_1 within 24 fF and sg13g2_buf_2 within
40 fF, and a gate copy only where its buffers pass 30 fF. The tree builder
builds only the four trunks, without dummy loads, and gate copies whose
flops arrive early are padded at their clock pins (`leaf_balance.tcl`).
Every stage times the slow corner at max RC and the fast corner at min RC,
no delay cell goes on a path with less than 1 ns of setup slack at the
slow corner, and the scan chains visit one clock tree's flops after
another. The baseline c0 is release 1.4's flow unchanged on the folded
sources. The table compares the three.

| Figure | Release 1.4 (sat-eco2) | Baseline c0-eco | Release 1.5 (base-eco of b3aef92) | Target |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: setup -0.020 ns, clock slew 154 ps on 6 pins | SIGNOFF PASS, 30 passed | SIGNOFF PASS |
| Workload power (sign-off power_mw) | 49.46 mW | 49.08 mW | 40.17 mW | <= 45.0 mW |
| Clock tree power (sign-off clock group, `make power-groups`) | 19.00 mW | 18.57 mW | 9.64 mW | <= 14.0 mW |
| Standard-cell area (sign-off cell_area_um2) | 1,219,210 um2 | 1,216,867 um2 | 1,134,004 um2 | <= 1,170,000 um2 |
| Utilization of the held outline, cells and macros | 57.9% | 57.9% | 56.7% | outline held |
| Leaf gates, clock buffers (pads), leaf buffers | 2,961, 690, none | 2,954, 651, none | 909, 1,127 (819), 1,703 | reported |
| Dummy loads of the tree | 1,270 | 1,315 | 0 | reported |
| Delay cells, data buffers | 2,894, 8,279 | 2,683, 8,616 | 2,060, 9,072 | reported |
| Delay cells on paths under 1 ns of slow setup slack (`make delay-cells`) | 185 of 2,888 | not measured | 0 of 2,052 | none |
| Setup slack func, slow / typ / fast | +0.199 / +1.894 / +2.620 ns | -0.020 ns slow | +0.490 / +2.487 / +2.868 ns | >= 0 |
| Hold slack func, slow / typ / fast | +0.230 / +0.133 / +0.066 ns | +0.085 ns fast | +0.273 / +0.168 / +0.079 ns | >= 0 |
| Setup slack shift, slow / typ / fast | +2.352 / +7.499 / +10.316 ns | | +2.567 / +7.663 / +8.000 ns | >= 0 |
| Hold slack shift, slow / typ / fast | +0.297 / +0.178 / +0.091 ns | | +0.273 / +0.168 / +0.099 ns | >= 0 |
| Insertion clk_in / clk_div2 / clk_div4 (latest sink) | 2.304 / 2.438 / 2.123 ns | 2.267 / 2.280 / 2.153 ns | 2.424 / 2.545 / 2.426 ns | 2.7 / 3.2 / 3.2 ns |
| Skew clk_in / clk_div2 / clk_div4 | 0.444 / 0.425 / 0.305 ns | 0.389 / 0.372 / 0.343 ns | 0.392 / 0.344 / 0.289 ns | <= 0.6 ns |
| Crossings NCO / combs / FFT unload / readout | 0.169 / 0.318 / 0.461 / 0.479 ns | 0.167 / 0.241 / 0.326 / 0.390 ns | 0.141 / 0.263 / 0.285 / 0.221 ns | <= 0.5 ns |
| Worst clock-pin slew at typical | 147 ps | 154 ps | 126 ps | <= 150 ps |

The trials between c0 and the final run, each judged at the tree and
global route with power from the workload's activity, are in
`runs/revision_c.rst` with their estimates. The counts of every stage come
from `make cell-counts`; the delay-cell counts of release 1.4 and c0
include their clock delay cells (2 and 3).

## Targets and measured results

The table gives every target of the mission and the specification with
release 1.5's measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 120 MHz, func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 passed; not applicable: frozen, levels, faults, record | base-eco |
| Setup slack, func | >= 0 | slow +0.490 ns, typical +2.487 ns, fast +2.868 ns | base-eco |
| Hold slack, func | >= 0 | slow +0.273 ns, typical +0.168 ns, fast +0.079 ns | base-eco |
| Setup slack, shift | >= 0 | slow +2.567 ns, typical +7.663 ns, fast +8.000 ns | base-eco |
| Hold slack, shift | >= 0 | slow +0.273 ns, typical +0.168 ns, fast +0.099 ns | base-eco |
| Insertion delay clk_in | <= 2.7 ns | 2.424 ns latest sink, 2.215 ns mean (max RC) | base-eco |
| Insertion delay clk_div2 / clk_div4 | <= 3.2 ns | 2.545 / 2.426 ns latest sink, 2.400 / 2.309 ns mean | base-eco |
| Skew within each clock, every SRAM pin counted | <= 0.6 ns | clk_in 0.392, clk_div2 0.344, clk_div4 0.289 ns | base-eco |
| Crossing latency difference | <= 0.5 ns | NCO configuration 0.141, integrators to combs 0.263, FFT unload 0.285, accumulator to readout 0.221 ns | base-eco |
| Clock-pin slew at typical | <= 150 ps | 126.3 ps worst of 7,295 clock pins (sign-off clocks, 10 of 10 items) | base-eco |
| Fanout, slew, capacitance | kit and SRAM limits | met (sign-off electrical, 19 of 19 items) | base-eco |
| Workload power | <= 45.0 mW | 40.17 mW, 12.24 mW of it in the macros | base-eco |
| Clock tree power | <= 14.0 mW | 9.64 mW (sign-off clock group, checked by `make power-groups`) | base-eco |
| Standard-cell area | <= 1,170,000 um2 | 1,134,004 um2 | base-eco |
| Outline | die 6,943,000 to 7,227,000 um2 | 7,085,060 um2, 3,160.80 x 2,241.54 um, aspect ratio 1.410; utilization 56.7% of the core with cells and macros | base-eco |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, no router violation | base-eco |
| Grid layers | Metal5 and TopMetal1 | Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 pins | base-eco |
| Static IR drop per rail | <= 3% | worst rail VSS 0.92 mV (0.077%), VDD 0.71 mV, at the workload's power | base-eco |
| Idle standard-cell power | <= 15% of workload | 6.54% (2.02 mW of standard-cell power at idle, typical corner, extracted parasitics) | base-eco |
| Flops behind clock gates | >= 90% | 91.1% of 7,295 flops behind a live gate | base-eco |
| Scan chains | 8, at most 915 flops | 8 chains of 911 or 912 flops, all shift in simulation | base-eco |
| Four-state reset | no unknown control output | 0 failures | base-eco |
| Burst with state swap | <= 64 clk_in cycles | 50 | bench workload |
| Transform | <= 10,500 clk_div2 cycles | 10,311 | bench workload |
| Lost samples, 8 windows at D = 16 | 0 | 0 | bench workload |
| Lost samples, 2 windows at D = 4 | 0 | 0 | bench rate2x4 |
| WIN_LOST saturation | 0xFFFF | 0xFFFF after 65,536 and 65,600 lost samples, 0 after its clear | `make lost-bench` |
| Coverage | 90% lines and branches | 99.81% lines (1,570 of 1,573), 99.50% branches (801 of 805) | base-eco sign-off |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; mutant 33 also caught by `make lost-bench-bad` | base-eco sign-off |
| Views read back | within tolerance | LEF, slow and fast Liberty (1,108 arcs within 5 ps), netlists, netlist bench and scan chains all pass | base-eco |
| Instances | about 31,000 (estimate) | 53,609 logic cells at CIC order 3 from synthesis, without buffers; 75,974 standard cells placed, fill and diodes aside | base-eco |

## What is closed and what is open

Closed: the specification (doc/) with the saturation flags as part of the
block, the reference model, the RTL at full size, the self-checking
testbench with twelve runs, the saturation run and the root-clock bench
with the saturation event in its activity, the constraints of both modes,
synthesis with inferred clock gates, scan stitching by clock tree, the
floorplan and power grid, the two-level clock tree with a buffer level
below every leaf gate and its insertion delay, skew and crossing targets
met on the routed block at max RC, routing, antennas with the SRAMs' own
metal counted at their inputs, GDS, the ECO stage, one-command `make
signoff` with SIGNOFF PASS and the goals on power and area, the views,
the own checks (scan shift, four-state reset, gated flops, clock figures,
idle power, clock tree power, views), and CI (`.ci/run` in fresh clones beside the locked limits, with CI=true, an empty HOME and only /usr/local/bin:/usr/bin:/bin on the path, at 4 threads beside a flow run at 8: e155e23 passed in 25 minutes, 85e7927 in 30 minutes and 3670b1e, whose sources and flow are release 1.5's, in 27 minutes, lock 3 of 3).

Nothing is listed in `signoff/pending`. The items below lie outside the
sign-off configuration:

- No fill is drawn, and the sign-off does not check density; the chip's
  fill must bring Activ and the metals to their minimums, as measured on
  release 1.3 (`runs/extra_drc.rst`). The kit's extra DRC rules and the
  stricter antenna reading were not run on release 1.5.
- The W1C of a saturation bit and a new event of its window in one cycle
  has no bench case, since no port shows that cycle, and no run has the
  saturation event as the only term that keeps the block awake
  (doc/verification.rst section 13.4).
- Mutants 21, 28 and 104 survive the sign-off's draw. They change nothing
  that the ports show, and the root-clock bench checks the rule that each
  breaks (doc/verification.rst section 10).
- The data buffers were located (`scripts/buffer_sites.py`) but not
  reduced: of release 1.5's 9,072, 5,575 stand in fanout trees (1,411 in
  the scan_en tree alone), 559 drive macro pins and 482 drive nets over
  500 um. Release 1.5 has 456 more than c0-eco, from the longer scan
  chains and the enable nets of the gate copies.
- The leaf padding takes 819 sg13g2_buf_1 (0.9 mW at global route by
  `make stage-power` in trial c4, which had 814), against the about 100
  estimated.

## Tools

The project needs these installed tools: the sign-off command `signoff`,
which is the project's sign-off and is configured in `signoff/`;
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang); Verilator 5;
Icarus Verilog; KLayout (through the flow); the IHP SG13G2 PDK; Python 3
with numpy and pytest.

## Use

| Command | What it does |
|---|---|
| `make signoff` | every stage from synthesis to GDS, the ECO, the views, then `signoff run signoff/zsp.toml` on the ECO variant and the own checks: scan-sim, xsim, clock-figures, gated-flops, idle-power, power-groups, views-check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make ci` | the CI checks: model tests, sign-off lock, design, bench, mutants and coverage, the flow through placement with its own checks, early sign-off, floorplan and chain check, four-state check and gated-flop share, the root-clock bench, the saturation run, and the checks that must fail on bad inputs |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco` | flow stages; each reruns when the hash of its inputs changes |
| `make views`, `views-check`, `views-update` | hand-off views in build/views (GDS, LEF, Liberty slow and fast, netlists with and without supplies, SPEF, SDC, scan chain order files), their read-back, and the copy of the small ones to `views/` |
| `make clock-figures`, `clock-bench`, `lost-bench` | insertion delay, skew and crossings of the tree; the root-clock bench on every run; the WIN_LOST saturation run |
| `make power-groups`, `cell-counts`, `delay-cells` | power by group and the clock tree bound of 14.0 mW from the sign-off's data; leaf gates, clock and leaf buffers, delay cells and buffers at each stage; the setup slack of every delay cell at the slow corner |
| `make stage-power` | workload power of the database in `STAGE_POWER_ODB` at any stage, from the sign-off's activity, with parasitics from the placement, the global routes or a SPEF; the instance table and group list in the sign-off's formats and a one-line summary (`runs/stage_power.rst`) |
| `make report`, `make image`, `make image-routed` | placed timing per clock, the layout pictures |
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
| `views/` | the committed LEF, Liberty and SDC views of release 1.5's final database |
| `doc/` | specification, interface, units, floorplan, budgets, review, verification, integration notes, release note |
| `runs/` | table and records of the runs |
