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

The picture is the routed database of run clk-3-eco5: the four macro
columns in data-flow order (staging, state_cic and state_fir at the west,
the frame buffers, the FFT buffers, the accumulators at the east), the
logic along the central spine, and signal wires on Metal2 to Metal5.

**Revision B (release 1.4): signed off.** Revision B adds saturation
flags to the register port (IRQ_STATUS and IRQ_ENABLE bits 26:19, ID
0x5A535002, doc/interface.rst section 9) as a functional ECO on release
1.3's routed database. `make sat-signoff SAT_ECO_VARIANT=sat-eco2
SIGNOFF_FLAGS=--record` of commit e53e644 printed `SIGNOFF PASS zsp-sat:
30 passed; not applicable: lock, levels, faults, record`, with no release
cell moved, 151 cells added, 342 nets rerouted, and equivalence with the
patched RTL proved; every own check that followed passed (section below).
Release 1.4 is that revision, commit 306df5b, tagged `release-1.4`
(doc/release.rst).

**Release 1.3: signed off.** `make signoff SIGNOFF_FLAGS=--record` of commit
3d561a4 on the database of run clk-3-eco5 printed `SIGNOFF PASS zsp: 30
passed; not applicable: frozen, levels, faults, record`, and every own
check that follows it passed, the read-back of the views included. The
release run on the same database and views (commit fc3c96e, with that
run's record) printed `SIGNOFF PASS zsp: 31 passed; not applicable:
frozen, levels, faults`. No sign-off item and no
own check is open (`signoff/pending` is empty). Release 1.3 is commit
a892ee5, tagged `release-1.3` (doc/release.rst): the layout of
release 1.2 with diodes beside 18 SRAM inputs, whose antenna ratios
counted with the macros' own metal passed 90% of the limit, and the shift
constraints with the scan_en arc of each scan-out gate disabled, with
which the slow Liberty view reads back within its tolerance. Releases 1.2
(7a920da) and 1.1 (c6c883c) were signed off with that read-back open;
release 1.0 (a8eec37, run clk-2-eco2) was not signed off.

Run clk-3 is `make signoff` of commit 89d1f9e from an empty build folder,
every stage from synthesis to GDS. No later commit changes the inputs of
those stages, so the stage runner found them up to date in every later
build. The ECO was then redone three times on clk-3's database as the
sign-off pointed to its faults (runs clk-3-eco to clk-3-eco3,
`runs/clock_redesign.rst`). Run clk-3-eco4 is the ECO of commit eeba4fc,
the database of releases 1.1 and 1.2 (`runs/handoff.rst`). Run clk-3-eco5
is the ECO of commit 95c5959: the same ECO, repeated exactly up to its
first detailed route, with the diodes at the SRAM inputs added after it.
`make signoff SIGNOFF_FLAGS=--record` of commit 3d561a4 built its views and
ran the sign-off and the own checks (`runs/release13.rst`). Every figure
below comes from that run unless the table names another, and the
sign-off's figures are recorded in `runs/signoff.csv`. The sign-off's slacks
of clk-3-eco5 differ from those of clk-3-eco4 by at most 0.4 ps, its cell
area by 30 um2 and its wire length by 40 um.

The clock tree was rebuilt after RTL freeze (b01a859), because the clock
figures of run full-5-eco missed insertion delay (4.784 ns at clk_in),
skew and the FFT unload crossing with three stacked gate levels. The RTL
changes after freeze are two. Commit 012796c drops the unit gates, whose
enables equalled the root gates', makes the accumulator's clk_div4
registers load only while active, gives every SRAM clock pin its own gate,
and keeps the block awake until dump_valid and sync_error fall. Commit
89d1f9e registers the accumulator's activity on clk_div4, because the
enable tree of several hundred flops took the clk_in activity flop in one
clk_in period and missed setup by 1.598 ns in run clk-2-eco2.

## Revision B

The revision's RTL, bench and model changes are the patches in `eco/sat/`;
`make sat-src` applies them to a copy in `build/sat/src`, and the release's
sources stay as they are, so `make` still rebuilds release 1.3 exactly and
`make signoff` still signs it off. Rebuilt from an empty build folder in
this checkout, the release's final DEF, netlist and constraints equal run
clk-3-eco5's byte for byte, and `make signoff` of commit 33ac56f on it
printed `SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels,
faults`, with every own check passing. The ECO (`make sat-eco`,
`flow/scripts/sat_eco.tcl`, plan in `doc/eco_sat.rst`) places each new cell
in fill sites beside its loads, routes only new and changed nets and the
neighbours that the router moves, repairs hold on the new paths and checks
antennas with the SRAMs' own metal counted. Run sat-eco2 is its second run
on the rebuilt release (`runs/eco_sat.rst`, whose picture
`doc/images/eco_sat.png` marks the new cells).

The table gives the revision's figures from run sat-eco2 and its sign-off
against the same targets, and the ECO's own goals.

| Target | Limit | Revision B, run sat-eco2 |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS zsp-sat, 30 passed; not applicable: lock, levels, faults, record |
| Frozen release | ports, pins, pin order, outline, placement | no change |
| Cells moved / added / nets rerouted | 0 / 262 / 404 (twice the plan) | 0 / 151 / 342 |
| Setup slack func, slow / typ / fast | >= 0 | +0.199 / +1.894 / +2.620 ns |
| Hold slack func, slow / typ / fast | >= 0 | +0.230 / +0.133 / +0.066 ns |
| Setup slack shift, slow / typ / fast | >= 0 | +2.352 / +7.499 / +10.316 ns |
| Hold slack shift, slow / typ / fast | >= 0 | +0.297 / +0.178 / +0.091 ns |
| Insertion clk_in / clk_div2 / clk_div4 | 2.7 / 3.2 / 3.2 ns | 2.304 / 2.438 / 2.123 ns |
| Skew clk_in / clk_div2 / clk_div4 | <= 0.6 ns | 0.444 / 0.425 / 0.305 ns |
| Crossings NCO / combs / FFT unload / readout | <= 0.5 ns | 0.169 / 0.318 / 0.461 / 0.479 ns |
| Power at the workload | none | 49.46 mW |
| Static IR drop per rail | <= 3% | 1.09 mV (0.091%) |
| Scan chains | no chain over 915 flops | 7,295 flops in 8 chains of 909 to 915, all shift |
| Flops behind clock gates | >= 90% | 91.1% of 7,295 |
| Idle standard-cell power | <= 15% | 7.58% |
| Four-state reset | no unknown control output | 0 failures |
| Views read back | within tolerance | LEF, slow and fast Liberty (1,108 arcs within 5 ps), netlists, benches and chains all pass |

## Targets and measured results

The table gives each target of the specification against what has been
measured, with the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 120 MHz, func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 passed; not applicable: frozen, levels, faults, record | clk-3-eco5 |
| Setup slack, func | >= 0 | slow +0.310 ns, typical +1.893 ns, fast +2.620 ns | clk-3-eco5 |
| Hold slack, func | >= 0 | slow +0.230 ns, typical +0.133 ns, fast +0.064 ns | clk-3-eco5 |
| Setup slack, shift | >= 0 | slow +2.377 ns, typical +7.516 ns, fast +10.331 ns | clk-3-eco5 |
| Hold slack, shift | >= 0 | slow +0.297 ns, typical +0.178 ns, fast +0.091 ns | clk-3-eco5 |
| Insertion delay clk_in | <= 2.7 ns | 2.304 ns latest sink, 2.096 ns mean (max RC) | clk-3-eco5 |
| Insertion delay clk_div2 / clk_div4 | <= 3.2 ns | 2.437 / 2.123 ns latest sink, 2.272 / 2.034 ns mean | clk-3-eco5 |
| Skew within each clock, every SRAM pin counted | <= 0.6 ns | clk_in 0.444, clk_div2 0.424, clk_div4 0.309 ns | clk-3-eco5 |
| Crossing latency difference | <= 0.5 ns | NCO configuration 0.169, integrators to combs 0.317, FFT unload 0.451, accumulator to readout 0.478 ns | clk-3-eco5 |
| Clock-pin slew at typical | <= 150 ps | met on every one of 7,275 clock pins (sign-off clocks, 10 of 10 items) | clk-3-eco5 |
| Fanout, slew, capacitance | kit and SRAM limits | met (sign-off electrical, 19 of 19 items) | clk-3-eco5 |
| Clock tree power | none | 18.98 mW of 49.41 mW at the workload, 12.24 mW in the macros (full-5-eco: 32.18 of 62.74 mW) | clk-3-eco5 |
| Utilization | 52% outline | 57.9% of the core with cells and macros (full-5-eco: 60.1%) | clk-3-eco5 |
| Outline | die 6,943,000 to 7,227,000 um2 | 7,085,060 um2, 3,160.80 x 2,241.54 um, aspect ratio 1.410 | clk-3-eco5 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, clock nets on Metal4 and Metal5, no router violation | clk-3-eco5 |
| Grid layers | Metal5 and TopMetal1 | Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 pins | clk-3-eco5 |
| Static IR drop per rail | <= 3% | worst rail 1.087 mV (0.091%) at the workload's power | clk-3-eco5 |
| Idle standard-cell power | <= 15% of workload | 3.02 mW idle against 40.41 mW at full load, 7.47% (typical corner, extracted parasitics; full-5-eco: 5.86%) | clk-3-eco5 |
| Flops behind clock gates | >= 90% | 91.3% of 7,275 flops behind a live gate | clk-3-eco5 |
| Scan chains | 8, about equal | 8 chains of 909 or 910 flops, all shift in simulation | clk-3-eco5 |
| Four-state reset | no unknown control output | none unknown after the reset release, 0 failures | clk-3-eco5 |
| Burst with state swap | <= 64 clk_in cycles | 50 | bench workload |
| Transform | <= 10,500 clk_div2 cycles | 10,311 | bench workload |
| Lost samples, 8 windows at D = 16 | 0 | 0 | bench workload |
| Lost samples, 2 windows at D = 4 | 0 | 0 | bench rate2x4 |
| WIN_LOST saturation | 0xFFFF | 0xFFFF after 65,536 and 65,600 lost samples, 0 after its clear | `make lost-bench` |
| Coverage | 90% lines and branches | 99.81% lines, 99.50% branches | clk-3-eco5 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; mutant 33 also caught by `make lost-bench-bad` | clk-3-eco5 sign-off |
| Instances | about 31,000 (estimate) | 53,609 logic cells at CIC order 3 from synthesis, without buffers; 78,096 standard cells placed, fill aside, of them 2,960 clock gates, 9,052 buffers, 2,881 delay cells and 207 antenna diodes | clk-3-eco5 |

## What is closed and what is open

Closed: the specification (doc/), the reference model, the whole RTL at
full size, the self-checking testbench with twelve runs, the saturation
run and the root-clock bench, the constraints of both modes, synthesis
with inferred clock gates, scan stitching, the floorplan and power grid,
the two-level clock tree with its insertion delay, skew and crossing
targets met on the routed block at max RC (`make clock-figures` on run
clk-3-eco5; 4.784 ns at clk_in in full-5-eco), routing, antennas with the
SRAMs' own metal counted at their inputs, fill cells, GDS, the ECO stage,
one-command `make signoff` with SIGNOFF PASS, the views with the pins'
antenna figures in the LEF and the input figures counted from the pin,
read back within their tolerances at both corners, the own checks (scan
shift, four-state reset, gated flops, clock figures, idle power, views),
and CI (`.ci/run` in a fresh clone beside the locked limits, with
CI=true, an empty HOME and only /usr/local/bin:/usr/bin:/bin on the path:
on 3ac925f, which names release 1.4 and runs the revision's design and
bench checks as well, passed in 19 minutes, lock check 2 of 2 (e53e644 in
20 minutes), and the later commits change only the README; earlier, 4838c35 passed in 21
minutes and 3d561a4 in 27 minutes while the sign-off ran beside it). The kit's whole DRC deck with its extra rules ran to
completion on the GDS of clk-3-eco4 (14,090 s: no marker but the density
rules', `runs/extra_drc.rst`) and was not repeated on clk-3-eco5, which
differs from it in 18 diodes and the wires of the nets around them; the
sign-off's DRC, without those rules as its release bars leave them out
above 10,000 cells, passed on clk-3-eco5.

Nothing is listed in `signoff/pending`. The items below lie outside the
sign-off configuration:

- No fill is drawn, and the sign-off does not check density. The kit's
  density deck on the GDS of clk-3-eco4 gives Activ 29.7%, Metal1 26.8%,
  Metal2 19.6%, Metal3 22.3%, Metal4 21.7% and Metal5 10.1%, against
  minimums of 35%, and TopMetal1 5.9% against 25%: the chip's fill must
  bring them up (`runs/extra_drc.rst`).
- The kit's antenna deck as it is found no marker on the GDS of
  clk-3-eco5, and the sign-off's antenna check passed. A stricter copy of
  the deck, in which a driver counts only where it joins the net by the
  layer being checked, flags one gate: an input of the flop
  u_fft.tag_twiddle[0] at a cumulative ratio of 200.4 against 200, which
  OpenROAD's check reads under the limit. No diode was added for it. On
  clk-3-eco4 the same copy had flagged seven gates inside SRAMs as well, at
  up to 226.0; the ECO's diodes at the SRAM inputs removed them
  (`runs/extra_drc.rst`).
- Revision B: the W1C of a saturation bit and a new event of its window in
  one cycle has no bench case, since no port shows that cycle (a scratch
  RTL in which the W1C wins passed every run); two of its four new
  register-port leaf groups read 26.9 and 25.0 fF on the 24 fF estimate,
  with clk_div4 skew and insertion unchanged; no release run
  (`signoff run --release`) was made of it; the root-clock bench models
  the release's wake terms and was not run on it; its sign-off from the
  patched copy has no lock to compare, which the release's sign-off and
  CI check (`runs/eco_sat.rst` section 6).
- Mutants 21, 28 and 104 survive the sign-off's draw. They change nothing
  that the ports show, and the root-clock bench checks the rule that each
  breaks (doc/verification.rst section 10).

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
| `make ci` | the CI checks: model tests, sign-off lock, design, bench, mutants and coverage, the flow through placement with its own checks, early sign-off, floorplan and chain check, four-state check and gated-flop share, the root-clock bench, the saturation run, and the checks that must fail on bad inputs |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `eco` | flow stages; each reruns when the hash of its inputs changes |
| `make views`, `views-check`, `views-update` | hand-off views in build/views (GDS, LEF, Liberty slow and fast, netlists with and without supplies, SPEF, SDC, scan chain order files), their read-back, and the copy of the small ones to `views/` |
| `make clock-figures`, `clock-bench`, `lost-bench` | insertion delay, skew and crossings of the tree; the root-clock bench on every run; the WIN_LOST saturation run |
| `make stage-power` | workload power of the database in `STAGE_POWER_ODB` at any stage, from the sign-off's activity, with parasitics from the placement, the global routes or a SPEF; the instance table and group list in the sign-off's formats and a one-line summary (`runs/stage_power.rst`) |
| `make report`, `make image`, `make image-routed` | placed timing per clock, the layout pictures |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench's expected results from the model |
| `make sat-src`, `sat-synth`, `sat-bench` | revision B: the patched copy in build/sat/src, its synthesis by the release's script, its design and bench checks (run by CI) |
| `make sat-eco`, `sat-views`, `sat-views-update`, `sat-signoff`, `sat-record`, `sat-image` | revision B: the ECO on the release's final database, its views in build/sat/views and views/sat, `signoff run signoff/zsp_sat.toml` from the copy and every own check on the revision, the record's zsp-sat rows, the picture of the new cells; `SAT_ECO_VARIANT=sat-eco2` names run sat-eco2's folder |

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
| `views/` | the committed LEF, Liberty and SDC views of release 1.3's final database, and in `views/sat/` those of revision B |
| `eco/` | the patches of revision B (RTL, bench, model, cases) |
| `doc/` | specification, interface, units, floorplan, budgets, review, verification, integration notes, release note |
| `runs/` | table and records of the runs |
