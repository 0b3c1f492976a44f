..
   ==========================================================================
   design_review.rst  Findings of the design review
   ==========================================================================

============================================
Lefkada-ZSP zoom spectrometer: design review
============================================

1 Review of the plan
====================

The plan of ``zsp`` (its architecture, floorplan and clocking) was reviewed
before any RTL was written, from the requirements and the plan alone.
Concrete cases were worked through it for ordinary operation, for limits
and mode changes, and for the area, timing, clock and power budgets, and
those budgets were recomputed. Only faults that a failing case could show
are listed. The plan was then changed as the tables state, and no
requirement was eased.

Each case names the run that covers it and gives the result of that run.
Bench runs are the eleven runs of the top-level testbench
(doc/verification.rst, section 5). Their results come from the sign-off's
bench check (``signoff run signoff/zsp.toml --only design,bench``) on the
frozen RTL and the testbench of commit a953a09, in which every run printed
BENCH PASS. The same runs also passed on the synthesized and final
netlists of run full-5-eco in the sign-off's gate-level check.

Flow checks are the floorplan check of CI (``make check-floorplan``), the
project's clock script (``make clock-figures``), the scan shift simulation
(``make scan-sim``), the four-state check (``make xsim``) and named items
of the sign-off. Their results are those of run full-5-eco, whose whole
sign-off gave SIGNOFF PASS (runs/full5_signoff.rst, section 7), unless the
table names another run. The floorplan check was run on the placement of
run full-5, from which full-5-eco was made, and reported no failure.

2 Findings
==========

The findings of the review, their severity, the change made for each and
the result of its covering run are listed below.

====  ======================================  ========  ======================================  ======================  ========================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by              Result
====  ======================================  ========  ======================================  ======================  ========================
O1    With one window enabled, or two at      serious   A window's write-back ends before its   corners (one window),   passed
      D = 4, the next window to prefetch                own prefetch starts. Each window has a  rate2x4, both against
      from state_cic is the one just run.               fixed slot of 64 cycles in every half,  the model
      Its burst would start from the state              so its state is read again at least
      of the burst before last, or read a               448 cycles after its slot began, and
      word in the cycle that port B writes              no forwarding is needed
      it.                                               (doc/frontend.rst).
O2    At R = 2 a burst gives 16 integrator    serious   The combs take one sample per clk_div2  rate2x4, no lost        passed, 0 lost samples
      outputs in 16 clk_div2 cycles, but the            cycle and swap window state between     sample and spectra
      combs were sized for one per 8 cycles.            bursts. The state_fir port budget is    equal to the model
      A backlog of 26 samples (about 2,200              derived in doc/frontend.rst.
      flops) builds up in every half.
O3    The frame rings were re-divided when    serious   Every window has a fixed ring of 1,024  reconfig, collisions    passed
      the number of windows changed. A third            samples, window w in frame(w mod 2)
      window enabled beside two at D = 4                from word 512 x (w div 2).
      moved window 1's ring onto window 0's
      samples.
O4    I = 32,767 and Q = -32,768 at 45        minor     The mixer rounds and saturates to 16    corners (full-scale     passed
      degrees give 46,340 after the mixer,              bits a rail.                            tone), decimations
      so a full-scale tone at R = 64 wraps                                                      (corner tone at
      the 40-bit integrators.                                                                   R = 16)
O5    At N = 5 ten 46-bit comb delays of two  minor     Comb delays are packed across words,    workload and rate2x4    passed at N = 3. Not run
      words each and 16 history words need              and the word map holds for N = 3 to 5.  at the chosen N = 3.    at N = 4 and 5, which
      288 of the 256 words of state_fir.                                                        Other N are checked by  would need the bench on
                                                                                                reading.                RTL of that order
O6    With 8 windows enabled together,        minor     Samples before a window's first frame   workload                passed, 0 lost samples
      windows 2 to 7 waited for an FFT                  are not counted, frames of one rate     (lost_samples_8x16),
      buffer and counted up to 516 lost                 complete an eighth of a frame apart     backpressure
      samples each at start-up. Later rounds            (section 3, case 4), and an east-port
      kept no slack.                                    stall longer than one output-sample
                                                        period is stated to lose samples.
L1    After power-on every window is off, so  serious   Every root gate is held open while the  resets, from idle with  passed
      cg_in and cg_div2 are closed and the              block is in reset.                      a register access in
      clk_div2 reset synchronizer never sees                                                    the first cycle after
      an edge. No port accepts a transfer                                                       release
      and reg_ack never rises.
