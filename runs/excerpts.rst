..
   ==========================================================================
   excerpts.rst  Worst path and congestion of the final routed database
   ==========================================================================

=================================================
Run clk-3-eco4: worst path and congestion excerpts
=================================================

The excerpts below are copied from the reports of the whole sign-off run
on run clk-3-eco4 (``make signoff SIGNOFF_FLAGS=--record`` of commit
dccc98d, ``build/signoff/zsp/timing``) and from the global route log of
run clk-3. They rebuild with ``make signoff``.

1 Worst setup path, func mode, slow corner
==========================================

The worst path runs from the readout FIFO's read pointer through the
read multiplexer into the spec_power register, within clk_in. Its data
path still carries three hold cells of the ECO (hold34693, hold34882 and
hold34694) and the sg13g2_buf_1 repeaters of placement, and it meets setup
with 0.31 ns. The two clock paths show the tree: the clock mux, the root
gate cg_in and its drive buffer, six trunk levels, and one leaf gate copy
with no buffer below it.

::

    Startpoint: u_readout.readout_fifo.rd_pointer[0]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk_in)
    Endpoint: u_readout.spec_power[24]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk_in)
    Path Group: clk_in
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_in (rise edge)
                                  0.0000    0.0000   clock source latency
         1  131.3300    0.2197    0.1920    0.1920 ^ clk_in (in)
         4   23.4117    0.1030    0.3124    0.5044 ^ u_clkgen.clock_mux.cell/X (sg13g2_mux2_2)
         1   16.8937    0.1228    0.2405    0.7449 ^ u_clkgen.cg_in.cell/GCLK (sg13g2_slgcp_1)
         1   68.1409    0.0489    0.1634    0.9083 ^ u_clkgen.cg_in.cell_drive/X (sg13g2_buf_16)
         2   62.2406    0.0441    0.1405    1.0487 ^ clkbuf_0_clk_in_root/X (sg13g2_buf_16)
         2  107.4341    0.0606    0.1453    1.1940 ^ clkbuf_1_1_0_clk_in_root/X (sg13g2_buf_16)
         2  113.7028    0.0637    0.1659    1.3599 ^ clkbuf_2_2_0_clk_in_root/X (sg13g2_buf_16)
         4  129.7949    0.0671    0.1671    1.5270 ^ clkbuf_3_5_0_clk_in_root/X (sg13g2_buf_16)
         4  263.8711    0.0959    0.1958    1.7229 ^ clkbuf_5_22_0_clk_in_root/X (sg13g2_buf_16)
         3   32.7412    0.0457    0.3361    2.0590 ^ clkbuf_leaf_97_clk_in_root/X (sg13g2_buf_16)
         2   22.2828    0.1555    0.2430    2.3020 ^ _190900__clone17/GCLK (sg13g2_slgcp_1)
                        0.1555    0.0013    2.3033 ^ u_readout.readout_fifo.rd_pointer[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         8   51.2642    0.2746    0.5906    2.8939 v u_readout.readout_fifo.rd_pointer[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         2   67.7942    0.1162    0.2899    3.1838 v place28629/X (sg13g2_buf_4)
         8   58.9673    0.3084    0.3743    3.5581 v place28628/X (sg13g2_buf_1)
         7  106.1168    0.2840    0.4396    3.9977 v place28617/X (sg13g2_buf_2)
         8   51.2318    0.2697    0.4017    4.3994 v place28616/X (sg13g2_buf_1)
         3   16.0741    0.2639    0.3136    4.7130 ^ _133867_/Y (sg13g2_nor2_1)
         7   49.8781    0.3227    0.4062    5.1193 ^ place27336/X (sg13g2_buf_1)
         8   68.7738    0.2275    0.3946    5.5138 ^ place27328/X (sg13g2_buf_2)
         7   49.7247    0.3211    0.4077    5.9215 ^ place27324/X (sg13g2_buf_1)
         8   66.6407    0.4268    0.5037    6.4252 ^ place27323/X (sg13g2_buf_1)
         8   59.4732    0.3828    0.5032    6.9284 ^ place27322/X (sg13g2_buf_1)
         1    3.0744    0.1415    0.2017    7.1302 v _134493_/Y (sg13g2_a21oi_1)
         1    5.9249    0.0714    0.6995    7.8296 v hold34693/X (sg13g2_dlygate4sd3_1)
         1    1.6365    0.0663    0.0724    7.9020 ^ _134496_/Y (sg13g2_nand3_1)
         1    2.8810    0.0563    0.6056    8.5076 ^ hold34882/X (sg13g2_dlygate4sd3_1)
         1    6.0762    0.0733    0.6181    9.1257 ^ hold34694/X (sg13g2_dlygate4sd3_1)
         1   19.6947    0.3562    0.3085    9.4342 v _134499_/Y (sg13g2_nand3_1)
         1    7.5623    0.1239    0.1901    9.6243 ^ _134501_/Y (sg13g2_nand2_1)
                        0.1239    0.0005    9.6249 ^ u_readout.spec_power[24]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                            9.6249   data arrival time

                                  8.3330    8.3330   clock clk_in (rise edge)
                                  0.0000    8.3330   clock source latency
         1  131.3300    0.2197    0.1737    8.5067 ^ clk_in (in)
         4   23.4117    0.0986    0.2826    8.7893 ^ u_clkgen.clock_mux.cell/X (sg13g2_mux2_2)
         1   16.8937    0.1228    0.2160    9.0054 ^ u_clkgen.cg_in.cell/GCLK (sg13g2_slgcp_1)
         1   68.1409    0.0489    0.1478    9.1531 ^ u_clkgen.cg_in.cell_drive/X (sg13g2_buf_16)
         2   62.2406    0.0441    0.1271    9.2802 ^ clkbuf_0_clk_in_root/X (sg13g2_buf_16)
         2  107.4341    0.0606    0.1315    9.4117 ^ clkbuf_1_1_0_clk_in_root/X (sg13g2_buf_16)
         2  113.7028    0.0637    0.1501    9.5618 ^ clkbuf_2_2_0_clk_in_root/X (sg13g2_buf_16)
         4  129.7949    0.0671    0.1512    9.7130 ^ clkbuf_3_5_0_clk_in_root/X (sg13g2_buf_16)
         4  263.8711    0.0959    0.1772    9.8902 ^ clkbuf_5_22_0_clk_in_root/X (sg13g2_buf_16)
         4   41.2388    0.0484    0.3064   10.1965 ^ clkbuf_leaf_98_clk_in_root/X (sg13g2_buf_16)
         2    9.6535    0.0789    0.1642   10.3608 ^ _190900__clone24/GCLK (sg13g2_slgcp_1)
                        0.0789    0.0006   10.3613 ^ u_readout.spec_power[24]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.1113   clock uncertainty
                                  0.1657   10.2770   clock reconvergence pessimism
                                 -0.3424    9.9346   library setup time
                                            9.9346   data required time
    -------------------------------------------------------------------------------------
                                            9.9346   data required time
                                           -9.6249   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3097   slack (MET)

2 Global route congestion, run clk-3
====================================

Global route ended with no overflow. The clock nets are held to Metal4 and
Metal5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          377501        144189           38.20%             0 /  0 /  0
    Metal3          659068        223561           33.92%             0 /  0 /  0
    Metal4          929101        119099           12.82%             0 /  0 /  0
    Metal5         1140590        109956            9.64%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          3106260        596805           19.21%             0 /  0 /  0
