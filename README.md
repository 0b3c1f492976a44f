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

The picture is the routed database of run bal2-eco: the four macro columns
in data-flow order (staging, state_cic and state_fir at the west, the frame
buffers, the FFT buffers, the accumulators at the east), the logic along
the central spine, and signal wires on Metal2 to Metal5.

**Status: not signed off.** The block has been taken to a routed, filled
database and a GDS (run bal2-eco, built from commit 9766361 with the ECO
of `flow/scripts/eco.tcl`), and `signoff run signoff/zsp.toml` has run on
it. Every check but drc reported: 25 passed, slack failed on two items and
rtl failed, all three now in `signoff/pending`. Two decks of the drc check
(the maximal runset, run flat on one thread each) were still running after
80 minutes when these results were committed, and the seven decks that had
finished found no violation, so the run has no verdict yet. The figures
below come from that run and from the project's own checks on the same
database, unless the table names another run.

**RTL freeze** is declared at commit b01a859, the last change under
`rtl/`. The clock tree, routing and sign-off runs called for no RTL change.
Every later RTL change needs a reason from a report, a review or a failing
test.

## Targets and measured results

The table gives each target of the specification against what has been
measured, with the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 120 MHz, func and shift | SIGNOFF PASS | no verdict yet: drc still running, slack and rtl failed | bal2-eco |
| Setup slack, func | >= 0 | slow -0.058 ns (1 of 15,494 endpoints, NCO cosine table), fast +2.480 ns | bal2-eco |
| Hold slack, func | >= 0 | slow +0.202 ns, fast +0.087 ns | bal2-eco |
| Setup slack, shift | >= 0 | slow +2.991 ns, fast +7.996 ns | bal2-eco |
| Hold slack, shift | >= 0 | slow +0.148 ns, fast -0.027 ns (2 of 14,672 endpoints, scan_in to the first flop) | bal2-eco |
| Utilization | 52% | core sized at 52%; 58.76% with the tree, balance and hold buffers | bal2-eco |
| Aspect ratio | <= 1.6 | 1.412 (die 3,160.80 x 2,237.76 um, 7.07 mm2) | bal2-eco |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, no router violation | bal2-eco |
| Grid layers | Metal5 and TopMetal1 | Metal1 rails, Metal5 and TopMetal1 straps, TopMetal1 pins | bal2-eco |
| Static IR drop per rail | <= 3% | VDD 1.25 mV (0.10%), VSS 1.41 mV (0.12%) at the workload's power | bal2-eco |
| Insertion delay clk_in | <= 2.7 ns | 4.005 ns (miss) | bal2-eco |
| Insertion delay clk_div2 / clk_div4 | <= 3.2 ns | 3.933 / 3.879 ns (miss) | bal2-eco |
| Skew within each clock | <= 0.6 ns | clk_in 0.590, clk_div2 0.505, clk_div4 0.476 ns (staging SRAM kept 1.3 ns early as useful skew) | bal2-eco |
| Crossing latency difference | <= 0.5 ns | NCO configuration 0.154, integrators to combs 0.320, FFT unload 0.405, accumulator to readout 0.291 ns | bal2-eco |
| Idle standard-cell power | <= 15% of workload | 2.56 mW idle against 45.88 mW at full load, 5.58% (typical corner, extracted parasitics) | bal2-eco |
| Flops behind clock gates | >= 90% | 91.5% (6,658 of 7,274) | bal2-eco |
| Scan chains | 8, about equal | 8 chains of 909 or 910 flops, all shift in simulation | bal2-eco |
| Four-state reset | no unknown control output | none unknown in reset or 64 cycles after | bal2-eco |
| Burst with state swap | <= 64 clk_in cycles | 50 | bench workload |
| Transform | <= 10,500 clk_div2 cycles | 10,311 | bench workload |
| Lost samples, 8 windows at D = 16 | 0 | 0 | bench workload |
| Lost samples, 2 windows at D = 4 | 0 | 0 | bench rate2x4 |
| Coverage | 90% lines and branches | 99.81% lines, 99.50% branches | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | sign-off mutants |
| Instances | about 31,000 (estimate) | 52,608 logic cells at CIC order 3 (65,957 at order 4) from synthesis, without buffers; 79,406 standard cells after routing, fill aside | gate-1, base-1, bal2-eco |

The cell count is well above the plan's estimate. The CIC order was set to
3, the order nearest the estimate, after the first synthesis at order 4.
The largest units are the FIR (four multipliers and its history shadows),
the FFT engine, the mixer and the combs. doc/budgets.rst has the
bottom-up estimate that the plan used. Of the 79,406 cells, 18,808 are
buffers of the trees, the balance chains, repair and hold, and about
5,300 are the tie cells that hold the reset pins of flops without a reset.

## What is closed and what is open

Closed: the specification (doc/), the reference model, the whole RTL at
full size, the self-checking testbench with eleven runs, the constraints
of both modes, synthesis with inferred clock gates, scan stitching, the
floorplan and power grid, the clock tree with its balancing, routing,
antennas, fill, GDS, the ECO stage, the own checks (scan shift, four-state
reset, clock figures, gated flops, idle power), and CI.

Open:

- Setup at the slow corner misses by 0.058 ns on one NCO table register,
  and hold in shift mode by 0.027 ns on two scan inputs. A second ECO round
  stopped in the resizer (RSZ-0074) and is the next step.
- The sign-off's rtl check pairs registers by name and does not pair 483
  RTL and 452 netlist registers that synthesis merged or renamed, so 1,044
  registers are not shown equal. The gate-level bench and the equivalence
  of the final to the synthesized netlist pass. The cause of the pairing
  failure is not yet understood.
- Insertion delay is 4.0 ns at clk_in and 3.9 ns at the divided clocks,
  against 2.7 and 3.2 ns. The registers behind three gate levels set it,
  and the balancing that meets skew and the crossing targets brings every
  register to that arrival.
- The drc check of the whole run on bal2-eco had not finished (two flat
  decks, over 80 minutes each). The earlier whole runs did not finish it
  either: one was stopped, one ran out of memory beside two flow runs.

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
| `make signoff` | the whole sign-off of the routed block, then scan-sim, xsim, clock-figures, gated-flops and idle-power |
| `make eco`, `make signoff-eco` | the ECO on the routed database with the parasitics of the last sign-off run, and the same checks on it |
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