L2    Disabling the last window during a      serious   Idle is entered only when every unit    backpressure, last      passed
      dump closed the clocks with spec_valid            has drained, the readout FIFO is empty  window disabled during
      high, so the packetizer took the same             and spec_valid is low.                  a dump with spec_ready
      word on every cycle.                                                                      low
L3    A 0 shifted into the last stage of a    serious   The synchronized reset is held          scan shift simulation   passed on full-5-eco, 8
      reset synchronizer cleared its whole              inactive after its last stage while     through every chain     chains of 909 or 910
      domain, scan chains included.                     scan_en is high.                                                flops
L4    The fault of O3, reached by a change    serious   As O3.                                  reconfig                passed
      in the number of windows.
L5    A window disabled, set to another       serious   A generation bit per window travels     reconfig, collisions    passed
      channel and enabled again within one              with its frames and the accumulator
      transform got the old channel's                   drops a stale spectrum. An enable is
      spectrum as the first of its new                  also refused while the window is busy
      integration.                                      (section 3, case 1).
L6    Three windows at R = 2 feed 11.25 MS/s  minor     An enable that takes the sum of 1/R     registers               passed
      into a path sized for 7.5 MS/s and                over the enabled windows above 1 is
      lose samples without a count.                     refused and flagged in enable_refused.
B1    With 0.45 mm2 of cells at 52% on a      serious   The core is about 3,145 um wide and     floorplan check in CI,  passed on full-5-eco,
      fixed width of 3,200 um, the core is              its height follows from the cell area   sign-off goals item     aspect ratio 1.410
      1,976 um high and the aspect ratio is             of the first synthesis. The ratio       (aspect_ratio)
      1.62.                                             stays at or below 1.6 for any cell
                                                        area above 0.37 mm2 (doc/budgets.rst,
                                                        section 5).
B2    The 703 x 420 um between staging and    serious   state_cic is raised to about y 900 to   floorplan check in CI,  passed on full-5-eco,
      state_cic (0.239 mm2 inside 40 um                 940 and state_fir stands at least       global-route overflow   overflow 0.00%
      halos) must hold 0.18 to 0.21 mm2 of              10 um above it, which gives the front   in the run table
      front-end logic and about 750 macro               end about 0.5 mm2.
      pins, a local density of 61 to 92%.
B3    With the clk_in pin below column 3 and  serious   clk_in enters at the foot of the gap    clock-figures           failed on full-5-eco,
      the root between the FFT buffers,                 between columns 2 and 3, the root       (insertion delay),      clk_in insertion
      about 1,200 um of pin wire and                    stands where that gap meets the spine,  floorplan check in CI   4.784 ns against 2.7 ns.
      2,450 um to the far front-end corner              and the branches run on Metal5 with     (clk_in pin and root)   The floorplan check
      gave 2.6 to 3.5 ns of insertion                   repeaters. The tree is budgeted stage                           passed.
      against 2.7 ns.                                   by stage (doc/budgets.rst, section 3).
B4    The east outputs seemed to have almost  none      No change. The port budgets count from  sign-off sdc, clocks    passed on full-5-eco,
      no margin, taking the 4.6 ns output               the mean clock arrival at the port      and slack items in      port skew 0.206 ns, east
      delay from the clk_in pin edge.                   registers, which leaves 3.48 ns for     func mode               output setup +2.387 ns
                                                        the block's side.
B5    Column 3 was 685 um wide for 685.49 um  serious   Every macro is snapped to rows and      floorplan check in CI,  passed on full-5-eco,
      macros, y values were off the 3.78 um             tracks with a stated halo, and column   sign-off macros and     DRC without the kit's
      row grid, and the Metal4 supply pins              3 is widened.                           drc items               extra rules
      of state_cic and state_fir stood
      0.03 um apart against a spacing rule
      of 0.21 um.
B6    Divider flops hung on the mux output    serious   The divider flops and every other       clock-figures (clk_in   failed on full-5-eco,
      saw about 0.7 ns of latency against               ungated flop are clocked through two    skew)                   clk_in skew 0.918 ns
      2.5 to 3.0 ns at the gated sinks, a               always-enabled gates of the same cell                           against 0.6 ns
      skew of 1.8 to 2.3 ns. Padding the                as the gated paths.
      roots cannot help because the tree
      builder takes the root gates' clock
      pins as sinks.
