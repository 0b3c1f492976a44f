..
   ==========================================================================
   eco_sat.rst  ECO plan of revision B, saturation flags
   ==========================================================================

=====================================================
Lefkada-ZSP zoom spectrometer: ECO plan of revision B
=====================================================

1 Start and method
==================

Revision B (doc/interface.rst section 9) is made as a functional ECO on
release 1.3's final routed database,
``build/flow/results/ihp-sg13g2/zsp/base-eco/6_final.odb``, as ``make``
rebuilds it from the frozen sources. The release's RTL, scripts,
constraints and bench stay as they are. The revision's RTL and bench
changes are the patches in ``eco/sat/``, which ``make sat-src`` applies to a
copy of the sources in ``build/sat/src``.

The edit is written by hand in ``flow/scripts/sat_eco.tcl`` and run by
``make sat-eco``. No tool derives the patch: the script finds each net that
it taps by its structure from named registers and ports, adds the cells
listed below and connects them. ``equiv`` of the sign-off then compares the
result with the patched RTL as synthesized by the release's script
(``make sat-synth``). The script works as follows.

1. The release's database is loaded with its constraints, and incremental
   global routing starts.
2. Cells are made and connected, and each goes into the nearest run of
   fill sites wide enough for it: the register port's flops beside the
   release's bits of the same register, the accumulator's four flops
   together between the adders' carries and the window register, each gate
   beside its flops, and each logic cell beside its loads, from the flops
   back. Only the fill under a new cell is
   taken out, and any site that a removed fill cell leaves over gets new
   fill. No cell of the release moves.
3. Only new and changed nets are routed, by incremental global routing and
   detailed routing of the database.
4. The database is extracted as the final report extracts it and read at
   each corner's RC. Every flop input on a new or changed net with less than
   0.10 ns of hold slack gets a delay cell ahead of it, which is placed and
   routed the same way. Any new path with negative slack stops the ECO.
5. Antennas are checked, the SRAM inputs with the metal inside the macro
   counted (macro_antenna.tcl). Any net over a ratio stops the ECO.
6. The database is written as the fill stage of variant ``sat-eco``, from
   which the stock final report and GDS steps run. ``make sat-views``
   writes the revision's views into ``build/sat/views``.

2 Cells added
=============

The table below lists every cell that the edit adds, by function. Names of
new instances start with ``eco_sat_``, but for the new flops, which take
the names that synthesis gives the patched RTL's registers.

=====================  ===================================================  =====  ==========================================
Unit                   Function                                             Cells  Masters
=====================  ===================================================  =====  ==========================================
Accumulator            carry of either half (NOR of the two carries)        1      sg13g2_nor2_1
Accumulator            event: compute, not first, a carry                   1      sg13g2_nor4_1
Accumulator            ``saturated_valid``, ``saturated_window[2:0]``       4      sg13g2_sdfrbpq_1
Accumulator            leaf gate of the four flops                          1      sg13g2_slgcp_1
Accumulator            drivers of the event and window out of the unit      4      sg13g2_buf_8, 3 sg13g2_buf_4
Clock unit             wake term of the event                               1      sg13g2_nor2b_1
Register port          address decode of ID, IRQ_STATUS and IRQ_ENABLE      8      nor4, nor2, nand2, 2 inv, 3 nor3
Register port          event of each window                                 11     3 sg13g2_inv_1, 8 sg13g2_and4_1
Register port          ``irq_status[26:19]`` next state                     16     8 sg13g2_nand2b_1, 8 sg13g2_a21o_1
Register port          ``irq_status[26:19]``                                8      sg13g2_sdfrbpq_1
Register port          ``irq_enable[26:19]`` next state                     8      sg13g2_mux2_1
Register port          ``irq_enable[26:19]``                                8      sg13g2_sdfrbpq_1
Register port          ``reg_irq`` term of the new bits                     6      4 sg13g2_a22oi_1, nand4, or2
Register port          read data of bits 26:19                              16     8 sg13g2_a22oi_1, 8 sg13g2_nand2b_1
Register port          ID bits 1:0                                          2      2 sg13g2_nor2b_1
Register port          leaf gates of the 16 flops, each with a tie cell     8      4 sg13g2_slgcp_1, 4 sg13g2_tiehi
Both                   taps of the release nets that the edit reads         28     24 buf_1, 3 buf_2, buf_4
Total                                                                       131
=====================  ===================================================  =====  ==========================================

