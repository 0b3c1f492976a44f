..
   ==========================================================================
   design_review.rst  Findings of the design review
   ==========================================================================

============================================
Lefkada-ZSP zoom spectrometer: design review
============================================

1 Review of the plan
====================

Before design work the plan of ``zsp`` (its architecture, floorplan and
clocking) was reviewed by engineers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it
for ordinary operation, for limits and mode changes, and for the area,
timing, clock and power budgets. Only faults shown with a failing case were
reported. The plan was then changed as the tables state, and no requirement
was eased.

Each case names the run that covers it. Bench runs are those of the
top-level testbench (doc/verification.rst): workload, rate2x4, registers,
collisions, resets, backpressure, reconfig and corners. Flow checks are the
floorplan check in CI, the project's own clock script and scan shift
simulation, and named items of the sign-off. None of these runs exists yet,
so the tables record the intended cover and no result.

2 Findings
==========

The findings of the review, their severity and the change made for each
are listed below.

====  ==========================================  ========  ==========================================  ========================
ID    Failing case                                Severity  Fix, or reason for none                     Covered by
====  ==========================================  ========  ==========================================  ========================
O1    With one window enabled, or two at D = 4,   serious   A window's write-back ends before its own   corners (one window),
      the next window to prefetch from state_cic            prefetch starts. Each window has a fixed    rate2x4, both against
      is the one just run. Its burst would start            slot of 64 cycles in every half, so its     the model
      from the state of the burst before last,              state is read again at least 448 cycles
      or read a word in the cycle that port B               after its slot began, and no forwarding
      writes it.                                            is needed (doc/frontend.rst).
O2    At R = 2 a burst gives 16 integrator        serious   The combs take one sample per clk_div2      rate2x4, no lost sample
      outputs in 16 clk_div2 cycles, but the                cycle and swap window state between         and spectra equal to
      combs were sized for one per 8 cycles. A              bursts. The state_fir port budget is        the model
      backlog of 26 samples (about 2,200 flops)             derived in doc/frontend.rst.
      builds up in every half.
O3    The frame rings were re-divided when the    serious   Every window has a fixed ring of 1,024      reconfig
      number of windows changed. A third window             samples, window w in frame(w mod 2) from
      enabled beside two at D = 4 moved window              word 512 x (w div 2).
      1's ring onto window 0's samples.
O4    I = 32,767 and Q = -32,768 at 45 degrees    minor     The mixer rounds and saturates to 16 bits   corners (full-scale
      give 46,340 after the mixer, so a                     a rail.                                     tone)
      full-scale tone at R = 64 wraps the 40-bit
      integrators.
O5    At N = 5 ten 46-bit comb delays of two      minor     Comb delays are packed across words, and    workload and rate2x4 at
      words each and 16 history words need 288              the word map holds for N = 3 to 5.          the chosen N. Other N
      of the 256 words of state_fir.                                                                    are checked by reading.
O6    With 8 windows enabled together, windows 2  minor     Samples before a window's first frame are   workload
      to 7 waited for an FFT buffer and counted             not counted, frames of one rate complete    (lost_samples_8x16)
      up to 516 lost samples each at start-up.              an eighth of a frame apart (section 3,
      Later rounds kept no slack.                           case 4), and an east-port stall longer
                                                            than one output-sample period is stated
                                                            to lose samples.
L1    After power-on every window is off, so      serious   Every root gate is held open while its      resets, from idle with
      cg_in and cg_div2 are closed and the                  domain is in reset.                         a register access in
      clk_div2 reset synchronizer never sees an                                                         the first cycle after
      edge. No port accepts a transfer and                                                              release
      reg_ack never rises.
L2    Disabling the last window during a dump     serious   Idle is entered only when every unit has    backpressure, last
      closed the clocks with spec_valid high, so            drained, the readout FIFO is empty and      window disabled during
      the packetizer took the same word on every            spec_valid is low.                          a dump with spec_ready
      cycle.                                                                                            low
L3    A 0 shifted into the last stage of a reset  serious   Each synchronized reset is held inactive    scan shift simulation
      synchronizer cleared its whole domain,                after its last stage while scan_en is       through every chain
      scan chains included.                                 high.