B7    The macros' Metal4 VDD! pins reach      minor     The Metal5 straps over each macro are   sign-off macros and     passed on full-5-eco
      only 38.83 um (2048x64) or 47.05 um               placed by offset for that macro, or at  grid items
      (two-port) in from the pin edge, so a             a pitch under 38 um.
      Metal5 pitch above about 38 um can
      leave one unconnected.
B8    At N = 5 the packed comb delays take    minor     The history width for each N is stated  as O5                   as O5
      15 words a window, which leaves 17                in doc/frontend.rst.
      words (17 bits a rail) for FIR history
      and uses 31 of the 32 clk_div2 cycles
      between bursts for the swap.
====  ======================================  ========  ======================================  ======================  ========================

B3 and B6 fail on the clock figures of run full-5-eco, as does I2 in
section 5. The latest clk_in sink is the divider flop u_clkgen.phase[0],
which is clocked through a balance chain on the always-on branch. The
chains are sized at the tree step from placement estimates, which put the
latest register later than the extraction does (runs/full5_signoff.rst,
section 6). These misses stand in signoff/pending with their figures.

3 Second review
===============

The revised plan and the interface specification were reviewed a second
time by reading only, without simulation. The cases found, the project's
answer to each and the result of its covering run are listed below.

====  ======================================  ========  ======================================  ======================  ========================
Case  Failing case                            Severity  Answer                                  Covered by              Result
====  ======================================  ========  ======================================  ======================  ========================
1     Two quick re-enables of a window        serious   An enable is refused while the window   reconfig                passed
      return its one-bit generation tag to              is busy (interface, section 5.5), so
      the old value, so a spectrum from two             no spectrum of an earlier enable is
      enables ago is accepted.                          left in the pipeline when the tag
                                                        toggles.
2     reg_rdata and reg_ack were launched on  serious   reg_rdata is loaded one clk_div4 cycle  registers (reg_rdata    passed, sdc and slack on
      one edge, so read data could reach the            before reg_ack rises and held until     stable 33 ns before     full-5-eco
      processor after the acknowledge.                  the next access, and both outputs are   reg_ack), sign-off sdc
                                                        bounded at 15 ns (interface, section    and slack items for
                                                        5.1).                                   the 15 ns max delay
3     smp_sync had no defined meaning, so a   minor     Interface section 3.1 defines it: high  corners                 passed
      missing or extra pulse had no defined             with channel 0 of every round, checked
      outcome.                                          on every valid sample and flagged in
                                                        sync_error, and never used to align. A
                                                        missing pulse at idle changes nothing.
4     Windows enabled at different times      serious   Every window's start is aligned to the  reconfig                passed
      could complete frames close together              free-running half counter (interface,
      and lose samples waiting for an FFT               section 3.3), so windows of one rate
      buffer, within the rated load.                    complete an eighth of a frame apart
                                                        whenever they were enabled. This
                                                        replaces the discard of 128 x w
                                                        samples on enable.
====  ======================================  ========  ======================================  ======================  ========================

4 Faults found in the specification work
========================================

The faults below were found in the project's own specification work after
the reviews. Each is given with the result of its covering run.

====  ======================================  ========  ======================================  ======================  ========================
ID    Failing case                            Severity  Fix                                     Covered by              Result
====  ======================================  ========  ======================================  ======================  ========================
S1    Two windows on one channel need one     serious   Each window has a hold register, which  collisions (two         passed
      sample stored in two window slots of              is written to staging within 8 cycles   windows on one
      staging in one cycle, which its one               (doc/frontend.rst).                     channel)
      write port cannot do.
S2    The plan gated cg_div4 by activity,     serious   cg_div4 follows only the divider        resets and registers,   passed
      but the register port on clk_div4 must            phase, and the accumulator's own gate   both with accesses at
      stay live at idle.                                closes at idle.                         idle
====  ======================================  ========  ======================================  ======================  ========================

5 Faults found in the implementation
====================================

The faults below were found by the project's own checks during the first
pass through the clock tree, routing and sign-off (runs gate-1 to full-4,
bal, bal2-eco and full-5), and during the closure of the rebuilt tree
(runs clk-3 to clk-3-eco5, I5 to I8). Each is given with the result of
its covering run.

====  ======================================  ========  ======================================  ======================  ========================
ID    Failing case                            Severity  Fix                                     Covered by              Result
====  ======================================  ========  ======================================  ======================  ========================
I1    The stitched chains drove scan_out      serious   Each chain ends in an AND with scan_en  xsim (four-state check  passed on full-5-eco
      from the last flop of each chain, so              ahead of its port                       of scan_out after
      scan_out followed that flop in func               (flow/scripts/stitch.tcl).              reset), scan-sim
      mode, where the interface holds it at
      0.
