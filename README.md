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

![Placed layout](doc/images/placed.png)

The picture is the placed design of run base-8: the four macro columns in
data-flow order (staging, state_cic and state_fir at the west, the frame
buffers, the FFT buffers, the accumulators at the east), their pin edges
facing the central spine.

**Status: not signed off.** The block has been taken through placement,
where every clock meets setup at the slow corner. No scan stitching, clock
tree, routing, GDS or whole sign-off run exists yet. The figures below come
from commit 45aff8c (runs base-8 and the sign-off groups named in the
table) unless the table names an earlier run.

## Targets and measured results

The table gives each target of the specification against what has been
measured, with the run that gave it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 120 MHz, func and shift | SIGNOFF PASS | not run (placement only) | |
| clk_in setup slack, slow corner, placed | >= 0 (plan: within 5% of the period) | +0.266 ns | base-8 |
| clk_div2 setup slack, slow corner, placed | >= 0 | +1.511 ns | base-8 |
| clk_div4 setup slack, slow corner, placed | >= 0 | +0.875 ns | base-8 |
| scan_clk setup slack, slow corner, placed | >= 0 | +24.145 ns | base-8 |
| Hold, fast corner | >= 0 | -0.229 ns with ideal clocks, no hold repair yet | base-8 |
| Utilization | 52% | core sized at 52%, 55.01% after placement | base-8 |
| Aspect ratio | <= 1.6 | 1.384 (die 3,160.80 x 2,283.12 um, 7.22 mm2) | base-8 |
| Signal layers | Metal1 to Metal5 | set in the flow, not routed yet | |
| Grid layers | Metal5 and TopMetal1 | Metal1 rails, Metal5 and TopMetal1 straps | base-8 |
| Static IR drop per rail | <= 3% | not run | |
| Insertion delay clk_in / divided | 2.7 / 3.2 ns | not run (no clock tree) | |
| Skew within each clock | 0.6 ns | not run | |
| Crossing latency difference | 0.5 ns | not run | |
| Idle standard-cell power | <= 15% of workload | not run | |
| Flops behind clock gates | >= 90% | not measured | |
| Burst with state swap | <= 64 clk_in cycles | 50 | bench workload |
| Transform | <= 10,500 clk_div2 cycles | 10,311 | bench workload |
| Lost samples, 8 windows at D = 16 | 0 | 0 | bench workload |
| Lost samples, 2 windows at D = 4 | 0 | 0 | bench rate2x4 |
| Instances | about 31,000 (estimate) | 62,091 logic cells at CIC order 3 (65,957 at order 4), without buffers | base-8, base-1 |
| Testbench | every run passes | 10 of 10 runs, about 26 s of runs | sign-off bench |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | sign-off mutants |

The cell count is about twice the plan's estimate. The CIC order was set to
3, the order nearest the estimate, after the first synthesis at order 4.
The largest units are the FIR (four multipliers and its history shadows),
the FFT engine, the mixer and the combs. doc/budgets.rst has the
bottom-up estimate that the plan used.

## What is closed and what is open

Closed: the specification (doc/), the reference model, the whole RTL at
full size, the self-checking testbench with ten runs against the model, the
constraints of both modes, and the flow through placement on the designed
floorplan and power grid, with CI.

Open, in the order of the work:

- Scan chain stitching, the clock tree, routing, GDS, the own clock, power,
  scan-shift and four-state scripts, and the first whole sign-off run.
  signoff/pending lists the one miss measured so far.
- Synthesis infers no clock gates. Every datapath flop sits behind its root
  gate and its unit's activity gate, written in the RTL, which is the two
  gate levels the clock plan fixes. Whether enable-based gates from
  synthesis are added as a third level is decided with the first clock tree
  and the idle power run.
- Coverage and RTL freeze, which follow those runs. RTL freeze is not
  declared.

The mutant survivors and their reasons are in doc/verification.rst.

## Tools

The project needs these installed tools: the sign-off command `signoff`,
which is the project's sign-off and is configured in `signoff/`;
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang); Verilator 5;
the IHP SG13G2 PDK; Python 3 with numpy and pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the CI checks: model tests, sign-off lock, design and bench, flow through placement with its own checks, early sign-off, floorplan check, and the checks that must fail on bad inputs |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns when the hash of its inputs changes |
| `make report` | placed timing per clock at the slow and fast corners |
| `make image` | the layout picture |
| `python3 tests/cases/gen_cases.py` | regenerates the testbench's expected results from the model |

`.ci/run` calls `make ci`. build/ holds every generated file and is never
committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-accurate Python reference model |
| `tests/` | model tests, the bench's cases and their generator, bad inputs for the own checks |
| `constraints/` | SDC for func, shift and the flow |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | own checks, reports and the stage runner |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, units, floorplan, budgets, review, verification, integration notes |
| `runs/` | table and records of the runs |
