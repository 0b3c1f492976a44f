..
   ==========================================================================
   excerpts.rst  Worst paths and congestion of the final routed database
   ==========================================================================

==================================================
Run full-5-eco: worst paths and congestion excerpts
==================================================

The excerpts below are copied from the reports of the whole sign-off run
on run full-5-eco (``build/signoff/zsp-eco/timing``, commit a953a09) and
from the global route log of run full-5. They are short on purpose; the
reports rebuild with ``make signoff-eco``.

1 Worst setup path, func mode, slow corner
==========================================

The worst path runs from the NCO phase register into the sine table, with
0.219 ns to spare. Its 7 ns of logic is the table's decode. The launch
clock shows the tree's structure: the clock mux, the root gate cg_in with
its drive buffer, the unit gate cg_nco, a gate that synthesis inferred, and
then 11 balance buffers that bring this register to the latest arrival::

    Startpoint: u_nco.nco_phase[23]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk_in)
    Endpoint: u_nco.table_lookup.sin_value[12]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_in)
    Path Group: clk_in
    Path Type: max
    ...
                                  0.0000    0.0000   clock clk_in (rise edge)
                                  0.0000    0.0000   clock source latency
         2  111.6024    0.1899    0.1663    0.1663 ^ clk_in (in)
         1   28.3971    0.1162    0.3124    0.4787 ^ u_clkgen.clock_mux.cell/X (sg13g2_mux2_2)
         2   54.5186    0.0448    0.1618    0.6404 ^ clkbuf_0_u_clkgen.cg_div2.clk/X (sg13g2_buf_16)
         2   18.9824    0.0298    0.1114    0.7519 ^ clkbuf_1_0__f_u_clkgen.cg_div2.clk/X (sg13g2_buf_16)
         1   22.6685    0.1572    0.2346    0.9864 ^ u_clkgen.cg_in.cell/GCLK (sg13g2_slgcp_1)
         1   82.1814    0.0549    0.1835    1.1699 ^ u_clkgen.cg_in.cell_drive/X (sg13g2_buf_16)
         2   48.5398    0.0407    0.1473    1.3172 ^ clkbuf_0_cg_integrator.clk/X (sg13g2_buf_16)
         1   61.7944    0.0441    0.1194    1.4366 ^ clkbuf_1_0_0_cg_integrator.clk/X (sg13g2_buf_16)
         3  167.8370    0.0854    0.1526    1.5891 ^ clkbuf_1_0_1_cg_integrator.clk/X (sg13g2_buf_16)
         1   16.9404    0.1232    0.2491    1.8382 ^ cg_nco.cell/GCLK (sg13g2_slgcp_1)
         2  194.6417    0.0831    0.1746    2.0128 ^ cg_nco.cell_drive/X (sg13g2_buf_16)
         2   41.6270    0.0409    0.2009    2.2137 ^ clkbuf_0_cg_nco.gclk/X (sg13g2_buf_16)
         1    6.3005    0.0251    0.1048    2.3185 ^ clkbuf_1_0__f_cg_nco.gclk/X (sg13g2_buf_16)
         1   16.9382    0.1227    0.2034    2.5219 ^ _190056_/GCLK (sg13g2_slgcp_1)
         1   29.9521    0.0370    0.1544    2.6764 ^ _190056__drive/X (sg13g2_buf_16)
         8  164.1547    0.0840    0.1430    2.8194 ^ clkbuf_0__094023_/X (sg13g2_buf_16)
         1    5.2192    0.0265    0.1492    2.9685 ^ clkbuf_3_6__f__094023_/X (sg13g2_buf_16)
         1    4.1389    0.0351    0.1231    3.0916 ^ balance_602038005/X (sg13g2_buf_4)
         1    3.7783    0.0348    0.1278    3.2194 ^ balance_602138006/X (sg13g2_buf_4)
         1    7.0834    0.0393    0.1320    3.3514 ^ balance_602238007/X (sg13g2_buf_4)
         1    4.4253    0.0358    0.1317    3.4831 ^ balance_602338008/X (sg13g2_buf_4)
         1    5.1803    0.0367    0.1301    3.6132 ^ balance_602438009/X (sg13g2_buf_4)
         1    6.8365    0.0390    0.1329    3.7461 ^ balance_602538010/X (sg13g2_buf_4)
         1    8.0444    0.0407    0.1362    3.8823 ^ balance_602638011/X (sg13g2_buf_4)
         1    8.4436    0.0413    0.1380    4.0203 ^ balance_602738012/X (sg13g2_buf_4)
         1    8.5392    0.0414    0.1385    4.1588 ^ balance_602838013/X (sg13g2_buf_4)
         1    4.9446    0.0365    0.1337    4.2925 ^ balance_602938014/X (sg13g2_buf_4)
         4   15.5866    0.0507    0.1444    4.4370 ^ balance_897240957/X (sg13g2_buf_4)
                        0.0507    0.0009    4.4379 ^ u_nco.nco_phase[23]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         5   30.4105    0.2079    0.4617    4.8996 ^ u_nco.nco_phase[23]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         7   72.5346    0.2385    0.3526    5.2522 ^ place28108/X (sg13g2_buf_2)
         6   31.8975    0.1192    0.2815    5.5338 ^ place28107/X (sg13g2_buf_2)
         3   17.7902    0.2418    0.2269    5.7607 v _141736_/Y (sg13g2_nand2_1)
         8   52.3405    0.2760    0.3831    6.1438 v place27769/X (sg13g2_buf_1)
         8   57.9301    0.1627    0.3380    6.4818 v place27768/X (sg13g2_buf_2)
         3   16.1942    0.2523    0.2691    6.7509 ^ _142323_/Y (sg13g2_nor2_1)
         4   25.4998    0.1969    0.2727    7.0236 v _142329_/Y (sg13g2_nor2_1)
         2   15.6147    0.1561    0.1879    7.2114 ^ _142331_/Y (sg13g2_nand2_1)
         1   30.0516    0.4545    0.4431    7.6545 v _142335_/Y (sg13g2_nand3_1)
         1    4.8903    0.1309    0.1777    7.8322 ^ _142350_/Y (sg13g2_nand3_1)
         1    3.4580    0.1092    0.1307    7.9629 v _142365_/Y (sg13g2_a21oi_1)
         1   16.7854    0.1352    0.1612    8.1240 ^ _142366_/Y (sg13g2_nand2_1)
         2   22.8916    0.2360    0.2691    8.3931 v _142438_/Y (sg13g2_nand2_1)
         2    7.1013    0.1475    0.1924    8.5856 ^ _142566_/Y (sg13g2_nor2b_1)
         2    7.8522    0.0707    0.2017    8.7872 ^ _142676_/X (sg13g2_and2_1)
         2    5.8467    0.1136    0.1045    8.8917 v _142749_/Y (sg13g2_nand2_1)
         2    7.0168    0.1398    0.1511    9.0428 ^ _142751_/Y (sg13g2_nor2_1)
         2    9.3314    0.1419    0.1584    9.2011 v _142827_/Y (sg13g2_nand2_1)
         3   20.3045    0.1652    0.1990    9.4001 ^ _142829_/Y (sg13g2_nor2_2)
         2    5.7970    0.0916    0.1087    9.5088 v _142859_/Y (sg13g2_nor2_1)
         4   15.6866    0.0938    0.1824    9.6913 v place25068/X (sg13g2_buf_1)
         4   17.1352    0.1249    0.1453    9.8365 ^ _142914_/Y (sg13g2_inv_1)
         2    7.6496    0.0457    0.1658   10.0023 ^ place25043/X (sg13g2_buf_2)
         2   11.9229    0.1979    0.1987   10.2010 v _142954_/Y (sg13g2_nand3_1)
         1    3.9090    0.0414    0.1744   10.3754 v place25015/X (sg13g2_buf_1)
         1   25.5641    0.2037    0.1749   10.5503 ^ _142960_/Y (sg13g2_nand3_1)
         1   44.2605    0.6223    0.6164   11.1667 v _143003_/Y (sg13g2_nand3_1)
         1   23.1268    0.0740    0.3362   11.5030 v place24913/X (sg13g2_buf_4)
                        0.0740    0.0029   11.5059 v u_nco.table_lookup.sin_value[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           11.5059   data arrival time
        ...
                                 -0.2500   11.8751   clock uncertainty
                                 -0.3432   11.7247   library setup time
                                           11.7247   data required time
                                            0.2188   slack (MET)

2 Worst hold path, func mode, fast corner
=========================================

The worst hold endpoint is an SRAM data input of the frame buffer, behind
a delay cell that the ECO's hold repair put there (slack +0.069 ns)::

    Startpoint: u_framebuf.held_data[0]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk_div2)
    Endpoint: frame1.macro (rising edge-triggered flip-flop clocked by clk_div2)
                        0.0366    0.0021    1.7113 ^ u_framebuf.held_data[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         2   17.5032    0.0579    0.1532    1.8645 ^ u_framebuf.held_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         2   24.8169    0.0745    0.2939    2.1584 ^ hold42435/X (sg13g2_dlygate4sd3_1)
                                            2.2541   data arrival time
                                  0.3756    2.1852   library hold time
                                           -2.2541   data arrival time
                                            0.0689   slack (MET)

3 Congestion at global route
============================

Run full-5's global route, after its timing repair, with the adjustments of
``flow/scripts/fastroute.tcl``. No layer overflows, and Metal2 and Metal3
carry most of the demand::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          377501        144017           38.15%             0 /  0 /  0
    Metal3          659068        226063           34.30%             0 /  0 /  0
    Metal4          929101        108597           11.69%             0 /  0 /  0
    Metal5         1140590        102544            8.99%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          3106260        581221           18.71%             0 /  0 /  0
    
