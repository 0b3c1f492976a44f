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

The picture is the routed database of run clk-2-eco: the four macro
columns in data-flow order (staging, state_cic and state_fir at the west,
the frame buffers, the FFT buffers, the accumulators at the east), the
logic along the central spine, and signal wires on Metal2 to Metal5.

**Status: not signed off.** The last whole run, clk-2-eco2, printed
`SIGNOFF FAIL zsp (not signed off): 27 passed; failed: slack, clocks,
electrical`, and the release run on the same database printed the same
three failures with 28 passed. Those items stand in `signoff/pending` with
their figures and causes. Release 1.0 is commit a8eec37, tagged `release-1.0`
(doc/release.rst).

Run clk-2 is `make signoff` of commit a14cbd5 from an empty build folder:
every stage from synthesis to GDS and the ECO (run clk-2-eco). Its ECO
failed the clock-slew and electrical checks, and commit 2030734 changed
only the ECO script. `make signoff SIGNOFF_FLAGS=--record` of commit
f966c84 in the same build folder found every stage up to the ECO up to
date, ran the new ECO (run clk-2-eco2), built the views, and ran the
sign-off and the own checks. Every figure below comes from that run unless
the table names another. The sign-off's figures are recorded in
`runs/signoff.csv`, and the runs are described in
`runs/clock_redesign.rst`.

The clock tree was rebuilt after RTL freeze (b01a859), because the clock
figures of run full-5-eco missed insertion delay (4.784 ns at clk_in),
skew and the FFT unload crossing with three stacked gate levels. The RTL
change (012796c) drops the unit gates, whose enables equalled the root
gates', makes the accumulator's clk_div4 registers load only while active,
gives every SRAM clock pin its own gate, and keeps the block awake until
dump_valid and sync_error fall, which the new idle run found held high at
idle.

## Targets and measured results

The table gives each target of the specification against what has been
measured, with the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 120 MHz, func and shift | SIGNOFF PASS | SIGNOFF FAIL, 27 passed; failed: slack, clocks, electrical (open, see below) | clk-2-eco2 |
| Setup slack, func | >= 0 | slow -1.598 ns (56 endpoints, open), typical +1.360 ns, fast +2.380 ns; +0.063 ns at slow in clk-2-eco | clk-2-eco2 |
| Hold slack, func | >= 0 | slow +0.225 ns, typical +0.105 ns, fast +0.038 ns | clk-2-eco2 |
| Setup slack, shift | >= 0 | slow +3.115 ns, typical +7.820 ns, fast +8.009 ns | clk-2-eco2 |
| Hold slack, shift | >= 0 | slow +0.307 ns, typical +0.181 ns, fast +0.097 ns | clk-2-eco2 |
| Insertion delay clk_in | <= 2.7 ns | 2.231 ns latest sink, 2.042 ns mean; the sign-off's mean register arrival 2.003 ns | clk-2-eco2 |
| Insertion delay clk_div2 / clk_div4 | <= 3.2 ns | 2.282 / 2.126 ns latest sink | clk-2-eco2 |
| Skew within each clock, every SRAM pin counted | <= 0.6 ns | clk_in 0.395, clk_div2 0.376, clk_div4 0.316 ns | clk-2-eco2 |
| Crossing latency difference | <= 0.5 ns | NCO configuration 0.094, integrators to combs 0.275, FFT unload 0.344, accumulator to readout 0.406 ns | clk-2-eco2 |
| Clock-pin slew at typical | <= 150 ps | 161 ps on 11 of 7,274 pins (open); 198 ps on 942 pins in clk-2-eco | clk-2-eco2 |
| Fanout | <= 8 | 14 on 123 trunk buffers after the ECO's gate split (open) | clk-2-eco2 |
| Clock tree power | none | 16.78 mW of 47.16 mW at the workload (full-5-eco: 32.18 of 62.74 mW) | clk-2-eco2 |
| Utilization | 52% outline | 57.7% of the core with cells and macros (full-5-eco: 60.1%) | clk-2-eco2 |
| Outline | die 6,943,000 to 7,227,000 um2 | 7,085,060 um2, 3,160.80 x 2,241.54 um, aspect ratio 1.410 | clk-2-eco2 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, clock nets on Metal4 and Metal5, no router violation | clk-2-eco2 |
| Grid layers | Metal5 and TopMetal1 | Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 pins | clk-2-eco2 |
| Static IR drop per rail | <= 3% | worst rail 1.24 mV (0.103%) at the workload's power | clk-2-eco2 |
| Idle standard-cell power | <= 15% of workload | 2.73 mW idle against 38.11 mW at full load, 7.16% (typical corner, extracted parasitics; full-5-eco: 5.86%) | clk-2-eco2 |
| Flops behind clock gates | >= 90% | 91.4% of 7,274 flops behind a live gate | clk-2-eco2 |
| Scan chains | 8, about equal | 8 chains of 909 or 910 flops, all shift in simulation | clk-2-eco2 |
| Four-state reset | no unknown control output | none unknown after the reset release, 0 failures | clk-2-eco2 |
| Burst with state swap | <= 64 clk_in cycles | 50 | bench workload |
| Transform | <= 10,500 clk_div2 cycles | 10,311 | bench workload |
| Lost samples, 8 windows at D = 16 | 0 | 0 | bench workload |
| Lost samples, 2 windows at D = 4 | 0 | 0 | bench rate2x4 |
| Coverage | 90% lines and branches | 99.81% lines, 99.50% branches | clk-2-eco2 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 90% and 95% of the draws | clk-2-eco2 sign-off |
| Instances | about 31,000 (estimate) | 53,930 logic cells at CIC order 3 from synthesis, without buffers; 78,279 standard cells placed, fill aside | clk-2-eco2 |

