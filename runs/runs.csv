run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
stub-1,stub,floorplan,,,,,,,MPL-0065: the stock macro placer refused the keep-out blockages
stub-2,stub,floorplan,,,,,,,PDN-0110: Metal5 straps touching only the ends of the macros' supply pins
stub-3,stub,place,,,,,,,check_flow: open supply pins of repair buffers and open scan data pins
base-1,CIC order 4,place,-2.159,-159.638,-0.230,13.55%,,1184079,clk_in WNS; clock mux placed at the clk_in pin; early sign-off failed sdc and exceptions
base-2,CIC order 3,place,-1.174,-18.846,-0.231,11.93%,,1099015,clk_in WNS; clock root fixed at the spine; early sign-off passed
base-3,CIC order 3,place,-1.689,-46.589,-0.231,12.06%,,1096948,clk_in WNS; clk_div4 -0.537 ns; early sign-off and every own check passed
base-4,CIC order 3,place,-1.259,-36.349,-0.232,14.32%,,1095283,clk_in WNS; clk_div4 -0.042 ns; the cold CI run of the integrated RTL with a passing bench, 11 min 36 s
base-5,CIC order 3,place,-1.647,-46.971,-0.233,,,,clk_in WNS; prefix adders and load-select copies (d7fd40c); clk_div4 +0.642 ns after registered status
abcdelay,CIC order 3,place,-2.318,-111.140,-0.228,,,,clk_in WNS; ABC delay script on base-5: mixer multipliers worst; not kept
base-6,CIC order 3,place,-2.149,-72.110,-0.231,,,,clk_in WNS; zero-select copies (216d2ef) merged by synthesis; nco_load fanout 2.4 ns then a carry chain
base-7,CIC order 3,place,-0.906,-20.384,-0.230,,,,clk_in WNS; kit-cell Kogge-Stone adders (ea668a3): integrators fixed, mixer multipliers worst; 62,329 cells
base-8,CIC order 3,place,0.266,0.000,-0.229,,,,all clocks met at placement: clk_div2 +1.511 clk_div4 +0.875 scan_clk +24.145; mixer partial products; 62,091 cells; utilization 55.01%
