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

The picture is the routed database of run clk-3-eco4: the four macro
columns in data-flow order (staging, state_cic and state_fir at the west,
the frame buffers, the FFT buffers, the accumulators at the east), the
logic along the central spine, and signal wires on Metal2 to Metal5.

**Status: signed off.** `make signoff SIGNOFF_FLAGS=--record` of commit
9c403c5 on the database of run clk-3-eco4 printed `SIGNOFF PASS zsp: 30
passed; not applicable: frozen, levels, faults, record`, and the release
run on the same database and views printed `SIGNOFF PASS zsp: 31 passed;
not applicable: frozen, levels, faults`. One of the project's own checks
is open (below). Release 1.2 is commit 7a920da, tagged `release-1.2`
(doc/release.rst): the layout of release 1.1 (c6c883c) with the pins'
antenna figures added to the LEF view and the Liberty figures of the data
inputs counted from the pin. Release 1.0 (a8eec37, run clk-2-eco2) was not
signed off.

Run clk-3 is `make signoff` of commit 89d1f9e from an empty build folder,
every stage from synthesis to GDS. No later commit changes the inputs of
those stages, so the stage runner found them up to date in every later
build. The ECO was then redone three times on clk-3's database as the
sign-off pointed to its faults (runs clk-3-eco to clk-3-eco3,
`runs/clock_redesign.rst`). Run clk-3-eco4 is the ECO of commit eeba4fc,
and `make signoff SIGNOFF_FLAGS=--record` of commit dccc98d built its views
and ran the sign-off and the own checks. Every figure below comes from
that run unless the table names another. The sign-off's figures are
recorded in `runs/signoff.csv`. `make signoff SIGNOFF_FLAGS=--record` of
commits 8ec9910 and 9c403c5 found every stage up to date, built the views
of release 1.2, and wrote the same figures to `runs/signoff.csv`
(`runs/handoff.rst`).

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

## Targets and measured results

The table gives each target of the specification against what has been
measured, with the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 120 MHz, func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 passed; not applicable: frozen, levels, faults, record | clk-3-eco4 |
| Setup slack, func | >= 0 | slow +0.310 ns, typical +1.894 ns, fast +2.620 ns | clk-3-eco4 |
| Hold slack, func | >= 0 | slow +0.230 ns, typical +0.133 ns, fast +0.064 ns | clk-3-eco4 |
| Setup slack, shift | >= 0 | slow +2.376 ns, typical +7.516 ns, fast +10.331 ns | clk-3-eco4 |
| Hold slack, shift | >= 0 | slow +0.297 ns, typical +0.178 ns, fast +0.091 ns | clk-3-eco4 |
| Insertion delay clk_in | <= 2.7 ns | 2.304 ns latest sink, 2.096 ns mean (max RC) | clk-3-eco4 |
| Insertion delay clk_div2 / clk_div4 | <= 3.2 ns | 2.437 / 2.123 ns latest sink, 2.272 / 2.034 ns mean | clk-3-eco4 |
| Skew within each clock, every SRAM pin counted | <= 0.6 ns | clk_in 0.444, clk_div2 0.424, clk_div4 0.309 ns | clk-3-eco4 |
| Crossing latency difference | <= 0.5 ns | NCO configuration 0.169, integrators to combs 0.317, FFT unload 0.451, accumulator to readout 0.478 ns | clk-3-eco4 |
| Clock-pin slew at typical | <= 150 ps | met on every one of 7,275 clock pins (sign-off clocks, 10 of 10 items) | clk-3-eco4 |
| Fanout, slew, capacitance | kit and SRAM limits | met (sign-off electrical, 19 of 19 items) | clk-3-eco4 |
| Clock tree power | none | 18.98 mW of 49.41 mW at the workload, 12.24 mW in the macros (full-5-eco: 32.18 of 62.74 mW) | clk-3-eco4 |
| Utilization | 52% outline | 57.9% of the core with cells and macros (full-5-eco: 60.1%) | clk-3-eco4 |
| Outline | die 6,943,000 to 7,227,000 um2 | 7,085,060 um2, 3,160.80 x 2,241.54 um, aspect ratio 1.410 | clk-3-eco4 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, clock nets on Metal4 and Metal5, no router violation | clk-3-eco4 |
| Grid layers | Metal5 and TopMetal1 | Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 pins | clk-3-eco4 |
| Static IR drop per rail | <= 3% | worst rail 1.087 mV (0.091%) at the workload's power | clk-3-eco4 |
| Idle standard-cell power | <= 15% of workload | 3.02 mW idle against 40.41 mW at full load, 7.47% (typical corner, extracted parasitics; full-5-eco: 5.86%) | clk-3-eco4, `make idle-power` of 5d77efd |
| Flops behind clock gates | >= 90% | 91.3% of 7,275 flops behind a live gate | clk-3-eco4 |
| Scan chains | 8, about equal | 8 chains of 909 or 910 flops, all shift in simulation | clk-3-eco4 |
| Four-state reset | no unknown control output | none unknown after the reset release, 0 failures | clk-3-eco4 |
| Burst with state swap | <= 64 clk_in cycles | 50 | bench workload |
| Transform | <= 10,500 clk_div2 cycles | 10,311 | bench workload |
| Lost samples, 8 windows at D = 16 | 0 | 0 | bench workload |
| Lost samples, 2 windows at D = 4 | 0 | 0 | bench rate2x4 |
| WIN_LOST saturation | 0xFFFF | 0xFFFF after 65,536 and 65,600 lost samples, 0 after its clear | `make lost-bench` |
| Coverage | 90% lines and branches | 99.81% lines, 99.50% branches | clk-3-eco4 sign-off |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; mutant 33 also caught by `make lost-bench-bad` | clk-3-eco4 sign-off |
| Instances | about 31,000 (estimate) | 53,609 logic cells at CIC order 3 from synthesis, without buffers; 78,092 standard cells placed, fill aside, of them 2,960 clock gates, 9,052 buffers and 2,881 delay cells | clk-3-eco4 |