## What is closed and what is open

Closed: the specification (doc/), the reference model, the whole RTL at
full size, the self-checking testbench with twelve runs and the root-clock
bench, the constraints of both modes, synthesis with inferred clock gates,
scan stitching, the floorplan and power grid, the two-level clock tree
with its insertion delay, skew and crossing targets met on the routed
block (`make clock-figures` on run clk-2-eco2 with its extraction; 4.784 ns at clk_in in full-5-eco), routing, antennas, fill, GDS,
the ECO stage, one-command `make signoff` from a clean checkout, the views
with their read-back checks (the slow Liberty view open, below), the own checks (scan shift, four-state reset,
gated flops, idle power, clock figures), and CI (`.ci/run` on 847c196 in a fresh clone with CI=true and an empty
HOME: passed in 22 minutes; the later commits change only the README,
documents and signoff/pending).

Open, and listed in `signoff/pending`, so the block is **not signed off**:

- Electrical: the ECO splits the leaf gates whose flops see too much clock
  slew, and each copy joins its gate's trunk net, so 123 trunk buffers
  drive more than 8 loads (up to 14); one SRAM enable pin
  (state_fir.macro/B_MEN) is at 0.6214 ns against 0.5952 ns.
- Clocks: 11 of 7,274 clock pins at up to 161 ps at the typical corner
  against 150 ps (942 pins at up to 198 ps before the split). The tree step
  sizes each leaf group at 32 fF of estimated load, which the routed wire
  exceeds.
- Setup at the slow corner: -1.598 ns on 56 endpoints from the activity
  flop (clk_in) into the accumulator's clk_div4 registers, through two hold
  delay cells that the ECO put on the activity net. Run clk-2-eco, before
  the split, met it with 0.063 ns. A copy of the activity registered on
  clk_div4 removes the path.

The fix of the first two belongs in the tree step, which would size the
groups at about 24 fF and give every copy of an always-enabled gate its own
tie cell, so that the trunk is built for the final sinks; it needs a new
build from the tree step on, and was not run in time.

Also open, outside the sign-off configuration:

- The kit's extra DRC rules, run once to completion on run full-5-eco
  (`[decks] extra_rules = true`, 4.6 hours), found 171 markers of pSD.k
  (minimum pSD area 0.25 um2), every one on the single sg13g2_fill_1 at the
  east end of a row (x 3,152.64 um, every other row). The other five parts
  and the front, back and wells decks found none. The same rows and fill
  are in run clk-2-eco2. A fill rule that never leaves a lone fill_1 at a
  row end is the fix; it was not made. `extra_rules = false` stays, as the
  sign-off's release bars leave the rules out above 10,000 cells.
- The sign-off does not check metal density (no metal fill is drawn).
- `make views-check` failed on the slow Liberty view of clk-2-eco2: timed
  through the view, spec_ready's setup has -0.164 ns of slack against its
  budget, while the block's own timing meets it, and four earliest
  arrivals at scan_out differ from the block's by 6 to 9 ps against the
  check's 5 ps. The fast view, the LEF and both netlists passed.

## Tools

The project needs these installed tools: the sign-off command `signoff`,
which is the project's sign-off and is configured in `signoff/`;
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang); Verilator 5;
Icarus Verilog; KLayout (through the flow); the IHP SG13G2 PDK; Python 3
with numpy and pytest.

## Use

| Command | What it does |
|---|---|
| `make signoff` | every stage from synthesis to GDS, the ECO, the views, then `signoff run signoff/zsp.toml` on the ECO variant and the own checks: scan-sim, xsim, clock-figures, gated-flops, idle-power, views-check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make ci` | the CI checks: model tests, sign-off lock, design, bench, mutants and coverage, the flow through placement with its own checks, early sign-off, floorplan and chain check, four-state check and gated-flop share, the root-clock bench, and the checks that must fail on bad inputs |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco` | flow stages; each reruns when the hash of its inputs changes |
| `make views`, `views-check`, `views-update` | hand-off views in build/views (GDS, LEF, Liberty slow and fast, netlists with and without supplies, SPEF, SDC, scan chain order files), their read-back, and the copy of the small ones to `views/` |
| `make clock-figures`, `clock-bench` | insertion delay, skew and crossings of the tree; the root-clock bench on every run |
| `make report`, `make image`, `make image-routed` | placed timing per clock, the layout pictures |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench's expected results from the model |

Every own check has a `-bad` target that must fail on a broken input.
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
| `views/` | the committed LEF, Liberty and SDC views of the final database |
| `doc/` | specification, interface, units, floorplan, budgets, review, verification, integration notes, release note |
| `runs/` | table and records of the runs |