I2    The divided clocks were generated at    serious   clk_in now stops at the pins behind     clock-figures           failed on full-5-eco,
      the root gates with clk_in stopped at             the root gates, and the delay buffers   (crossings), run        FFT unload 0.506 ns
      the same pins, which cut their source             that the tree builder put ahead of      record                  against 0.5 ns, the
      latency (STA-1062). The tree builder,             cg_div2 and cg_div4 are removed after   runs/clock_tree.rst     other three crossings
      seeing those gates as clk_in leaves,              the tree (flow/scripts/post_cts.tcl).                           0.153 to 0.352 ns
      had delayed them by 3.7 ns, so every
      crossing was 4 to 5 ns off while
      timing looked clean.
I3    The gate drive buffers were marked      serious   The flag is cleared before the supply   sign-off grid and ir,   failed on full-4, passed
      do-not-touch to survive the placer's              connection, which now fails the flow    the flow's own stop     on full-5-eco (grid 7 of
      buffer removal, and the supply                    on any open supply pin                                          7 items, ir 2 of 2)
      connection skips such cells, so 172               (flow/scripts/connect.tcl).
      buffers had no supply.
I4    Synthesis widened the register arrays   minor     Synthesis maps every register array     sign-off rtl (runs      passed on full-5 and
      (u_fir.shadow_tap, the copies of                  word by word before coarse synthesis,   full-5 and full-5-eco)  full-5-eco, 7 of 7 items
      u_comb.read_index and                             so the flops keep the RTL's names
      u_integrator.fetch_index) into one                (flow/scripts/synth.tcl).
      word each, so their flops lost the
      RTL's names. The sign-off's rtl check
      could not pair 483 RTL and 452 netlist
      registers, and 1,044 registers fed by
      them were not shown equal (run
      bal2-eco).
I5    The ECO read the flow's nominal         serious   The ECO, the clock figures and the      sign-off slack (run     failed on clk-3-eco2
      extraction for both corners, while the            views read the extraction at each       clk-3-eco4)             (-0.668 ns), passed on
      sign-off reads its own at 1.12 times              corner's RC                                                     clk-3-eco4 (+0.310 ns)
      the capacitance for the slow corner               (flow/scripts/spef_corner.tcl), and
      and 0.88 times for the fast. Its                  the ECO adds no buffer below buf_4
      repairs met setup where the sign-off              and no delay cell in its design
      missed it by 0.67 ns (clk-3-eco2).                repair.
I6    The views were timed with the           minor     The views are timed with the driving    views-check, make       built and read back on
      constraints' buf_4 driving the clock              cell on the data inputs only            views on clk-3-eco4     clk-3-eco4; the slow
      pin, so every clock arc held 0.22 ns              (scripts/views_timing.tcl).             and clk-3-eco5          view missed its 5 ps
      of driver delay that the chip counts                                                                              tolerance on scan_out
      again into the pin's capacitance.                                                                                 by 1.9 ps until I7's
                                                                                                                        fix; passed on
                                                                                                                        clk-3-eco5
I7    The timer merged the slew of each       minor     The scan_en arc of each scan-out gate   views-check (slow       failed on clk-3-eco4
      scan-out gate's scan_en input, which              is disabled in the shift constraints    Liberty read-back),     (6.8 to 7.0 ps against
      the shift mode holds at 1, into the               (constraints/zsp_shift.sdc), as the     sign-off exceptions,    5 ps); passed on
      gate's output, so the latest and                  case analysis already removes its       run clk-3-eco5          clk-3-eco5, 1,108 arcs
      earliest scan_out arrivals lay 14 ps              paths.                                                          within 5 ps
      further apart than one Liberty arc
      can hold.
I8    OpenROAD's antenna check leaves out     serious   The ECO adds each SRAM pin's            the ECO's own stop,     7 SRAM gates at 204.6
      the metal inside an SRAM between an               ANTENNAMAXAREACAR to OpenROAD's ratio   the stricter antenna    to 226.0 on clk-3-eco4;
      input pin and its gate, which the                 and puts a diode beside every input     deck, run clk-3-eco5    none on clk-3-eco5
      macro's LEF gives, so seven SRAM                  over 90% of the limit
      inputs stood at cumulative ratios up              (flow/scripts/macro_antenna.tcl).
      to 226 against 200 while the
      sign-off's antenna check passed.
