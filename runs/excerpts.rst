..
   ==========================================================================
   excerpts.rst  Worst paths and congestion of the final routed database
   ==========================================================================

==================================================
Run bal2-eco: worst paths and congestion excerpts
==================================================

The excerpts below are copied from the reports of the whole sign-off run
on run bal2-eco (``build/signoff/final/timing``) and from the global
route log of run bal2. They are short on purpose; the reports rebuild with
``make signoff``.

1 Worst setup path, func mode, slow corner
==========================================

The only setup miss runs from the NCO phase register into the cosine
table. Most of its 7 ns of logic is the table's decode, and one
``sg13g2_o21ai_1`` drives 64 fF with a 0.98 ns edge, which the ECO's
rebuffering could not split (RSZ-0075 on the buffer after it). The clock
pins arrive 3.95 and 3.45 ns after the port::

    Startpoint: u_nco.nco_phase[22]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk_in)
    Endpoint: u_nco.table_lookup.cos_value[3]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_in)
    Path Group: clk_in
    Path Type: max
                        0.0558    0.0011    3.9535 ^ u_nco.nco_phase[22]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
         5   45.8146    0.1881    0.4925    4.4460 ^ u_nco.nco_phase[22]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
         6   32.0047    0.1910    0.2622    4.7082 v _135867_/Y (sg13g2_inv_1)
         2    6.0037    0.0824    0.1204    4.8286 ^ _138378_/Y (sg13g2_nand2_1)
         7   56.1792    0.3612    0.3680    5.1967 ^ place26653/X (sg13g2_buf_1)
         3   17.7825    0.2455    0.3236    5.5203 v _139242_/Y (sg13g2_nand2_1)
         2    8.0574    0.1005    0.1410    5.6613 ^ _139244_/Y (sg13g2_inv_1)
         3   21.8679    0.1478    0.1671    5.8284 v _139246_/Y (sg13g2_nor2_1)
         2   10.8594    0.1887    0.2037    6.0321 ^ _139288_/Y (sg13g2_nor2_1)
         1    4.2150    0.1215    0.1046    6.1367 v _139290_/Y (sg13g2_nor2_1)
         1   14.8342    0.2774    0.1663    6.3030 ^ _139291_/Y (sg13g2_o21ai_1)
         1   31.2318    0.6092    0.6302    6.9332 v _139293_/Y (sg13g2_nand4_1)
         1    5.7765    0.1642    0.2758    7.2090 ^ _139308_/Y (sg13g2_a21oi_1)
         1   45.3269    0.2710    0.2011    7.4101 v _139309_/Y (sg13g2_a21oi_2)
         2   19.1285    0.0457    0.2321    7.6422 v place24838/X (sg13g2_buf_8)
         2    6.4145    0.0615    0.0786    7.7208 ^ _139311_/Y (sg13g2_nand2_1)
         2   11.2161    0.0774    0.0947    7.8155 v _139313_/Y (sg13g2_nor2_1)
         2   11.9580    0.0991    0.1208    7.9363 ^ _139315_/Y (sg13g2_nand2b_1)
         1    8.6405    0.0430    0.1749    8.1112 ^ place24454/X (sg13g2_buf_4)
         2   10.2616    0.0754    0.0814    8.1926 v _139317_/Y (sg13g2_nor2_1)
         2   14.3512    0.2109    0.2095    8.4020 ^ _139319_/Y (sg13g2_nor2_1)
         6   34.6096    0.1261    0.2679    8.6699 ^ place24377/X (sg13g2_buf_2)
         1    4.4512    0.0772    0.1167    8.7866 v _140474_/Y (sg13g2_nand2_1)
         1   63.8065    0.9792    0.8253    9.6119 ^ _140502_/Y (sg13g2_o21ai_1)
         2    8.0957    0.0867    0.4507   10.0626 ^ place24350/X (sg13g2_buf_4)
         2   11.7312    0.1929    0.2369   10.2995 v _140504_/Y (sg13g2_nand3_1)
         2    8.6693    0.0623    0.1936   10.4930 v place24309/X (sg13g2_buf_1)
         2   10.2643    0.1265    0.2021   10.6952 v _140651_/Y (sg13g2_xnor2_1)
         1    3.7979    0.1995    0.2374   10.9326 ^ _140784_/Y (sg13g2_a221oi_1)
         1   17.5122    0.2327    0.2516   11.1842 v _140786_/Y (sg13g2_o21ai_1)
         1   35.6734    0.0716    0.2403   11.4245 v place24279/X (sg13g2_buf_4)
                        0.0719    0.0039   11.4284 v u_nco.table_lookup.cos_value[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           11.4284   data arrival time
       ...
                        0.0546    0.0007   11.7811 ^ u_nco.table_lookup.cos_value[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   11.5311   clock uncertainty
                                  0.1869   11.7180   clock reconvergence pessimism
                                 -0.3479   11.3701   library setup time
                                           -0.0583   slack (VIOLATED)

2 Worst hold paths, shift mode, fast corner
===========================================

Two scan inputs miss hold into the first flop of their chains, by
0.027 ns at worst (``scan_in[4]`` to ``u_framebuf.read_low[18]``). The
input delay counts from the mean arrival of scan_clk at the registers.
The flow's repair, with both corners loaded in one session, read +0.08 ns
on the same path.

3 Congestion at global route
============================

Global routing of run bal2 ended without overflow. The usage per layer
is given below, as the router reported it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          375489        140463           37.41%             0 /  0 /  0
    Metal3          657268        216701           32.97%             0 /  0 /  0
    Metal4          925548         97695           10.56%             0 /  0 /  0
    Metal5         1136679         91470            8.05%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          3094984        546329           17.65%             0 /  0 /  0

Global routing estimated 5.3 million um of wire. Detailed routing of run
bal2 ended with no violation, and so did the ECO's routing of the changed
nets.
