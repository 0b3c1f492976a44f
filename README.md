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

The picture is the routed database of run full-5-eco: the four macro
columns in data-flow order (staging, state_cic and state_fir at the west,
the frame buffers, the FFT buffers, the accumulators at the east), the
logic along the central spine, and signal wires on Metal2 to Metal5.

**Status: SIGNOFF PASS.** `make signoff-eco` ran `signoff run
signoff/zsp.toml` on run full-5-eco and printed `SIGNOFF PASS zsp: 30
passed; not applicable: frozen, rebuilt, levels, faults`. Run full-5 is the
flow from synthesis to GDS (`make finish`), and run full-5-eco is its ECO
(`make eco`) with the parasitics of the sign-off run on full-5. Both, and
every figure below, come from commit a953a09 unless the table names another
run; the sign-off's figures are recorded in `runs/signoff.csv` and the run
is described in `runs/full5_signoff.rst`. The DRC check ran the kit's front
end, back end and wells decks; the kit's extra rules are left out, as the
sign-off's release bars leave them out above 10,000 cells (see "Open").

The project's own clock-figure check still misses its targets: insertion
delay, skew at clk_in and clk_div2, and one crossing by 6 ps. They are
listed in `signoff/pending` and under "Open".

**RTL freeze** is declared at commit b01a859, the last change under
`rtl/`. No RTL change was needed since; the testbench's reg_ack monitor
changed in a953a09 (a gate-level power-up value, see runs/full5_signoff.rst).
Every later RTL change needs a reason from a report, a review or a failing
test.

## Targets and measured results

The table gives each target of the specification against what has been
measured, with the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 120 MHz, func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (extra DRC rules not run) | full-5-eco |
| Setup slack, func | >= 0 | slow +0.219 ns, typical +1.804 ns, fast +2.525 ns | full-5-eco |
| Hold slack, func | >= 0 | slow +0.171 ns, typical +0.138 ns, fast +0.069 ns | full-5-eco |
| Setup slack, shift | >= 0 | slow +1.910 ns, typical +7.182 ns, fast +8.015 ns | full-5-eco |
| Hold slack, shift | >= 0 | slow +0.254 ns, typical +0.162 ns, fast +0.083 ns | full-5-eco |
| Utilization | 52% | core sized at 52%; 60.14% with the tree, balance, repair and hold buffers | full-5-eco |
| Aspect ratio | <= 1.6 | 1.410 (die 3,160.80 x 2,241.54 um, 7.09 mm2) | full-5-eco |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, no router violation | full-5-eco |
| Grid layers | Metal5 and TopMetal1 | Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 pins | full-5-eco |
| Static IR drop per rail | <= 3% | VDD 1.29 mV (0.108%), VSS 1.83 mV (0.152%) at the workload's power | full-5-eco |
| Insertion delay clk_in | <= 2.7 ns | 4.784 ns (miss) | full-5-eco |
| Insertion delay clk_div2 / clk_div4 | <= 3.2 ns | 4.497 / 4.535 ns (miss) | full-5-eco |
| Skew within each clock | <= 0.6 ns | clk_in 0.918 (miss), clk_div2 0.751 (miss), clk_div4 0.550 ns (staging SRAM kept early as useful skew) | full-5-eco |
| Crossing latency difference | <= 0.5 ns | NCO configuration 0.153, integrators to combs 0.242, FFT unload 0.506 (miss), accumulator to readout 0.352 ns | full-5-eco |
| Idle standard-cell power | <= 15% of workload | 3.16 mW idle against 53.96 mW at full load, 5.86% (typical corner, extracted parasitics) | full-5-eco |
| Flops behind clock gates | >= 90% | 91.5% (6,658 of 7,274) | full-5-eco |
| Scan chains | 8, about equal | 8 chains of 909 or 910 flops, all shift in simulation | full-5-eco |
| Four-state reset | no unknown control output | none unknown in reset or 64 cycles after | full-5-eco |
| Burst with state swap | <= 64 clk_in cycles | 50 | bench workload |
| Transform | <= 10,500 clk_div2 cycles | 10,311 | bench workload |
| Lost samples, 8 windows at D = 16 | 0 | 0 | bench workload |
| Lost samples, 2 windows at D = 4 | 0 | 0 | bench rate2x4 |
| Coverage | 90% lines and branches | 99.81% lines, 99.50% branches | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | sign-off mutants |
| Instances | about 31,000 (estimate) | 53,740 logic cells at CIC order 3 from synthesis, without buffers (65,957 at order 4, run base-1); 87,165 standard cells after routing, fill aside | full-5, full-5-eco |