====  ======================================  ========  ======================================  ======================  ========================

6 Clock tree review
===================

The two-level clock tree (specification section 5) was reviewed from the
requirements and the plan alone before it was built. The five cases below
came out of that review. Each is given with its fix and the result of its
covering run.

====  ======================================  ========  ======================================  ======================  ========================
ID    Failing case                            Severity  Fix                                     Covered by              Result
====  ======================================  ========  ======================================  ======================  ========================
C1    The always-enabled gates of the         serious   The always-on branch gets delay cells   clock-figures (skew),   passed on clk-2, clk_in
      divider, the idle control flop and                behind cg_free_root after global        run clk-2               skew 0.426 ns
      the reset synchronizers hang from the             route, up to the mean arrival of the
      root with no trunk, so they arrive                clk_in branch
      about one trunk early (1.2 ns in run              (flow/scripts/align.tcl).
      full-4).
C2    The SRAM clock pins share a net with    serious   Every SRAM clock pin has its own gate   clock-figures (skew     passed on clk-2, every
      hundreds of gate pins, and the tree               in its wrapper, enabled by the          and crossings with      SRAM pin within the
      builder clocks them early by their                activity of its clock                   every SRAM pin), run    skew of its clock
      internal latency.                                 (rtl/zsp_sram_*.sv), and the skew and   clk-2
                                                        crossing figures count every SRAM pin.
C3    Registers without a load enable (the    serious   The accumulator's clk_div4 registers    gated-flops,            passed, 91.4% on the
      accumulator's 128 read-data flops)                load only while the datapath is         idle-power, run clk-2   placed clk-2 netlist
      would hang on the clk_div4 trunk,                 active (rtl/zsp_accum.sv), so each                              in CI
      which runs at idle, and leave the                 sits behind an enable group that
      gated share at 89.8%.                             closes at idle.
C4    A root moved off the clk_in pin's       minor     The mux and the root gates stay at the  check-floorplan (clock  passed on clk-2, clk_in
      column adds trunk to every path on                spine in the channel above the pin      root rule),             insertion 2.270 ns
      the far side, and insertion counts                (flow/scripts/clock_root.tcl).          clock-figures
      from the pin.                                                                             (insertion), run clk-2
C5    The clock script counts a sink on the   serious   A sink is on the tree when placed       clock-figures-bad       failed as expected on
      tree only with two buffers right                  buffers and gates lead up to its root   (placed database and    full-5-eco, not run on
      above it, so a leaf gate that drives              gate with a trunk buffer among them     slowed leaf), run       clk-2
      its flops directly reads as "tree not             (scripts/clock_figures.tcl).            full-5-eco
      built".
====  ======================================  ========  ======================================  ======================  ========================

The always-enabled leaf gates on the clk_in and clk_div2 trunks depart from
the plan's rule that only the divider, the idle control flop, the reset
synchronizers and the register port sit behind an always-enabled gate.
Their root gates carry the datapath activity, so those flops stop at idle
all the same and count as gated.


7 Review of revision B
======================

The plan of revision B, which adds saturation flags to release 1.3 as a
functional ECO on its routed database (interface section 9), was reviewed
once from the requirements and that plan alone. Two serious cases and one
minor case were shown, and the plan was changed for each. A fourth case
rested on a wrong reading and is not a fault. Bench results are those of
the revision's testbench on the patched RTL (doc/verification.rst, section
13.3). Flow results come from the revision's ECO run.

====  ======================================  ========  ======================================  ======================  ========================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by              Result
====  ======================================  ========  ======================================  ======================  ========================
D1    A leaf gate opens only with its own     serious   The event and window flops load on      corners, the clear at   passed. A copy whose
      group's load enable. An event flop on             every active clk_div4 edge, behind a    half 832 and then       event flops hold the
      a neighbouring group's gate, loaded at            leaf gate enabled by the                every window disabled   pulse fails with
      a spectrum's last compute, holds until            accumulator's registered activity       (idle within 600 us,    "corners: not idle
      that group next loads, about 7,000                alone, so the pulse falls on the next   bits 26:19 at 0,        600000 ns after the
      clk_div4 cycles later at 8 windows and            edge. The event is a term of the wake   reg_irq low)            last disable"
      D = 16. Every W1C of the flag loses to            condition, so the block stays awake
      it, reg_irq stays high, and once every            until it falls.
      window is disabled the block never
      goes idle.