L4    The fault of O3, reached by a change in     serious   As O3.                                      reconfig
      the number of windows.
L5    A window disabled, set to another channel   serious   A generation bit per window travels with    reconfig
      and enabled again within one transform got            its frames and the accumulator drops a
      the old channel's spectrum as the first of            stale spectrum. An enable is also refused
      its new integration.                                  while the window is busy (section 3,
                                                            case 1).
L6    Three windows at R = 2 feed 11.25 MS/s      minor     An enable that takes the sum of 1/R over    registers
      into a path sized for 7.5 MS/s and lose               the enabled windows above 1 is refused and
      samples without a count.                              flagged in enable_refused.
B1    With 0.45 mm2 of cells at 52% on a fixed    serious   The core is about 3,145 um wide and its     floorplan check in CI,
      width of 3,200 um, the core is 1,976 um               height follows from the cell area of the    sign-off goals item
      high and the aspect ratio is 1.62.                    first synthesis. The ratio stays at or      (aspect_ratio)
                                                            below 1.6 for any cell area above
                                                            0.37 mm2 (doc/budgets.rst, section 5).
B2    The 703 x 420 um between staging and        serious   state_cic is raised to about y 900 to 940   floorplan check in CI,
      state_cic (0.239 mm2 inside 40 um halos)              and state_fir stands at least 10 um above   global-route overflow in
      must hold 0.18 to 0.21 mm2 of front-end               it, which gives the front end about         the run table
      logic and about 750 macro pins, a local               0.5 mm2.
      density of 61 to 92%.
B3    With the clk_in pin below column 3 and the  serious   clk_in enters at the foot of the gap        own clock script,
      root between the FFT buffers, about                   between columns 2 and 3, the root stands    insertion per branch at
      1,200 um of pin wire and 2,450 um to the              where that gap meets the spine, and the     the first clock tree
      far front-end corner gave 2.6 to 3.5 ns of            branches run on Metal5 with repeaters. The
      insertion against 2.7 ns.                             tree is budgeted stage by stage
                                                            (doc/budgets.rst, section 3).
B4    The east outputs seemed to have almost no   none      No change. The port budgets count from the  sign-off sdc, clocks and
      margin, taking the 4.6 ns output delay                mean clock arrival at the port registers,   slack items in func mode
      from the clk_in pin edge.                             which leaves 3.48 ns for the block's side.
B5    Column 3 was 685 um wide for 685.49 um      serious   Every macro is snapped to rows and tracks   floorplan check in CI,
      macros, y values were off the 3.78 um row             with a stated halo, and column 3 is         sign-off macros and drc
      grid, and the Metal4 supply pins of                   widened.                                    items
      state_cic and state_fir stood 0.03 um
      apart against a spacing rule of 0.21 um.
B6    Divider flops hung on the mux output saw    serious   The divider flops and every other ungated   own clock script, clk_in
      about 0.7 ns of latency against 2.5 to                flop are clocked through two                skew
      3.0 ns at the gated sinks, a skew of 1.8              always-enabled gates of the same cell as
      to 2.3 ns. Padding the roots cannot help              the gated paths.
      because the tree builder takes the root
      gates' clock pins as sinks.
B7    The macros' Metal4 VDD! pins reach only     minor     The Metal5 straps over each macro are       sign-off macros and grid
      38.83 um (2048x64) or 47.05 um (two-port)             placed by offset for that macro, or at a    items
      in from the pin edge, so a Metal5 pitch               pitch under 38 um.
      above about 38 um can leave one
      unconnected.
B8    At N = 5 the packed comb delays take 15     minor     The history width for each N is stated in   as O5
      words a window, which leaves 17 words (17             doc/frontend.rst.
      bits a rail) for FIR history and uses 31
      of the 32 clk_div2 cycles between bursts
      for the swap.
====  ==========================================  ========  ==========================================  ========================

3 Second review
===============

The revised plan and the interface specification were reviewed a second
time by reading only, without simulation. The cases found and the project's
answer to each are listed below.

====  ==========================================  ========  ==========================================  ========================
Case  Failing case                                Severity  Answer                                      Covered by
====  ==========================================  ========  ==========================================  ========================
1     Two quick re-enables of a window return     serious   An enable is refused while the window is    reconfig
      its one-bit generation tag to the old                 busy (interface, section 5.5), so no
      value, so a spectrum from two enables ago             spectrum of an earlier enable is left in
      is accepted.                                          the pipeline when the tag toggles.