## What is closed and what is open

Closed: the specification (doc/), the reference model, the whole RTL at
full size, the self-checking testbench with twelve runs, the saturation
run and the root-clock bench, the constraints of both modes, synthesis
with inferred clock gates, scan stitching, the floorplan and power grid,
the two-level clock tree with its insertion delay, skew and crossing
targets met on the routed block at max RC (`make clock-figures` on run
clk-3-eco4; 4.784 ns at clk_in in full-5-eco), routing, antennas, fill,
GDS, the ECO stage, one-command `make signoff` with SIGNOFF PASS, the
views with the pins' antenna figures in the LEF and the input figures
counted from the pin, the kit's whole DRC deck with its extra rules
(14,090 s on clk-3-eco4: no marker but the density rules', while
`extra_rules = false` stays in the sign-off as its release bars leave
those rules out above 10,000 cells; `runs/extra_drc.rst`), the own checks (scan
shift, four-state reset, gated flops, clock figures, idle power), and CI
(`.ci/run` in a fresh clone of ea017f3 beside the locked limits, with
CI=true, an empty HOME and only /usr/local/bin:/usr/bin:/bin on the path:
passed in 22 minutes, lock check 2 of 2; on the release commit 7a920da, in
a clone without the locked limits: passed in 19 minutes; the later commit
changes only this paragraph). The idle-power check failed once in the `make signoff` run of
dccc98d, on an antenna diode that the ECO put on an SRAM output net, whose
driver the check leaves out with the macros. Commit 5d77efd lets such a
diode take the net's activity from its other loads, and the whole `make
signoff` runs of 8ec9910 and 9c403c5 then passed it (7.47%).

Open, and listed in `signoff/pending` as the project's own row:

- `make views-check`: the slow Liberty view gives four arcs each of
  scan_out[1] and scan_out[2] 6.8 to 7.0 ps from the block's figures,
  against the check's 5 ps. The timer takes the output slew of the
  scan-out AND gate from its scan_en input (0.069 ns, after a 0.78 ns
  transition on scan_en, which the mode holds constant) for the latest
  arrival and from its data input (0.048 ns) for the earliest, so the
  buffer after the gate differs by 12 ps between the two. One Liberty arc,
  which the chip derates 5% each way, can hold only the mean of the two
  arrivals (`runs/handoff.rst` section 2). The fast view, the LEF with its
  antenna figures, both netlists, the bench runs on the view netlist and
  the scan chain order files passed.

Also open, outside the sign-off configuration:

- No fill is drawn, and the sign-off does not check density. The kit's
  density deck on the GDS of clk-3-eco4 gives Activ 29.7%, Metal1 26.8%,
  Metal2 19.6%, Metal3 22.3%, Metal4 21.7% and Metal5 10.1%, against
  minimums of 35%, and TopMetal1 5.9% against 25%: the chip's fill must
  bring them up (`runs/extra_drc.rst`).
- The kit's antenna deck as it is found no marker on the GDS of
  clk-3-eco4, and the sign-off's antenna check passed. A stricter copy of
  the deck, in which a driver counts only where it joins the net by the
  layer being checked, flags 8 gates at cumulative ratios of 200.4 to
  226.0 against 200: seven inside SRAM macros near their input pins (the
  worst in state_fir), and the flop u_fft.tag_twiddle[0] at 200.4
  (`runs/extra_drc.rst`). No diode was added for them.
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