D2    The adder also sums a stored word       serious   The event is the carry of either        corners, the checks at  passed. Without
      while a first spectrum is written.                33-bit add qualified by compute and by  half 828 (first         ``!first`` the run fails
      After a window saturated a bin and was            not first, written in the RTL patch so  spectrum over a nearly  with "check at half 828:
      disabled and enabled again, or after              that equivalence checks the             full word) and half     IRQ_STATUS 0x00080100,
      power-up with arbitrary SRAM contents,            qualification.                          336 (first spectrum     saturation bits expected
      that word carries and sets                                                                over power-up           0x00000000". The check
      saturated[w] although nothing is                                                          contents)               at half 336 bites only
      added.                                                                                                            on nonzero power-up
                                                                                                                        contents, as in the
                                                                                                                        gate-level runs
D3    The 16 new register-port flops on the   minor     The ECO puts the 16 flops on four new   clock-figures on the    sat-eco2: clk_div4
      port's existing gates could take a                copies of the clk_div4 leaf gate, four  revision's database     skew 0.305 ns and
      leaf group over the 24 fF budget                  flops each, each copy with its own tie                          insertion 2.123 ns
      behind which the skew and crossing                cell and fed from the trunk net of the                          (release 0.309, 2.123).
      figures were measured.                            nearest existing leaf gate with room.                           Two groups read 26.9
                                                        The accumulator's four new flops get                            and 25.0 fF on the
                                                        one new copy of the activity-enabled                            estimate, over 24 fF
                                                        gate of the SRAM read registers.
D4    A spectrum taken before a window's      none      No change. The accumulator decides at   corners, the check at   passed, no bit set
      disable was taken to be added after               bin 0 of a spectrum. A spectrum whose   half 574 (fourth frame
      it, and to set a flag.                            window is disabled then, or has been    in the transform at
                                                        enabled again (its generation bit       the disable)
                                                        differs), is discarded, so nothing is
                                                        added and no event happens. One whose
                                                        bin 0 came before the disable is
                                                        added to its end.
====  ======================================  ========  ======================================  ======================  ========================

In the RTL no read is issued during a first spectrum, so the word that D2
names is the last one read from the window's accumulator macro, not the
window's own bins. The check at half 828 therefore takes its carry from a
second window in the same macro (doc/verification.rst, section 13.2).

The plan's rule that a new event wins over a W1C in the same cycle has no
covering run, since no port shows that cycle. A copy of the RTL in which
the W1C wins passed every run of the bench.

8 Review of revision C
======================

The plan of revision C, which rebuilds the block from its RTL with the
saturation flags folded in and a clock structure planned for power
(runs/revision_c.rst), was reviewed once from the requirements and that
plan alone. One serious and two minor faults were shown, and one remark on
the targets. Each was fixed in the plan and given a run.

====  ======================================  ========  ======================================  ======================  ========================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by              Result
====  ======================================  ========  ======================================  ======================  ========================
E1    With buffer levels below the gated      serious   Every gate cell of the leaf level,      clock figures at the    passed. Release 1.5: skew
      groups only, the always-enabled gates             always-enabled and SRAM gates           tree and global route   0.392, 0.344 and 0.289
      of the divider, idle flop,                        included, drives one level of buffers   of every trial, and     ns, configuration
      synchronizers and register port and               (leaf_tree.tcl), and the gate copies    the delay cells on      crossing 0.141 ns
      the SRAM gates would arrive one or two            whose flops arrive early are padded at  register-port paths     (release 1.4: 0.169); 81
      buffer stages (0.2 to 0.4 ns) before              their clock pins (leaf_balance.tcl).                            delay cells on
      the gated flops. The configuration                All of them hang on the one trunk of                            register-port paths against 335
      crossing, clk_div4 skew and the                   their clock.                                                    in release 1.4. c1 to c3
      register port's hold would suffer.                                                                                missed a crossing by up
                                                                                                                        to 0.088 ns at global
                                                                                                                        route until the padding
                                                                                                                        of c4
                                                                                                                        (runs/revision_c.rst
                                                                                                                        section 3)
E2    Release 1.4 was made by an ECO on       minor     Run c0, release 1.4's flow unchanged    run table and power     c0: SIGNOFF FAIL by 20
      release 1.3's routed database and has             on the folded sources, is the baseline  breakdown of c0         ps of setup and 4 ps of
      no tree or global-route database to               at every stage.                         (runs/revision_c.rst    clock slew; 49.08 mW,
      judge trials against.                                                                     sections 1 and 2)       clock group 18.57 mW