2     reg_rdata and reg_ack were launched on one  serious   reg_rdata is loaded one clk_div4 cycle      registers (reg_rdata
      edge, so read data could reach the                    before reg_ack rises and held until the     stable 33 ns before
      processor after the acknowledge.                      next access, and both outputs are bounded   reg_ack), sign-off sdc
                                                            at 15 ns (interface, section 5.1).          and slack items for the
                                                                                                        15 ns max delay
3     smp_sync had no defined meaning, so a       minor     Interface section 3.1 defines it: high      corners
      missing or extra pulse had no defined                 with channel 0 of every round, checked on
      outcome.                                              every valid sample and flagged in
                                                            sync_error, and never used to align. A
                                                            missing pulse at idle changes nothing.
4     Windows enabled at different times could    serious   Every window's start is aligned to the      reconfig
      complete frames close together and lose               free-running half counter (interface,
      samples waiting for an FFT buffer, within             section 3.3), so windows of one rate
      the rated load.                                       complete an eighth of a frame apart
                                                            whenever they were enabled. This replaces
                                                            the discard of 128 x w samples on enable.
====  ==========================================  ========  ==========================================  ========================

4 Faults found in the specification work
========================================

The faults below were found in the project's own specification work after
the reviews.

====  ==========================================  ========  ==========================================  ========================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ========================
S1    Two windows on one channel need one sample  serious   Each window has a hold register, which is   collisions (two windows
      stored in two window slots of staging in              written to staging within 8 cycles          on one channel)
      one cycle, which its one write port cannot            (doc/frontend.rst).
      do.
S2    The plan gated cg_div4 by activity, but     serious   cg_div4 follows only the divider phase,     resets and registers,
      the register port on clk_div4 must stay               and the accumulator's own gate closes at    both with accesses at
      live at idle.                                         idle.                                       idle
====  ==========================================  ========  ==========================================  ========================

5 Faults found in the implementation
====================================

The faults below were found by the project's own checks during the first
pass through the clock tree, routing and sign-off (runs gate-1 to full-4,
bal, bal2-eco and full-5).

====  ==========================================  ========  ==========================================  ========================
ID    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ========================
I1    The stitched chains drove scan_out from     serious   Each chain ends in an AND with scan_en      xsim (four-state check
      the last flop of each chain, so scan_out              ahead of its port (flow/scripts/            of scan_out after
      followed that flop in func mode, where the            stitch.tcl).                                reset), scan-sim
      interface holds it at 0.
I2    The divided clocks were generated at the    serious   clk_in now stops at the pins behind the     clock-figures
      root gates with clk_in stopped at the same            root gates, and the delay buffers that      (crossings), run
      pins, which cut their source latency                  the tree builder put ahead of cg_div2 and   record runs/
      (STA-1062). The tree builder, seeing those            cg_div4 are removed after the tree          clock_tree.rst
      gates as clk_in leaves, had delayed them              (flow/scripts/post_cts.tcl).
      by 3.7 ns, so every crossing was 4 to 5 ns
      off while timing looked clean.
I3    The gate drive buffers were marked          serious   The flag is cleared before the supply       sign-off grid and ir
      do-not-touch to survive the placer's                  connection, which now fails the flow on     (run full-4), the
      buffer removal, and the supply connection             any open supply pin (flow/scripts/          flow's own stop
      skips such cells, so 172 buffers had no               connect.tcl).
      supply.
I4    Synthesis widened the register arrays       minor     Synthesis maps every register array word    sign-off rtl (on the
      (u_fir.shadow_tap, the copies of                      by word before coarse synthesis, so the     synthesized netlist of
      u_comb.read_index and                                 flops keep the RTL's names                  commit cf59232, and
      u_integrator.fetch_index) into one word               (flow/scripts/synth.tcl).                   run full-5)
      each, so their flops lost the RTL's
      names. The sign-off's rtl check could not
      pair 483 RTL and 452 netlist registers,
      and 1,044 registers fed by them were not
      shown equal (run bal2-eco).
====  ==========================================  ========  ==========================================  ========================
