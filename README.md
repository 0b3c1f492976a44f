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

The picture is the routed database of revision G (run base of commit
0a4a2e9, before the ECO that makes run base-eco): the four macro columns
in data-flow order (staging, state_cic and state_fir at the west, the
frame buffers, the FFT buffers, the accumulators at the east), the logic
along the central spine, and signal wires on Metal2 to Metal5.

**Release 1.9 (revision G): SIGNOFF PASS, every own check passes; the chain length open.**
Revision G mends the register port, whose first access after a short low
of reg_req that follows a reset took up to 4.8 clk_div4 cycles: an access
now starts when the port is armed or the synchronized low is seen, so
every access takes three to four clk_div4 cycles (interface 5.1). It lays
the block out with the spare plan of a802a47, which reaches the routes
from every macro signal pin, and the spare target that release 1.8 missed
is met. The record is `runs/revision_g.rst`, the release note
`doc/release.rst`.
The layout is run base-eco of commit 0a4a2e9: `make cts`, `make grt` and
`make views` at 8 threads built the routed block and its ECO with the
flow of release 1.8. From 700d00e, which holds its views, `make signoff
SIGNOFF_FLAGS=--record` printed `SIGNOFF PASS zsp: 30 passed; not
applicable: frozen, levels, faults, record`, with the goals on power
(41.56 mW) and area (1,157,061 um2) met, and every own check that it runs
passed: scan shift, four-state reset, clock figures (every crossing path
within 0.406 ns, those into clock-gate enables included), gated flops,
idle power, clock tree power, views read-back, spares (78 clusters, the
farthest logic cell 194.3 um from one) and decap. `signoff/pending` is
empty. The 8 scan chains hold 920 or 921 flops against the plan's 915
(open below). The stricter antenna reading found no marker, and the
kit's extra DRC rules, the release gate since 1.6, found none on this GDS
(`signoff run signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4`:
`PASS drc 3 of 3 items passed` in 5,984 s). The release bars, `signoff
run signoff/zsp.toml -D variant=base-eco --release` at 3a4418e, printed
`SIGNOFF PASS zsp: 31 passed; not applicable: frozen, levels, faults`,
the record of `runs/signoff.csv` included. `make signoff` in a fresh
clone of 181d4d8 (the same flow inputs and views) rebuilt the release from
an empty build folder and passed, with byte-equal views, DEF, netlist and
SDC (`runs/revision_g.rst` section 4).
Every figure of revision G below comes from run base-eco of 0a4a2e9
unless the table names another.