E3    Removing gate copies and delay cells    minor     The outline is held by the locked die   floorplan check and     passed. Die 7,085,060
      lowers the cell area by several                   area goal, and utilization is reported  the README's            um2 as in release 1.4;
      percent, so utilization at the same               against it. The floorplan check holds   utilization row         utilization 56.7% at the
      outline falls below the 52% that sized            the outline, not the measured ratio.                            end (55.86% at
      it.                                                                                                               placement), cell area
                                                                                                                        1,134,004 um2.
                                                                                                                        check-floorplan-bad fails on a
                                                                                                                        die 100 um wider
E4    The clock target needs a cut of about   remark    Confirmed from c0's breakdown before    power-groups on c0 and  passed. Tree above the
      5 mW, which must come from the leaf               the trials: the tree above the leaf     on the final run        leaf gates 12.15 to 5.46
      gates and the tree above them, and the            gates and the leaf gates hold 16.5 of                           mW, leaf gates 4.37 to
      area bound of no growth was too easy.             the 18.6 mW. The area goal is                                   1.30 mW, leaf nets and
                                                        1,170,000 um2 and the power goal 45.0                           buffers 2.05 to 2.88 mW;
                                                        mW, both in signoff/zsp.toml.                                   clock group 9.64 mW,
                                                                                                                        total 40.17 mW
====  ======================================  ========  ======================================  ======================  ========================

9 Review of revision D
======================

The plan of revision D, which rebuilds release 1.5 from its sources with
spare cell clusters and decap cells in the base layers, was reviewed once
from the requirements and that plan alone. Three serious and four minor
faults were shown, and each was fixed in the plan and given a check or a
run. The implementation found five more (G1 to G5), listed after them.

====  ======================================  ========  ======================================  ======================  ========================
ID    Failing case                            Severity  Fix, or reason for none                 Covered by              Result
====  ======================================  ========  ======================================  ======================  ========================
F1    On a square grid of pitch p a cell at   serious   A staggered lattice (rows one reach     spare check (distance,  passed on run base-eco
      the centre of a square lies p from all            apart, clusters two reaches apart       register count) in CI   of 212cf21: 80 clusters,
      four clusters, so a 250 um grid misses            along a row, alternate rows offset by   and in make signoff;    80 registers, farthest
      200 um, and a 200 um square grid needs            one reach), clusters added where a      gated-flop report with  logic cell 196.3 um;
      about 98 clusters, whose ungated                  logic cell is left farther, spare       and without spares      gated share 90.2% with
      registers take the gated share to                 registers capped at 85                                          and 91.1% without the
      89.9%.                                                                                                            spare registers. Run
                                                                                                                        base-eco of 899bab3
                                                                                                                        failed it by two cells
                                                                                                                        (G4)
F2    Decap in every free run of 4 sites or   serious   Decap placed by need, never over 80%    decap report on the     passed on run base-eco
      more leaves no hole for antenna diodes            of a tile's free sites, locked; no      routed database, with   of 212cf21: 76,097 decap
      or hold cells, and the stock filler               stock filler removal after the decap    the ECO's removal       cells at global route;
      removal ahead of an ECO takes every               step (the ECO removes fill by master);  count                   the ECO removed 2,852 in
      decap cell, while decap put back after            antenna repair at global route with a                           the windows of 851 new
      routing breaks M1.b.                              20% ratio margin; the ECO removes                               or resized cells; the
                                                        decap by name only inside the windows                           sign-off routing and DRC
                                                        of new or resized cells                                         passed
F3    The kit's extra DRC rules run once in   serious   A configuration equal to the sign-      runs/revision_d.rst,    no marker on the
      the background would not gate the                 off's but for the extra rules           extra-rules run         release's GDS (run base-
      release, and a marker in the new decap            (signoff/zsp_extra.toml), run with                              eco of 212cf21) in 8,888
      rows after hand-off needs new base                --only drc on the release's GDS; the                            s; none on the GDS of
      layers.                                           release waits for no marker                                     runs 1770750 (7,012 s)
                                                                                                                        and 899bab3 (7,300 s)
F4    The mix as first written holds 15       minor     Figures corrected to 16 cells and 254   spare check (mix per    passed: 80 clusters of
      cells, not 14.                                    um2 (20 cells and 283 um2 with G1)      cluster)                20 cells, 283.0 um2 each
                                                                                                                        (spare check)