Delay cells (sg13g2_dlygate4sd3_1) are added only where step 4 finds less
than 0.10 ns of hold slack, most likely on the scan links into another
unit's chain (section 6), whose flops sit on another clock branch. They are
not in the planned count, and the run record gives their number. Fill cells are not counted: the sign-off's ``frozen`` check leaves
them out of its figures.

3 Nets tapped and changed
=========================

The edit reads the release nets below and moves five register inputs.
Each net is found from the named register or port in the second column.
Every net that it reads gets one buffer beside its driver (a tap), which
drives the new loads, so that the release net takes one more pin and no
new wire. A first run without taps on this database took the compute
enable of the accumulator 0.17 ns and the register port's bundled read
path 0.08 ns below zero through the new loads and their wires.

=============================  =================================================  ===============================
Net                            Found from                                         Change
=============================  =================================================  ===============================
Carry of the low half          ``u_accum.dump_low`` a22oi, its NOR with first     new load (carry NOR)
Carry of the high half         ``u_accum.dump_high`` likewise                     new load (carry NOR)
Compute and idle terms         enable of the gate of ``u_accum.write_addr[0]``    new loads (event NOR4)
``u_accum.first``              flop output                                        new load (event NOR4)
``u_accum.window[2:0]``        flop outputs                                       new loads (window flops)
IRQ_STATUS write strobe        keep term of ``u_regport.irq_status[18]``          8 new loads
IRQ_ENABLE write strobe        keep term of ``u_regport.irq_enable[18]``          8 new loads
``reg_addr[7:0]``              input buffers of the ports                         new loads (decode)
``reg_wdata[26:19]``           input buffers of the ports                         new loads (next state)
Old D of ``reg_rdata[26:19]``  flop inputs                                        now ends at the new read cell
Old D of ``reg_rdata[1:0]``    flop inputs                                        now ends at the ID cell
Old D of ``reg_irq``           flop input                                         now ends at the new OR
Wake NAND input               least critical input of the NAND at                now ends at the wake cell
                               ``datapath_active``
Resets of both units           reset pins of ``window[0]`` and ``irq_status[18]``  20 new loads
Trunk, enable and scan enable  the gates that each new gate copies                new loads
Scan inputs                    the flops that the new flops go ahead of           see section 5
=============================  =================================================  ===============================

On the release's database the edit makes 131 new nets and changes about
71 (the run prints both), so about 202 nets are routed. The detailed router also
reroutes some neighbours of the new wires while it repairs its own
violations. A trial of the edit on a copy of the release's database
rerouted 277 nets in all.

4 Joined paths
==============

Two paths that the edit joins need care. The event and window leave the
accumulator for the register port, about 1,600 um away, and the event also
reaches the wake logic of the clock unit, 1,100 um away, which is timed
against clk_in. Each of the four leaves its flop through a buffer beside
it (sg13g2_buf_8 for the event, sg13g2_buf_4 for each window bit). The wake
NAND ahead of ``datapath_active`` ends the block's slowest clk_in path, with
0.27 ns of setup slack through its worst input at the flow's slow corner.
An OR behind the NAND would add a stage to that path, so the event instead
clears the NAND input with the most slack (0.40 ns) through an
sg13g2_nor2b_1 placed beside the NAND. ID bit 1 is set the same way: its
read mux ends in an a21o whose OR input comes from a NAND4, and the select
of ID clears that NAND's input with the most slack (9.9 ns), where an OR
behind the mux missed the bundled read path by 0.05 ns.

5 Clock gates
==============

The accumulator's four new flops have no load enable of their own. They sit
on a new copy of the gate that clocks the SRAM read registers, whose enable
is the registered activity alone, fed from the trunk net of the nearest
such gate with fewer than 8 loads. The event therefore falls on the next
clk_div4 edge, and the new wake term keeps the block active until it has.

The register port's flops run on always-enabled copies of the clk_div4
root gate. The 16 new flops get four new copies, four flops each, each
with its own tie cell as the release's ECO gave every copy, fed from the
trunk net of the nearest existing copy with fewer than 8 loads. Four
flops take 11.2 fF of pins, which leaves about 80 um of half perimeter for
their wire within the 24 fF leaf-group estimate. In the trial
on a copy of the release's database the copies took the trunk nets of
``u_clkgen.cg_div4_leaf_clone61``, ``..._clone61_split``, ``..._clone57``
and ``..._clone62``. The run record gives the final choice.