**Earlier releases: signed off, and rebuilt from their commits.**
Release 1.8 (revision F, commit dfaa8e6) is run base-eco of 5467f3b,
signed off (SIGNOFF PASS, 30 passed) with the spare target missed by a
repeater on acc1's read data (291.8 um) and the slow first access after a
reset that revision G mends (`runs/revision_f.rst`).
Release 1.7 (revision E, commit 5491e6b) is run base-eco of 41e05cd,
signed off (SIGNOFF PASS, 30 passed) with two own targets missed: crossing
paths into clock-gate enables up to 1.892 ns and a repeater 230.6 um from
the nearest spare cluster (`runs/revision_e.rst`); it was not rebuilt in
one command. Release 1.6 (revision D, commit 97397eb) is run base-eco of 212cf21,
signed off with every target then judged met and rebuilt in one command
at edfe49f (`runs/revision_d.rst`); it has the four faults that revision E
repairs, and its crossing figure covered only the four named crossings. Release 1.5 (commit 8b3787c, built
from b3aef92) is revision C, the block re-implemented for power
(`runs/revision_c.rst`). Release 1.4 (commit 306df5b) is release 1.3 with
the saturation flags added as a functional ECO on its routed database (run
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
| 1.6 | `git checkout 97397eb`, then `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/zsp.toml -D variant=base-eco --release`, `make strict-antenna` and `signoff run signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4 --out build/signoff/extra` | run base-eco of 212cf21, whose flow inputs 97397eb keeps with the views of that run (4d76783); the last command is the release gate, passed. Rebuilt at edfe49f, whose flow inputs, views and pending are 97397eb's: `make signoff` from an empty build folder printed SIGNOFF PASS, 31 passed, with the same figures and byte-equal views. Run base-eco of 899bab3, which missed two targets, is `git checkout 899bab3` with the same commands |
| 1.7 | `git checkout 5491e6b`, then `make signoff SIGNOFF_FLAGS=--record`, `make strict-antenna` and `signoff run signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4 --out build/signoff/extra` | run base-eco of 41e05cd, whose flow inputs 5491e6b keeps with the views (99d7b0f), grid feed points (2322929) and sign-off record of that run; `make signoff` ends with the two open own checks of `signoff/pending`. Not yet rebuilt in one command |
| 1.8 | `git checkout dfaa8e6`, then `make signoff SIGNOFF_FLAGS=--record`, `make strict-antenna` and `signoff run signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4 --out build/signoff/extra` | run base-eco of 5467f3b, whose flow inputs dfaa8e6 keeps with the views and sign-off record of that run; `make signoff` ends with the open spare check. Not yet rebuilt in one command from an empty build folder |
| 1.9 | `git checkout 700d00e`, then `make signoff SIGNOFF_FLAGS=--record`, `signoff run signoff/zsp.toml -D variant=base-eco --release`, `make strict-antenna` and `signoff run signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4 --out build/signoff/extra` | run base-eco of 0a4a2e9, whose flow inputs 700d00e keeps with the views of that run; the sign-off record, the empty `signoff/pending` and the records follow it and change no flow input. Rebuilt at 181d4d8, whose flow inputs and views are 700d00e's: `make signoff` in a fresh clone from an empty build folder (8 threads) exited 0 with SIGNOFF PASS, 31 passed, the record of runs/signoff.csv and every own check passing; its views, final DEF, netlist and SDC equal the release's byte for byte (the GDS files differ in bytes and were not compared further) |

## Revision G against release 1.8

Revision G keeps the constraints, modes, macros, pins, grid, outline,
clock tree structure and flow of release 1.8. The RTL changes in one line
of the register port (the access condition); the spare plan is a802a47's,
which reaches the routes from every macro signal pin. The table compares
the two releases at the end of each run, from the sign-off and the own
checks.

| Figure | Release 1.8 (base-eco of 5467f3b) | Revision G (base-eco of 0a4a2e9) | Target |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS |
| Workload power (sign-off power_mw) | 41.14 mW | 41.56 mW | <= 45.0 mW |
| Clock tree power (`make power-groups`) | 10.24 mW | 10.82 mW | <= 14.0 mW |
| Standard-cell area, spares included | 1,154,806 um2 | 1,157,061 um2 | <= 1,170,000 um2 |
| Registers in the chains | 7,367, 920 or 921 a chain, missed | 7,367, 920 or 921 a chain, missed | 8 chains of at most 915 |
| Setup slack func, slow / typ / fast | +0.318 / +2.683 / +2.981 ns | +0.480 / +2.658 / +2.976 ns | >= 0 |
| Hold slack func, slow / typ / fast | +0.271 / +0.146 / +0.077 ns | +0.263 / +0.166 / +0.083 ns | >= 0 |
| Insertion clk_in / clk_div2 / clk_div4 | 2.489 / 2.589 / 2.383 ns | 2.627 / 2.563 / 2.576 ns | 2.7 / 3.2 / 3.2 ns |
| Skew clk_in / clk_div2 / clk_div4 | 0.368 / 0.371 / 0.262 ns | 0.379 / 0.332 / 0.504 ns | <= 0.6 ns |
| Crossings NCO / combs / FFT unload / readout | 0.154 / 0.225 / 0.309 / 0.257 ns | 0.208 / 0.335 / 0.235 / 0.406 ns | <= 0.5 ns |
| Other crossing paths between sinks | 0.258 ns | 0.288 ns | <= 0.5 ns |
| Crossing paths into clock-gate enables | 0.413 ns | 0.386 ns | <= 0.5 ns |
| Gated flops, with and without spare registers | 90.2%, 91.1% | 90.1%, 91.1% | >= 90% each |
| Idle standard-cell power | 6.72% | 6.74% | <= 15% |
| Spare clusters | 77 | 78 | about 60 |
| Logic cell farthest from a cluster | 291.8 um, missed | 194.3 um | <= 200 um |
| Decap against the coincident edge | 11.56 times, lowest tile 4.19 | 11.37 times, lowest tile 5.40 | >= 10 times over the block |
| Static IR drop, worst rail | 0.98 mV | 1.21 mV | <= 3% |
| Stricter antenna reading | no marker (1,481 s) | no marker (1,590 s at one thread) | <= 200 |
| Kit's extra DRC rules | no marker (5,870 s) | no marker (5,984 s) | no marker |
| First access after a short low of reg_req after a reset | up to 4.8 clk_div4 cycles | 3 to 4 clk_div4 cycles (bench resets, 64 cases) | 3 to 4 clk_div4 cycles |

## Targets and measured results

The table gives every target of the mission, the specification and
revision G with the measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at 120 MHz, func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 passed; not applicable: frozen, levels, faults, record | base-eco |
| Setup slack, func | >= 0 | slow +0.480 ns, typical +2.658 ns, fast +2.976 ns | base-eco |
| Hold slack, func | >= 0 | slow +0.263 ns, typical +0.166 ns, fast +0.083 ns | base-eco |
| Setup slack, shift | >= 0 | slow +2.731 ns, typical +7.819 ns, fast +8.090 ns | base-eco |
| Hold slack, shift | >= 0 | slow +0.263 ns, typical +0.167 ns, fast +0.096 ns | base-eco |
| Insertion delay clk_in | <= 2.7 ns | 2.627 ns latest sink, 2.442 ns mean (max RC) | base-eco |
| Insertion delay clk_div2 / clk_div4 | <= 3.2 ns | 2.563 / 2.576 ns latest sink, 2.397 / 2.367 ns mean | base-eco |
| Skew within each clock, every SRAM pin counted | <= 0.6 ns | clk_in 0.379, clk_div2 0.332, clk_div4 0.504 ns | base-eco |
| Crossing latency difference, the four named crossings | <= 0.5 ns | NCO configuration 0.208, integrators to combs 0.335, FFT unload 0.235, accumulator to readout 0.406 ns | base-eco |
| Crossing latency difference, every other path between sinks | <= 0.5 ns | 0.288 ns worst of 17,150 paths in six clock pairs | base-eco |
| Crossing latency difference, paths into clock-gate enables | <= 0.5 ns | 0.386 ns worst of 52 paths in three clock pairs (`make clock-figures`), after the ECO put one sg13g2_buf_1 in front of the clock pins of nine gates (0.505 ns before it); gating checks met | base-eco |
| Clock-pin slew at typical | <= 150 ps | 129.6 ps worst of 7,367 clock pins (sign-off clocks, 10 of 10 items) | base-eco |
| Fanout, slew, capacitance | kit and SRAM limits | met (sign-off electrical, 19 of 19 items), every tie within a fanout of 8, reset ties at most 4 | base-eco |
| Workload power | <= 45.0 mW | 41.56 mW, 12.24 mW of it in the macros | base-eco |
| Clock tree power | <= 14.0 mW | 10.82 mW (sign-off clock group, checked by `make power-groups`) | base-eco |
| Standard-cell area, spares included | <= 1,170,000 um2 | 1,157,061 um2, after the ECO removed 3,184 shared reset ties and 169 idle ties | base-eco |
| Outline | die 6,943,000 to 7,227,000 um2 | 7,097,007 um2, 3,160.80 x 2,245.32 um, aspect ratio 1.408; utilization 57.0% of the core with cells and macros | base-eco |
| Signal pins | on release 1.5's shapes | all 181 on release 1.8's shapes, which are release 1.5's (direction, use, layers and rectangles of all 183 pins in views/zsp.lef equal release 1.8's, compared by script) | base-eco |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, no router violation | base-eco |
| Static IR drop per rail | <= 3% | worst rail VDD 1.21 mV (0.101%), VSS 0.96 mV, at the workload's power | base-eco |
| Idle standard-cell power | <= 15% of workload | 6.74% (2.17 of 32.17 mW, typical corner, extracted parasitics) | base-eco |
| Flops behind clock gates, with and without spare registers | >= 90% each | 90.1% of 7,445 and 91.1% of 7,367 | base-eco |
| Spare clusters | about 60 of 16 cells | 78 of 20 cells (five tielo for Liberty's fanout limit of 8), 1,560 cells, 22,077.6 um2 | base-eco |
| Logic cell farthest from a spare cluster | <= 200 um | 194.3 um (_175489_ to spare_r08_c04; `make spare-check`) | base-eco |
| Spare registers | <= 85 | 78, each at 0 after reset, in no tree and no chain | base-eco |
| Decap against the coincident edge | >= 10 times | 11.37 times (3.221 nF against 283.2 pF); lowest tile 5.40 times, reported | base-eco |
| Decap removed by the ECO | reported | 2,641 | base-eco |
| Kit's extra DRC rules on the release's GDS | no marker | no marker (`signoff run signoff/zsp_extra.toml --only drc -D variant=base-eco -j 4`, 5,984 s at 4 threads) | base-eco |
| Stricter antenna reading | ratio <= 200 | no marker (`make strict-antenna`, 1,590 s at one thread) | base-eco |
| Scan chains | 8, at most 915 flops | **missed**: 8 chains of 920 or 921 flops (7,367), all shift in simulation | base-eco |
| Four-state reset | no unknown control output | 0 failures; 78 spare registers at 0 | base-eco |
| Burst with state swap | <= 64 clk_in cycles | 50 | bench workload |
| Transform | <= 10,500 clk_div2 cycles | 10,311 | bench workload |
| Lost samples, 8 windows at D = 16 | 0 | 0 | bench workload |
| Lost samples, 2 windows at D = 4 | 0 | 0 | bench rate2x4 |
| WIN_LOST saturation | 0xFFFF | 0xFFFF after 65,536 and 65,600 lost samples, 0 after its clear | `make lost-bench` in CI |
| Coverage | 90% lines and branches | 99.69% lines (1,599 of 1,604), 99.14% branches (810 of 817) | base-eco sign-off |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20, survivors 21, 28, 33 and 103; mutant 33 also caught by `make lost-bench-bad` | base-eco sign-off |
| Views read back | within tolerance | LEF, slow and fast Liberty (1,109 arcs within 5 ps), netlists, netlist bench and scan chains all pass | base-eco |
| CI | <= 25 minutes at 4 threads | 5a71ab5 passed in 12 minutes at 4 CPUs (CI=true, empty HOME), `ci-spares` at 194.3 um; 700d00e passed in 26 minutes at 2 CPUs beside the sign-off | CI |
| Instances | about 31,000 (estimate) | 53,759 logic cells at CIC order 3 from synthesis, without buffers; 76,724 placed (the sign-off's placed_cells) standard cells placed, fill, decap and diodes aside | base-eco |

## What is closed and what is open

The figures of this README come from commit 700d00e (run base-eco of 0a4a2e9 and its sign-off) and the runs
that it names; CI figures name their own commits.

Closed: the specification (doc/) with the rules of the repaired block, the
reference model, the RTL at full size, the self-checking testbench with
twelve runs, the saturation run and the root-clock bench, the register
port's unit bench, the constraints of both modes, synthesis with inferred
clock gates, scan stitching by clock tree, the floorplan and power grid,
the two-level clock tree with its insertion, skew and crossing targets met
on the routed block at max RC (every crossing path, those into clock-gate
enables included), the spare clusters with every logic cell within reach,
the decap by need, routing, antennas with the SRAMs' own metal counted,
GDS, the ECO stage with its extraction check, the sign-off of run base-eco of 0a4a2e9 (SIGNOFF PASS, 30 passed, with the goals on power and area), the views with the spare list, and every own check that `make signoff` runs, passed on it (scan shift, four-state reset, clock figures, gated flops, idle power, clock tree power, views, spares, decap report), the stricter antenna reading, the kit's extra DRC rules, and CI of 5a71ab5, whose code and checks are this README's (`.ci/run` in a fresh clone beside the locked limits, with CI=true, an empty HOME and only /usr/local/bin:/usr/bin:/bin on the path, pinned to 4 CPUs: passed in 12 minutes, lock 3 of 3, its placed database within the spare reach with 78 clusters and the farthest logic cell at 194.3 um; 700d00e passed too, in 26 minutes at 2 CPUs).

`signoff/pending` is empty.

Open:

- The 8 scan chains hold 920 or 921 flops, against the plan's "8 chains of
  at most 915 flops". The repairs of revisions E and F added flops (7,367
  scan flops in all), and 8 chains of 915 hold at most 7,320; release 1.7
  had 7,323 flops and chains of 915 or 916, and its README listed that as
  met, which it was not.
- The placements of revisions F and G hold 9,995 and 10,116 buffers
  against release 1.7's 8,295 (`make cell-counts`), most of the difference
  placement repair buffers on nets of many drivers; the cause was not
  traced. The
  ECO's shared reset ties keep the area under its goal.
- The plan's figures of about 60 clusters, 960 cells and 15,200 um2 are
  not met: the region between the macros, its soft channels and the pin
  routes need 78 clusters here (review G2 and G4), and each cluster holds
  five ties (G1).
- 29 of the 53 tiles that hold at least 0.1% of the need stay under 10
  times their own share, the lowest at 5.40, and the regions of column 1
  above state_fir and of the channel between columns 1 and 2 read 9.1 and
  8.5 times; the rest of their need lies in the tiles around them (review
  G3).
- No fill is drawn, and the sign-off does not check density; the chip's
  fill must bring Activ and the metals to their minimums.
- The W1C of an IRQ_STATUS bit and a new event of that bit in one cycle,
  and the WC of WIN_LOST against a new loss, are checked on the register
  port alone (`make unit-bench`, 6,075 checks, and its bad case
  `unit-bench-bad`); the top-level bench cannot place a clear in the cycle
  of a saturating add. No run has the saturation event as the only term
  that keeps the block awake (doc/verification.rst sections 13.4 and
  13.5).
- Mutants 21, 28 and 103 survive the sign-off's draw. They change nothing
  that the ports show, and the root-clock bench checks the rule that each
  breaks (doc/verification.rst section 10).
- The disable test writes log2_r 0 at one time in its half, on a stream
  with 2% gaps; the write with other log2_r values and other times is not
  swept.
- No bench run checks that the block never reads idle while a FIFO holds a
  word (review L2) after the last dump with every window disabled, the case
  that the FIFOs' busy flag covers; it rests on reasoning (wake takes busy
  from both pointers), not on a run.
- Coverage does not reach zsp_framebuf.sv lines 198 and 199 and the
  ready_odd selects at 339 and 340 (reached on release 1.7); not analysed.
- Data buffers and leaf padding were located but not reduced.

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
| `views/` | the committed LEF, Liberty and SDC views and the spare list of revision G's final database |
| `doc/` | specification, interface, units, floorplan, budgets, review, verification, integration notes, release note |
| `runs/` | table and records of the runs |