F5    A ratio on the average cycle's          minor     The need is the coincident edge's       decap report            ratio 11.65 of 276.2 pF
      switched capacitance allows a droop               charge, (P_in + 2 P_div2 + 4 P_div4) /                          on run base-eco of
      near 19% on the edge where all three              (f_in V^2), by domain (domains.tcl)                             212cf21: P_in 13.25,
      clocks rise.                                                                                                      P_div2 12.79, P_div4
                                                                                                                        2.23 mW, 3.217 nF
F6    Each tie drives the cluster's spare     minor     Ties are left out of the open-output    spare check and its     passed; spare-check-bad
      inputs, so a literal open-output rule             rule and must drive only spare inputs   bad case                fails on an output on a
      fails on every cluster.                           of their own cluster                                            logic net and on a tie
                                                                                                                        driving 9 inputs
F7    A new register with no neighbouring     minor     One sg13g2_slgcp_1 per cluster, tied    spare check (mix)       passed: one
      gate that opens with its load needs a             off                                                             sg13g2_slgcp_1, tied
      clock gate of its own.                                                                                            off, in each of the 80
                                                                                                                        clusters
G1    One tielo per cluster drives 33 spare   serious   Five tielo cells per cluster, each      spare check (tie        passed on run base-eco
      inputs, and the kit's Liberty limits              driving at most 8 inputs; a cluster     fanout), sign-off       of 212cf21: 400 tielo
      every output to a fanout of 8, which              holds 20 cells and 283 um2              electrical check        cells drive 1 to 8
      the sign-off's electrical check                                                                                   inputs each; sign-off
      applies to ties.                                                                                                  electrical 19 of 19
G2    Between nine macros, their halos and    minor     The planner takes a 190 um reach (10    spare check on the      76 clusters on runs
      the channels, the standard-cell region            um left for legalization), the lattice  placed and final        1770750 and 899bab3
      (3.93 mm2) is mostly strips narrower              phase that needs the fewest clusters,   databases               (farthest logic cell
      than a cluster's reach, and covering              and drops clusters whose cells are all                          192.9 um at placement);
      every logic cell takes 76 clusters,               covered by others (spare_plan.py)                               80 with the soft
      not about 60.                                                                                                     channels covered (G4)
G3    The busiest 250 um tiles cannot hold    minor     A tile's need beyond its 80% cap is     decap report (tile      run base-eco of 212cf21:
      10 times their share: the tile at x               placed in the tiles around it, nearest  table, lowest tile      lowest tile 4.76 times
      750 to 1,000 um, y 1,000 to 1,250 um              first, and the block is planned at 12   named)                  (x 1,750 to 2,000 um, y
      needs 120 pF, and 80% of its 12,460               times; each tile's ratio is reported                            750 to 1,000 um); 25
      free sites hold 67 pF. With the                   for the chip's dynamic analysis. The                            other tiles under 10
      timer's default activity the shares               shares come from a simulation of the                            times hold 58.9% of the
      were wrong by up to ten times.                    global-route netlist on the workload                            need
G4    The channel between staging and frame0  serious   A channel that ends at the core edge    spare check on the      passed on run base-eco
      ends at the core's south edge, and its            is blocked hard farther than 100 um     final database          of 212cf21: farthest
      soft blockage let repair put two                  from its mouth (keepout.tcl), and                               logic cell 196.3 um, 80
      scan_out repeaters at its foot, 385 um            every point of the soft channels is a                           clusters, 80 registers;
      from the nearest cluster, where no                place that a cluster must reach                                 the repeaters at (760,
      place of the region lies within 200 um            (spare_plan.py), which takes 80                                 128 to 132) um
      (run base-eco of 899bab3).                        clusters.
G5    OpenROAD's cumulative ratio leaves the  minor     The ECO places an sg13g2_antennanp      make strict-antenna on  passed on run base-eco
      gate's Metal1 out, which the kit's                beside each standard-cell input over    the final GDS; its bad  of 212cf21: 52 diodes,
      deck adds, so inputs that OpenROAD                90% of its required ratio, in up to     case in CI              none over 90% left; no
      read at 199.3 to 199.9 read 201.1 to              two rounds, and stops if one is over                            marker in 2,192 s
      203.2 in the stricter antenna reading             100% (gate_antenna.tcl).
      (run base-eco of 899bab3).
====  ======================================  ========  ======================================  ======================  ========================