6 Scan chains
=============

The release's eight chains hold 909 or 910 flops each. The script traces
them back from every scan input through buffers, delay cells and lockup
latches. Each new flop goes into its chain just ahead of the nearest flop
of its own unit whose chain holds fewer than 915 flops, or else ahead of the
nearest flop of any such chain: it takes that flop's scan input and scan
enable, and drives its scan input. Where two new flops pick the same flop,
the later one goes between the earlier one and that flop. In the trial on
a copy of the release's database the new flops went ahead of the flops
below. The run record gives the final choice.

==================================  ======================================  =====
New flop                            Ahead of                                Chain
==================================  ======================================  =====
``u_accum.saturated_valid``         ``u_accum.active``                      6
``u_accum.saturated_window[0]``     ``u_accum.active``                      6
``u_accum.saturated_window[1]``     ``u_accum.active``                      6
``u_accum.saturated_window[2]``     ``u_accum.active``                      6
``u_regport.irq_status[19]``        ``u_regport.irq_status[14]``            5
``u_regport.irq_status[20]``        ``u_regport.irq_status[13]``            4
``u_regport.irq_status[21]``        ``u_regport.reg_rdata[0]``              5
``u_regport.irq_status[22]``        ``u_regport.irq_status[2]``             4
``u_regport.irq_status[23]``        ``u_regport.reg_rdata[12]``             5
``u_regport.irq_status[24]``        ``u_regport.reg_rdata[13]``             5
``u_regport.irq_status[25]``        ``u_regport.irq_enable[0]``             5
``u_regport.irq_status[26]``        ``u_regport.irq_status[7]``             4
``u_regport.irq_enable[19]``        ``u_regport.irq_enable[1]``             4
``u_regport.irq_enable[20]``        ``u_regport.cfg_spectra[56]``           4
``u_regport.irq_enable[21]``        ``u_regport.irq_status[7]``             4
``u_regport.irq_enable[22]``        ``u_comb.comb_state[122]``              3
``u_regport.irq_enable[23]``        ``u_comb.comb_timer[5]``                3
``u_regport.irq_enable[24]``        ``u_comb.comb_state[122]``              3
``u_regport.irq_enable[25]``        ``u_comb.comb_state[122]``              3
``u_regport.irq_enable[26]``        ``u_comb.comb_state[122]``              3
==================================  ======================================  =====

Chains 4 and 5 then hold 915 flops, chain 3 holds 914 and chain 6 holds 913.
The other four are unchanged.

7 Counts and goals
==================

The revision's sign-off (signoff/zsp_sat.toml) holds the ECO to the counts
of this plan. The table below gives them and the goals, which allow twice
the planned count.

================  =======  ======
Figure            Planned  Goal
================  =======  ======
cells_moved       0        0
cells_added       131      262
nets_rerouted     202      404
================  =======  ======

8 Changes for the second run
============================

The first run of the plan above (run sat-eco, runs/eco_sat.rst section 3)
met timing and failed the sign-off's electrical check on the two register
selects, two taps and the new flops' reset tap, and three of its register
port's leaf groups came above the 24 fF estimate. The second run (sat-eco2)
keeps the plan and its goals and changes the following.

=====================================  ======  ==========================================
Change                                 Cells   Masters
=====================================  ======  ==========================================
buffers of the two register selects    +2      2 sg13g2_buf_4
event buffers beside the decoders      +2      sg13g2_buf_4, sg13g2_buf_2
and the wake cell
reset taps, one for each register      +1      2 sg13g2_buf_2 in place of one sg13g2_buf_4
taps of reg_addr and reg_wdata         0       sg13g2_buf_4 in place of sg13g2_buf_1
=====================================  ======  ==========================================

The edit therefore makes 136 cells and 136 nets. A tap whose release net
already has 8 loads climbs that net's buffers to a net with room. The 16
register-port flops form their four groups by place, halving along the
longer side, and a diode goes only beside a gate whose ratio its net
breaks, since the sign-off counts diodes into a net's fanout.
