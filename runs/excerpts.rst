..
   ==========================================================================
   excerpts.rst  Worst path and congestion of the final routed database
   ==========================================================================

=================================================
Run clk-2-eco2: worst path and congestion excerpts
=================================================

The excerpts below are copied from the reports of the whole sign-off run
on run clk-2-eco2 (``make signoff SIGNOFF_FLAGS=--record`` of commit
f966c84, ``build/signoff/zsp/timing``) and from the global route log of
run clk-2. They rebuild with ``make signoff``.

1 Worst setup path, func mode, slow corner
==========================================

The worst path is the open setup item of signoff/pending. It runs from the
idle control flop on the always-on branch into the accumulator's clk_div4
registers in one clk_in period, through two hold cells that the ECO added.
Its two clock paths show the tree: the clock mux, the root gate, the delay
cells of the root alignment, the short always-on trunk and its leaf gate on
the launch side; the mux, cg_div4 and its drive buffer, five trunk levels
and one leaf gate copy on the capture side, with no buffer below the gate.

::

    Startpoint: u_clkgen.datapath_active$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk_in)
    Endpoint: u_accum.sum_valid$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk_div4)
    Path Group: clk_div4
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                 24.9990   24.9990   clock clk_in (rise edge)
                                  0.0000   24.9990   clock source latency
         1  137.7876    0.2300    0.1995   25.1985 ^ clk_in (in)
         4   24.5582    0.1059    0.3200   25.5185 ^ u_clkgen.clock_mux.cell/X (sg13g2_mux2_2)
         1    4.3043    0.0491    0.1784   25.6969 ^ u_clkgen.cg_free_root.cell/GCLK (sg13g2_slgcp_1
         1    4.1824    0.0357    0.1372   25.8341 ^ align_434956/X (sg13g2_buf_4)
         1    2.1218    0.0324    0.1260   25.9601 ^ align_334955/X (sg13g2_buf_4)
         1    2.3633    0.0351    0.2040   26.1641 ^ align_234954/X (sg13g2_dlygate4sd1_1)
         1   19.4090    0.1353    0.2879   26.4520 ^ align_134953/X (sg13g2_dlygate4sd1_1)
         2   44.8591    0.0426    0.1658   26.6178 ^ clkbuf_0_u_clkgen.cg_free_root.gclk/X (sg13g2_b
         2   23.4921    0.0314    0.1128   26.7306 ^ clkbuf_1_1__f_u_clkgen.cg_free_root.gclk/X (sg1
         2   20.3624    0.1437    0.2259   26.9565 ^ u_clkgen.cg_free_unit.cell_clone1/GCLK (sg13g2_
                        0.1437    0.0014   26.9580 ^ u_clkgen.datapath_active$_DFF_PN0_/CLK (sg13g2_
         1   14.3046    0.1170    0.4265   27.3845 ^ u_clkgen.datapath_active$_DFF_PN0_/Q (sg13g2_sd
         2   19.6829    0.1561    0.7336   28.1181 ^ hold32444/X (sg13g2_dlygate4sd3_1)
         3   25.0286    0.1509    0.2123   28.3305 v _176851_/Y (sg13g2_inv_1)
         2   15.1439    0.1208    0.7594   29.0899 v hold33369/X (sg13g2_dlygate4sd3_1)
         3  160.1989    0.6059    0.4352   29.5251 ^ _176853_/Y (sg13g2_nand2_2)
         2    6.1511    0.1331    0.2064   29.7314 v _182035_/Y (sg13g2_inv_1)
         5  178.6432    0.4696    0.4790   30.2104 v place27128/X (sg13g2_buf_2)
         2   12.5957    0.1801    0.2967   30.5071 ^ _182046_/Y (sg13g2_nor2_2)
         1    6.6452    0.0459    0.1868   30.6939 ^ fanout31917/X (sg13g2_buf_2)
         5  131.0583    0.8282    0.6716   31.3655 ^ fanout35091/X (sg13g2_buf_1)
         2   31.9097    0.1365    0.4234   31.7889 ^ fanout31915/X (sg13g2_buf_2)
         8   99.8553    0.6301    0.5886   32.3776 ^ fanout35049/X (sg13g2_buf_1)
         2    8.0957    0.1507    0.2183   32.5959 v _182050_/Y (sg13g2_inv_1)
         1    3.6465    0.0958    0.1279   32.7238 ^ _182052_/Y (sg13g2_nor2_1)
         4  129.7691    0.4174    0.4246   33.1483 ^ fanout31908/X (sg13g2_buf_2)
         8  172.9660    1.0932    0.9867   34.1351 ^ fanout35035/X (sg13g2_buf_1)
         3   49.9480    0.1828    0.5231   34.6581 ^ fanout31906/X (sg13g2_buf_2)
         8   82.3070    0.5215    0.5274   35.1855 ^ fanout35028/X (sg13g2_buf_1)
         1    5.9960    0.0756    0.2727   35.4582 ^ _191628_/X (sg13g2_a21o_1)
                        0.0756    0.0004   35.4586 ^ u_accum.sum_valid$_DFFE_PN0P_/D (sg13g2_sdfrbpq
                                           35.4586   data arrival time

                                 33.3320   33.3320   clock clk_div4 (rise edge)
                                  0.0000   33.3320   clock source latency
         1  137.7876    0.2300    0.1805   33.5125 ^ clk_in (in)
         4   24.5582    0.1021    0.2896   33.8020 ^ u_clkgen.clock_mux.cell/X (sg13g2_mux2_2)
         1   17.4849    0.1266    0.2197   34.0217 ^ u_clkgen.cg_div4.cell/GCLK (sg13g2_slgcp_1)
         1  109.6714    0.0625    0.1556   34.1773 ^ u_clkgen.cg_div4.cell_drive/X (sg13g2_buf_16)
         2  129.6353    0.0708    0.1659   34.3432 ^ clkbuf_0_acc0.clk/X (sg13g2_buf_16)
         2  110.1310    0.0615    0.1540   34.4972 ^ clkbuf_1_0_0_acc0.clk/X (sg13g2_buf_16)
         4  181.9664    0.0917    0.1507   34.6480 ^ clkbuf_2_0_0_acc0.clk/X (sg13g2_buf_16)
         7  195.0140    0.0920    0.1824   34.8303 ^ clkbuf_4_3__f_acc0.clk/X (sg13g2_buf_16)
         7   53.0723    0.0445    0.1807   35.0111 ^ clkbuf_leaf_55_acc0.clk/X (sg13g2_buf_16)
         1    3.2571    0.0425    0.1331   35.1442 ^ u_clkgen.cg_div4_leaf_clone131/GCLK (sg13g2_slg
                        0.0425    0.0001   35.1443 ^ u_accum.sum_valid$_DFFE_PN0P_/CLK (sg13g2_sdfrb
                                 -1.0000   34.1443   clock uncertainty
                                  0.0495   34.1938   clock reconvergence pessimism
                                 -0.3329   33.8609   library setup time
                                           33.8609   data required time
    -------------------------------------------------------------------------------------
                                           33.8609   data required time
                                          -35.4586   data arrival time
    -------------------------------------------------------------------------------------
                                           -1.5976   slack (VIOLATED)

2 Global route congestion, run clk-2
====================================

Global route ended with no overflow. The clock nets are held to Metal4 and
Metal5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          377501        141667           37.53%             0 /  0 /  0
    Metal3          659068        217250           32.96%             0 /  0 /  0
    Metal4          929101        115619           12.44%             0 /  0 /  0
    Metal5         1140590        106268            9.32%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          3106260        580804           18.70%             0 /  0 /  0