The clock figures are from `make clock-figures` (the flow's extraction,
slow corner); the sign-off's own clock check (a built, propagated tree,
sharp edges, port registers near the mean arrival) passed. The sign-off's
power figure for the workload is 62.74 mW with the macros, 32.18 mW of it
in the clock tree.

The cell count is well above the plan's estimate. The CIC order was set to
3, the order nearest the estimate, after the first synthesis at order 4.
The largest units are the FIR (four multipliers and its history shadows),
the FFT engine, the mixer and the combs. doc/budgets.rst has the
bottom-up estimate that the plan used. Of the 87,165 standard cells,
25,305 are buffers and delay cells (the trees, 9,112 balance buffers,
repair and hold), 7,467 are tie cells (most hold the reset pins of flops
without a reset), 7,274 flops, 173 clock gates, 208 antenna diodes and
46,738 other logic cells.

## What is closed and what is open

Closed: the specification (doc/), the reference model, the whole RTL at
full size, the self-checking testbench with eleven runs, the constraints
of both modes, synthesis with inferred clock gates and register names kept,
scan stitching, the floorplan and power grid, the clock tree with its
balancing, routing, antennas, fill, GDS, the ECO stage with SRAM pin
repair, the whole sign-off (SIGNOFF PASS on full-5-eco), the own checks
(scan shift, four-state reset, gated flops, idle power), and CI.

Open:

- Clock figures (own check, `signoff/pending`): insertion delay 4.8, 4.5
  and 4.5 ns against 2.7 and 3.2 ns; skew 0.918 ns at clk_in and 0.751 ns
  at clk_div2 against 0.6 ns; FFT unload to the accumulator 0.506 ns
  against 0.5 ns. The registers behind three gate levels set the
  insertion delay. The skew and the crossing follow from
  `flow/scripts/balance.tcl`: it sizes its chains at the tree step from
  placement estimates, which in full-5 put the latest register 0.76 ns
  later than the extraction, so chains on short branches overshoot (up to
  0.93 ns on the divider flops). Run bal2, with the same script, met skew
  and every crossing. Removing the 3,299 chain buffers that end late
  stopped the ECO's incremental router (GRT-0703) and was not kept; sizing
  the chains after global route is the next step.
- The kit's extra DRC rules are not run by the sign-off configuration
  (`[decks] extra_rules = false`). A separate `signoff run --only drc` on
  full-5-eco with them switched on found no marker in four of their six
  parts within 35 minutes; the other two, read flat on one thread each,
  were still running after an hour when these results were committed, as
  they were after 95 minutes on run bal2-eco.
- The sign-off does not check metal density (no metal fill is drawn;
  `density` is not enabled).

The mutant survivors and their reasons are in doc/verification.rst.

## Tools

The project needs these installed tools: the sign-off command `signoff`,
which is the project's sign-off and is configured in `signoff/`;
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang); Verilator 5;
Icarus Verilog; KLayout (through the flow); the IHP SG13G2 PDK; Python 3
with numpy and pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks: model tests, sign-off lock, design, bench, mutants and coverage, the flow through placement with its own checks, early sign-off, floorplan and chain check, four-state check and gated-flop share, and the checks that must fail on bad inputs |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages; each reruns when the hash of its inputs changes |
| `make signoff` | the whole sign-off of the routed block (run full-5), then scan-sim, xsim, clock-figures, gated-flops and idle-power |
| `make eco`, `make signoff-eco` | the ECO on the routed database with the parasitics of the last `make signoff` run, and the same checks on it (run full-5-eco); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which the sign-off's record check compares with |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC |
| `make report`, `make image`, `make image-routed` | placed timing per clock, the layout pictures |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench's expected results from the model |

`.ci/run` calls `make ci`. build/ holds every generated file and is never
committed. Runs named in `runs/` are flow variants (`FLOW_VARIANT`) of the
same scripts at the commit that each record names; `make` builds the
variant `base`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, and the benches of the scan, four-state and power checks |
| `model/` | the bit-accurate Python reference model |
| `tests/` | model tests, the bench's cases and their generator, bad inputs for the own checks |
| `constraints/` | SDC for func, shift and the flow |
| `flow/` | ORFS configuration and hook scripts, from synthesis to the ECO |
| `scripts/` | own checks, reports and the stage runner |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, units, floorplan, budgets, review, verification, integration notes |
| `runs/` | table and records of the runs |
