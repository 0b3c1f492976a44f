run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
stub-1,stub,floorplan,,,,,,,MPL-0065: the stock macro placer refused the keep-out blockages
stub-2,stub,floorplan,,,,,,,PDN-0110: Metal5 straps touching only the ends of the macros' supply pins
stub-3,stub,place,,,,,,,check_flow: open supply pins of repair buffers and open scan data pins
base-1,CIC order 4,place,-2.159,-159.638,-0.230,13.55%,,1184079,clk_in WNS; clock mux placed at the clk_in pin; early sign-off failed sdc and exceptions
base-2,CIC order 3,place,-1.174,-18.846,-0.231,11.93%,,1099015,clk_in WNS; clock root fixed at the spine; early sign-off passed
base-3,CIC order 3,place,-1.689,-46.589,-0.231,12.06%,,1096948,clk_in WNS; clk_div4 -0.537 ns; early sign-off and every own check passed
base-4,CIC order 3,place,-1.259,-36.349,-0.232,14.32%,,1095283,"clk_in WNS; clk_div4 -0.042 ns; the cold CI run of the integrated RTL with a passing bench, 11 min 36 s"
base-5,CIC order 3,place,-1.647,-46.971,-0.233,,,,clk_in WNS; prefix adders and load-select copies (d7fd40c); clk_div4 +0.642 ns after registered status
abcdelay,CIC order 3,place,-2.318,-111.140,-0.228,,,,clk_in WNS; ABC delay script on base-5: mixer multipliers worst; not kept
base-6,CIC order 3,place,-2.149,-72.110,-0.231,,,,clk_in WNS; zero-select copies (216d2ef) merged by synthesis; nco_load fanout 2.4 ns then a carry chain
base-7,CIC order 3,place,-0.906,-20.384,-0.230,,,,"clk_in WNS; kit-cell Kogge-Stone adders (ea668a3): integrators fixed, mixer multipliers worst; 62,329 cells"
base-8,CIC order 3,place,0.266,0.000,-0.229,,,,"all clocks met at placement: clk_div2 +1.511 clk_div4 +0.875 scan_clk +24.145; mixer partial products; 62,091 cells; utilization 55.01%"
gate-1,CIC order 3,place,0.359,0.000,-0.255,,,1011856,153 clock gates inferred and 8 chains stitched; 52608 logic cells; clk_div2 +1.463 clk_div4 +1.408 with ideal clocks
full-1,CIC order 3,global route,0.058,0.000,0.050,0.00%,,,stock tree: clk_in sinks 4.37 to 5.37 ns; 72212 cells; scan_out still followed the last flop
full-2,CIC order 3,global route,0.051,0.000,0.050,0.00%,,,no insertion-delay balancing: sinks 0.85 to 4.83 ns; 1478 hold buffers after the tree
full-3,CIC order 3,global route,0.051,0.000,0.050,0.00%,,,gate drive buffers: clk_in sinks 2.64 to 3.98 ns; divided trees padded 3.7 ns behind clk_in
full-4,CIC order 3,global route,0.034,0.000,0.050,0.00%,,,divided trees at the root: clk_in 1.86 to 3.69 clk_div2 2.87 to 4.01 clk_div4 2.87 to 3.85 ns; crossings 0.58 to 0.93 ns; 72712 cells
full-4,CIC order 3,final,-0.380,-0.380,-0.039,0.00%,0,,first whole sign-off: grid and ir on unpowered gate buffers; clocks port skew 0.714 ns; rtl check unpaired registers (runs/first_signoff.rst)
bal,CIC order 3,final,-0.161,-0.305,-0.031,0.00%,0,,balance.tcl after the tree: registers within 0.2 ns per clock; SRAM pins early; sign-off stopped in DRC (out of memory); clocks failed on clock-pin slew
bal2,CIC order 3,final,,,,0.00%,0,,SRAM clock pins balanced except staging (useful skew): skew 0.598/0.499/0.470 ns and crossings within 0.35 ns with extracted parasitics
bal2-eco,CIC order 3,final,-0.058,-0.058,-0.027,0.00%,0,,ECO with the sign-off's parasitics: 9 clock drivers upsized and 339 hold buffers; whole sign-off run final
bal2-eco,CIC order 3,final,-0.058,-0.058,-0.027,0.00%,0,,whole sign-off completed (34 min) with the extra DRC rules left out: FAIL on antenna (8 nets rerouted by the ECO) and record; rtl and slack open (runs/full5_signoff.rst)
bal2-eco3,CIC order 3,final,,,,,,,second ECO round on bal2-eco with its own sign-off parasitics stopped in setup repair (RSZ-0074); not kept
full-5,CIC order 3,final,-0.161,-0.278,-0.024,0.00%,0,1362616,register arrays mapped word by word (rtl passes); scan input delay cells; setup margin 0.10; whole sign-off FAIL on slack clocks electrical record
full-5-eco,CIC order 3,final,0.219,0.000,0.069,0.00%,0,1373693,ECO with SRAM pin repair; whole sign-off 28 passed and gatesim failed on the bench's power-up reg_ack edge at time 0; after the bench fix (a953a09) SIGNOFF PASS with 30 checks
clk-1a,CIC order 3,cts,,,,,,,two-level tree: 3321 leaf gate copies at 12 flops and 60 um; latest sinks 4.0 ns with placement estimates; repeaters every 150 um
clk-1b,CIC order 3,grt,-0.07,,0.09,0.00%,,,1981 copies at 8 flops and 32 fF; repeaters every 400 um; latest sinks 2.80/2.62/2.63 ns after the root alignment (runs/clock_redesign.rst)
clk-1c,CIC order 3,grt,,,,,,,repeaters every 250 um and no mux buffer: latest sinks 2.93/2.71/2.48 ns before alignment; not kept
clk-1d,CIC order 3,grt,,,,,,,clk-1b's tree routed with clock nets on Metal4 and Metal5: latest sinks 2.53/2.52/2.30 ns
clk-2,CIC order 3,final,,,,0.00%,0,1172277,clean make signoff of a14cbd5; own clock figures on its extraction: insertion 2.270/2.336/2.182 ns and skew 0.426/0.416/0.363 ns; crossings 0.126 to 0.447 ns
clk-2-eco,CIC order 3,final,0.063,0.000,0.054,0.00%,0,1178569,ECO: 224 hold buffers; whole sign-off 28 passed and FAIL on clocks (942 clock pins up to 198 ps at typical) and electrical (tie nets of the always-enabled leaf gate copies); power 46.11 mW with 15.79 mW in the clock tree
clk-2-eco2,CIC order 3,final,-1.598,,,0.00%,0,,ECO with 485 leaf gates split and 912 tie cells: clock slew 161 ps on 11 pins; FAIL on electrical (123 trunk buffers over fanout 8) and setup (hold cells on the activity net); make signoff --record of f966c84
clk-3,CIC order 3,final,0.27,,-0.05,0.00%,0,,make signoff of 89d1f9e with the ECO script of 34fcfc4: leaf groups at 24 fF (2681 copies of 173 gates) and a tie per copy; activity registered on clk_div4; flow extraction at nominal RC
clk-3-eco,CIC order 3,final,-0.077,,0.062,0.00%,0,1210896,ECO: 19 of 51 slow leaf gates split and 238 hold cells; sign-off 26 passed; failed rebuilt (old views); open slack (readout path through two hold cells); clocks (151.5 ps on 6 pins); electrical (scan_out_gate_0 308.7 fF); drc passed with row-end fill removed; clock figures 2.220/2.350/2.066 ns and skew 0.413/0.396/0.311 ns
clk-3-eco2,CIC order 3,final,-0.668,,,0.00%,0,,ECO of b3ac60a: 49 splits (31 on level-mate trunk nets); clocks passed; setup -0.668 ns at readout clock gate enables through buf_1 fanout stages; sign-off stopped after ir
clk-3-eco3,CIC order 3,final,-1.01,,,0.00%,0,,ECO of 933ceed at max/min RC: 102 splits; fanout trees of delay cells (1.39 ns a stage); -1.01 ns on its own extraction at max RC; sign-off stopped
clk-3-eco4,CIC order 3,final,0.310,0.000,0.064,0.00%,0,1216234,"ECO of eeba4fc at max/min RC: 102 splits, 119 buffers of buf_4 and up, 292 hold cells; SIGNOFF PASS (30 passed), make signoff --record of dccc98d; power 49.41 mW with 18.98 mW in the clock tree; clock figures 2.304/2.437/2.123 ns and skew 0.444/0.424/0.309 ns; views-check open on scan_out arcs of the slow view"
clk-3-eco5,CIC order 3,final,0.310,0.000,0.064,0.00%,0,1216256,"ECO of 95c5959: the ECO of clk-3-eco4 with an sg13g2_antennanp beside each of 18 SRAM inputs over 90% of the antenna ratio counted with the macro's own metal; shift constraints of b3ab286; SIGNOFF PASS (30 passed), make signoff --record of 3d561a4; every own check passed, views-check included; stricter antenna deck 1 gate at 200.4, none inside an SRAM"
sat-eco,CIC order 3 + revision B,final,,,,0.00%,0,,"Revision B ECO of 324c792 on the rebuilt release database: 131 cells and 15 delay cells, 18 diodes; equiv, frozen and slack passed; electrical failed on 18 select pins (3.27 ns slew), two taps over 300 fF and six nets over a fanout of 8; not signed off"
sat-eco2,CIC order 3 + revision B,final,0.199,0.000,0.066,0.00%,0,1219210,"Revision B ECO of 58de03e: 136 cells, 15 delay cells, 3 diodes, 151 nets added and 73 changed, 342 nets rerouted, no release cell moved; SIGNOFF PASS zsp-sat (30 passed), make sat-signoff --record of e53e644; every own check passed"
c0,revision C (B folded),grt,0.04,,0.10,0.00%,,1204640,"Baseline: release 1.4's flow unchanged on the folded sources (9d97cc5); 2,844 leaf gates, 651 clock buffers, 1,315 dummy loads, 2,437 delay cells; stage power 49.74 mW, clock 18.65 mW"
c0-eco,revision C (B folded),final,-0.020,,0.085,0.00%,0,1216867,"Baseline ECO; sign-off from a copy of f9e45ef with its own views: SIGNOFF FAIL (27 passed; slack -0.020 ns readout rd_pointer to spec_power, clock slew 154 ps on 6 pins, record); power 49.08 mW, clock group 18.57 mW"
c1,revision C (B folded),grt,-0.34,,0.10,,,,"One buffer level below every leaf gate (buf_2, 40 fF; gate copy per 30 fF), trunks only; 925 leaf gates, 1,717 leaf buffers; stage power 40.91 mW, clock 10.03 mW; FFT unload crossing 0.505 ns"
c2,revision C (B folded),grt,-0.35,,0.10,,,,"c1 with buf_1 within 24 fF, no dummy loads, the builder's insertion delay, hold cells kept to 1 ns of setup slack; clock 9.31 mW; readout crossing 0.588 ns; 2,978 delay cells"
c3,revision C (B folded),grt,-0.34,,0.10,,,1120512,"c2 with scan chains by clock tree; delay cells 1,825 after the tree (c2: 2,873); clock 9.15 mW; skew 0.49 ns against the worst setup path"
c4,revision C (B folded),grt,-0.15,,0.10,0.00%,,1126421,"c3 with early gate copies padded (814 buf_1); skew 0.305/0.307/0.277 ns, crossings within 0.386 ns; clock 10.06 mW, total 40.81 mW"
base-eco e155e23,revision C (B folded),final,0.467,0.000,0.068,0.00%,0,1133314,"make eco of e155e23 and make signoff --record of 35c1c4d in an empty build folder: SIGNOFF PASS (30 passed, goals 9 of 9); power 40.10 mW, clock 9.61 mW; every own check passed; 100 of 181 pins moved along their edges against release 1.4"
base-eco,revision C (B folded),final,0.490,0.000,0.079,0.00%,0,1134004,"Release 1.5: make eco and make signoff --record of b3aef92 in an empty build folder, every signal pin at release 1.4's place (e45a139) and single-strength SRAM-input drivers upsized in the ECO (b3aef92): SIGNOFF PASS (30 passed, goals 9 of 9); power 40.17 mW, clock 9.64 mW; every own check passed"
base 1770750,revision D (spares and decap),grt,-0.43,,0.10,0.00%,,,"76 spare clusters (1,520 cells), 63,062 decap_8 and 13,126 decap_4 (3.342 nF, 12.22 times); report_timing at global route func clk_in -0.071 ns (release 1.5 at the same stage -0.216); stage power 41.53 mW, clock 10.25 mW"
base-eco 1770750,revision D (spares and decap),final,,,,0.00%,0,,"SIGNOFF FAIL: parasitics (spare_r09_c05_low_1 partial in the extraction, routing check passed) and rebuilt (release 1.5's views); stopped by the memory killer in its decks. Extra rules on its GDS: no marker in 7,012 s"
base-eco 93b247c,revision D (spares and decap),final,0.462,0.000,0.085,0.00%,0,1157290,"SIGNOFF FAIL: routing (19,352 minimum-area markers) and drc (7 Metal2 markers); the extraction inside the ECO had dropped the router's patches; parasitics passed"
base-eco 899bab3,revision D (spares and decap),final,0.462,0.000,0.085,0.00%,0,1157290,"make signoff --record from the build folder of the first run: SIGNOFF PASS (30 passed, goals 9 of 9); power 40.38 mW, clock 9.80 mW; decap 3.232 nF, 11.73 times; every own check passed but spare-check (385.2 um on two scan_out repeaters); strict antenna 3 nets at 201.1 to 203.2"
base-eco 212cf21,revision D (spares and decap),final,0.433,0.000,0.080,0.00%,0,1160679,"make signoff --record from an empty build folder; its sign-off stopped at rebuilt (views of 899bab3); signoff run --record from 4d76783 (views renewed) on the same database: SIGNOFF PASS (30 passed, goals 9 of 9); power 40.55 mW, clock 9.92 mW; 80 spare clusters, farthest logic cell 196.3 um; decap 3.217 nF, 11.65 times; 84 diodes from the ECO's antenna steps; every own check passed; strict antenna no marker; release run SIGNOFF PASS (31 passed); extra rules no marker in 8,888 s; release 1.6"
base-eco edfe49f,revision D (spares and decap),final,0.433,0.000,0.080,0.00%,0,1160679,"make signoff NUM_CORES=8 in a fresh clone from an empty build folder (flow inputs, views and pending of 97397eb): SIGNOFF PASS (31 passed, record 24 of 24, goals 9 of 9) in 4 h 31 min; figures equal run base-eco of 212cf21; views byte-equal; every own check passed; release run SIGNOFF PASS (31 passed, record 24 of 24); strict antenna no marker (3,160 s); extra rules not run again"
base 22977de,revision E (interface repairs),grt,-0.39,,0.10,0.00%,,,"the flow's worst setup after repair at global-route parasitics; 63,131 decap_8 and 12,841 decap_4 (3.338 nF, 12.21 times); every crossing path between sinks within 0.384 ns, paths into clock-gate enables up to 1.876 ns"
base-eco 22977de,revision E (interface repairs),eco,,,,,,,"ECO stopped: spare_r05_c17_low_1 partial in four extraction rounds, the router giving it the same path each time"
base-eco 41e05cd,revision E (interface repairs),final,0.476,0.000,0.021,0.00%,0,1159253,"SIGNOFF PASS (30 passed) from 2322929 with --record; the tie net swapped its tielo and was whole at the next extraction; own checks pass but clock-figures (paths into clock-gate enables up to 1.892 ns) and spare-check (wire37472 230.6 um from a cluster), both in signoff/pending; the kit's extra DRC rules found no marker (6,136 s)"
base b55b8b6,revision F (gate enables on their own clock),place,,,,,,,"stopped in global placement for the FIFO busy flag of fb8af79"
base fb8af79,revision F (gate enables on their own clock),place,,,,,,,"spare plan stopped: three cells of the global placement on hard blockages, beyond the reach of every place"
base 0d812bd,revision F (gate enables on their own clock),grt,-0.63,,0.09,0.00%,,,"worst setup after repair at global-route parasitics (mixer products); every crossing path within 0.435 ns; 63,076 decap_8 and 13,084 decap_4 (3.341 nF, 12.22 times)"
base 0d812bd,revision F (gate enables on their own clock),final,,,,0.00%,0,,"no router violation; make clock-figures: the window-copy gates 0.513 ns before cfg_log2r, every other crossing path within 0.5 ns"
base-eco 5ebb873,revision F (gate enables on their own clock),final,0.325,0.000,0.080,0.00%,0,1179008,"SIGNOFF FAIL: 29 passed, goals failed on cell area (1,179,008 um2); 8 clock gates delayed, every crossing path within 0.409 ns; 1,700 more placement repair buffers than release 1.7"
base-eco 5467f3b,revision F (gate enables on their own clock),final,0.318,0.000,0.077,0.00%,0,1154806,"SIGNOFF PASS (30 passed) from dfaa8e6 with --record; 3,165 reset ties shared and 169 idle ties removed; every crossing path within 0.413 ns; own checks pass but spare-check (wire35603 on acc1's read data 291.8 um from a cluster, signoff/pending); chains 920/921; strict antenna no marker"
base 0a4a2e9,revision G (register port latency after a reset),grt,-0.05,,0.10,0.00%,,,"worst setup after repair at global-route parasitics; 62,971 decap_8 and 13,052 decap_4 (3.336 nF, 12.20 times); spare plan of a802a47: 78 clusters, farthest logic cell 194.3 um on the placed database"
base 0a4a2e9,revision G (register port latency after a reset),final,,,,0.00%,0,,"no router violation, no antenna violation; make clock-figures: gate _190575_ 0.505 ns before clear_max_transform, delayed by the ECO"
base-eco 0a4a2e9,revision G (register port latency after a reset),final,0.480,0.000,0.083,0.00%,0,1157061,"SIGNOFF PASS (30 passed) from 700d00e with --record; 9 clock gates delayed, every crossing path within 0.406 ns; 3,184 reset ties shared, 169 idle ties removed; every own check passes (spares 78 clusters, farthest 194.3 um); chains 920/921; strict antenna no marker"
