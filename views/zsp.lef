# Abstract of zsp, written by make views
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO zsp
  FOREIGN zsp 0 0 ;
  CLASS BLOCK ;
  SIZE 3160.8 BY 2241.54 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1581.5 0 1581.7 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1579.58 0 1579.78 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1571.9 0 1572.1 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1574.78 0 1574.98 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1576.7 0 1576.9 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1583.42 0 1583.62 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2252.54 0 2252.74 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2290.94 0 2291.14 0.72 ;
    END
  END scan_out[7]
  PIN clk_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1588.65 0 1588.95 1 ;
    END
  END clk_in
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  637.82 2240.82 638.02 2241.54 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  650.3 2240.82 650.5 2241.54 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  673.34 2240.82 673.54 2241.54 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  687.74 2240.82 687.94 2241.54 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  681.02 2240.82 681.22 2241.54 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  651.26 2240.82 651.46 2241.54 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  706.94 2240.82 707.14 2241.54 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  691.58 2240.82 691.78 2241.54 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  663.74 2240.82 663.94 2241.54 ;
    END
  END reg_addr[7]
  PIN reg_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  642.62 2240.82 642.82 2241.54 ;
    END
  END reg_irq
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  698.3 2240.82 698.5 2241.54 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  670.46 2240.82 670.66 2241.54 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  702.14 2240.82 702.34 2241.54 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  649.34 2240.82 649.54 2241.54 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  669.5 2240.82 669.7 2241.54 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  683.9 2240.82 684.1 2241.54 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  672.38 2240.82 672.58 2241.54 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  648.38 2240.82 648.58 2241.54 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  699.26 2240.82 699.46 2241.54 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  701.18 2240.82 701.38 2241.54 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  639.74 2240.82 639.94 2241.54 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  681.98 2240.82 682.18 2241.54 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  705.98 2240.82 706.18 2241.54 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  647.42 2240.82 647.62 2241.54 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  705.02 2240.82 705.22 2241.54 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  682.94 2240.82 683.14 2241.54 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  665.66 2240.82 665.86 2241.54 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  641.66 2240.82 641.86 2241.54 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  646.46 2240.82 646.66 2241.54 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  664.7 2240.82 664.9 2241.54 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  685.82 2240.82 686.02 2241.54 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  695.42 2240.82 695.62 2241.54 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  645.5 2240.82 645.7 2241.54 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  678.14 2240.82 678.34 2241.54 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  704.06 2240.82 704.26 2241.54 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  662.78 2240.82 662.98 2241.54 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  686.78 2240.82 686.98 2241.54 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  689.66 2240.82 689.86 2241.54 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  661.82 2240.82 662.02 2241.54 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  676.22 2240.82 676.42 2241.54 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  703.1 2240.82 703.3 2241.54 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  660.86 2240.82 661.06 2241.54 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  708.86 2240.82 709.06 2241.54 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  640.7 2240.82 640.9 2241.54 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  659.9 2240.82 660.1 2241.54 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  688.7 2240.82 688.9 2241.54 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  680.06 2240.82 680.26 2241.54 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  658.94 2240.82 659.14 2241.54 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  696.38 2240.82 696.58 2241.54 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  679.1 2240.82 679.3 2241.54 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  700.22 2240.82 700.42 2241.54 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  657.98 2240.82 658.18 2241.54 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  644.54 2240.82 644.74 2241.54 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  684.86 2240.82 685.06 2241.54 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  657.02 2240.82 657.22 2241.54 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  656.06 2240.82 656.26 2241.54 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  694.46 2240.82 694.66 2241.54 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  667.58 2240.82 667.78 2241.54 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  693.5 2240.82 693.7 2241.54 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  652.22 2240.82 652.42 2241.54 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  675.26 2240.82 675.46 2241.54 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  643.58 2240.82 643.78 2241.54 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  707.9 2240.82 708.1 2241.54 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  655.1 2240.82 655.3 2241.54 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  697.34 2240.82 697.54 2241.54 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  668.54 2240.82 668.74 2241.54 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  692.54 2240.82 692.74 2241.54 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  654.14 2240.82 654.34 2241.54 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  690.62 2240.82 690.82 2241.54 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  677.18 2240.82 677.38 2241.54 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  709.82 2240.82 710.02 2241.54 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  653.18 2240.82 653.38 2241.54 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  671.42 2240.82 671.62 2241.54 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  666.62 2240.82 666.82 2241.54 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  638.78 2240.82 638.98 2241.54 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  674.3 2240.82 674.5 2241.54 ;
    END
  END reg_write
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1618.94 0 1619.14 0.72 ;
    END
  END rst_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1577.66 0 1577.86 0.72 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1582.46 0 1582.66 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1573.82 0 1574.02 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1572.86 0 1573.06 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1578.62 0 1578.82 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1580.54 0 1580.74 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1575.74 0 1575.94 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1570.94 0 1571.14 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1819.58 0 1819.78 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2291.9 0 2292.1 0.72 ;
    END
  END scan_in[7]
  PIN smp_chan[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 737 0.72 737.2 ;
    END
  END smp_chan[0]
  PIN smp_chan[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 730.28 0.72 730.48 ;
    END
  END smp_chan[1]
  PIN smp_chan[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 735.32 0.72 735.52 ;
    END
  END smp_chan[2]
  PIN smp_chan[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 739.52 0.72 739.72 ;
    END
  END smp_chan[3]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 280.04 0.72 280.24 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 330.44 0.72 330.64 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 281.72 0.72 281.92 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 332.12 0.72 332.32 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 301.88 0.72 302.08 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 283.4 0.72 283.6 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 309.44 0.72 309.64 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 280.88 0.72 281.08 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 307.76 0.72 307.96 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 264.92 0.72 265.12 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 294.32 0.72 294.52 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 343.88 0.72 344.08 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 324.56 0.72 324.76 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 293.48 0.72 293.68 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 322.04 0.72 322.24 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 289.28 0.72 289.48 ;
    END
  END smp_data[23]
  PIN smp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 311.12 0.72 311.32 ;
    END
  END smp_data[24]
  PIN smp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 314.48 0.72 314.68 ;
    END
  END smp_data[25]
  PIN smp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 264.08 0.72 264.28 ;
    END
  END smp_data[26]
  PIN smp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 292.64 0.72 292.84 ;
    END
  END smp_data[27]
  PIN smp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 312.8 0.72 313 ;
    END
  END smp_data[28]
  PIN smp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 291.8 0.72 292 ;
    END
  END smp_data[29]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 342.2 0.72 342.4 ;
    END
  END smp_data[2]
  PIN smp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 259.04 0.72 259.24 ;
    END
  END smp_data[30]
  PIN smp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 295.16 0.72 295.36 ;
    END
  END smp_data[31]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 265.76 0.72 265.96 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 311.96 0.72 312.16 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 296 0.72 296.2 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 303.56 0.72 303.76 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 341.36 0.72 341.56 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 263.24 0.72 263.44 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 310.28 0.72 310.48 ;
    END
  END smp_data[9]
  PIN smp_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 819.32 0.72 819.52 ;
    END
  END smp_sync
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 731.12 0.72 731.32 ;
    END
  END smp_valid
  PIN spec_bin[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1024.28 3160.8 1024.48 ;
    END
  END spec_bin[0]
  PIN spec_bin[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 891.56 3160.8 891.76 ;
    END
  END spec_bin[1]
  PIN spec_bin[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 886.52 3160.8 886.72 ;
    END
  END spec_bin[2]
  PIN spec_bin[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 890.72 3160.8 890.92 ;
    END
  END spec_bin[3]
  PIN spec_bin[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 878.96 3160.8 879.16 ;
    END
  END spec_bin[4]
  PIN spec_bin[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 887.36 3160.8 887.56 ;
    END
  END spec_bin[5]
  PIN spec_bin[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 933.56 3160.8 933.76 ;
    END
  END spec_bin[6]
  PIN spec_bin[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 894.08 3160.8 894.28 ;
    END
  END spec_bin[7]
  PIN spec_bin[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 883.16 3160.8 883.36 ;
    END
  END spec_bin[8]
  PIN spec_bin[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 903.32 3160.8 903.52 ;
    END
  END spec_bin[9]
  PIN spec_power[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 957.08 3160.8 957.28 ;
    END
  END spec_power[0]
  PIN spec_power[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 957.92 3160.8 958.12 ;
    END
  END spec_power[10]
  PIN spec_power[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1011.68 3160.8 1011.88 ;
    END
  END spec_power[11]
  PIN spec_power[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 962.96 3160.8 963.16 ;
    END
  END spec_power[12]
  PIN spec_power[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 990.68 3160.8 990.88 ;
    END
  END spec_power[13]
  PIN spec_power[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1025.12 3160.8 1025.32 ;
    END
  END spec_power[14]
  PIN spec_power[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1006.64 3160.8 1006.84 ;
    END
  END spec_power[15]
  PIN spec_power[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 922.64 3160.8 922.84 ;
    END
  END spec_power[16]
  PIN spec_power[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 969.68 3160.8 969.88 ;
    END
  END spec_power[17]
  PIN spec_power[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 876.44 3160.8 876.64 ;
    END
  END spec_power[18]
  PIN spec_power[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 959.6 3160.8 959.8 ;
    END
  END spec_power[19]
  PIN spec_power[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1007.48 3160.8 1007.68 ;
    END
  END spec_power[1]
  PIN spec_power[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1016.72 3160.8 1016.92 ;
    END
  END spec_power[20]
  PIN spec_power[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1020.08 3160.8 1020.28 ;
    END
  END spec_power[21]
  PIN spec_power[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 875.6 3160.8 875.8 ;
    END
  END spec_power[22]
  PIN spec_power[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 882.32 3160.8 882.52 ;
    END
  END spec_power[23]
  PIN spec_power[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 921.8 3160.8 922 ;
    END
  END spec_power[24]
  PIN spec_power[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 920.96 3160.8 921.16 ;
    END
  END spec_power[25]
  PIN spec_power[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1008.32 3160.8 1008.52 ;
    END
  END spec_power[26]
  PIN spec_power[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1020.92 3160.8 1021.12 ;
    END
  END spec_power[27]
  PIN spec_power[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1025.96 3160.8 1026.16 ;
    END
  END spec_power[28]
  PIN spec_power[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 952.04 3160.8 952.24 ;
    END
  END spec_power[29]
  PIN spec_power[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1026.8 3160.8 1027 ;
    END
  END spec_power[2]
  PIN spec_power[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 965.48 3160.8 965.68 ;
    END
  END spec_power[30]
  PIN spec_power[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 966.32 3160.8 966.52 ;
    END
  END spec_power[31]
  PIN spec_power[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1010 3160.8 1010.2 ;
    END
  END spec_power[3]
  PIN spec_power[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 1018.4 3160.8 1018.6 ;
    END
  END spec_power[4]
  PIN spec_power[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 989.84 3160.8 990.04 ;
    END
  END spec_power[5]
  PIN spec_power[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 906.68 3160.8 906.88 ;
    END
  END spec_power[6]
  PIN spec_power[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 991.52 3160.8 991.72 ;
    END
  END spec_power[7]
  PIN spec_power[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 879.8 3160.8 880 ;
    END
  END spec_power[8]
  PIN spec_power[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 967.16 3160.8 967.36 ;
    END
  END spec_power[9]
  PIN spec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 918.44 3160.8 918.64 ;
    END
  END spec_ready
  PIN spec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 923.48 3160.8 923.68 ;
    END
  END spec_valid
  PIN spec_window[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 956.24 3160.8 956.44 ;
    END
  END spec_window[0]
  PIN spec_window[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 925.16 3160.8 925.36 ;
    END
  END spec_window[1]
  PIN spec_window[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3160.08 953.72 3160.8 953.92 ;
    END
  END spec_window[2]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3146.76 6.93 3148.96 643.23 ;
        RECT  2316.84 1602.09 2319.04 1830.15 ;
        RECT  720.84 6.93 723.04 234.99 ;
        RECT  9.48 899.01 11.68 1198.48 ;
        RECT  3146.76 1598.72 3148.96 2234.2 ;
        RECT  2316.84 415.17 2319.04 643.23 ;
        RECT  9.48 6.93 11.68 234.99 ;
        RECT  3119.78 2239.9 3121.98 2241.54 ;
        RECT  3119.78 0 3121.98 1.64 ;
        RECT  3119.78 0 3121.98 2241.54 ;
        RECT  3044.18 2239.9 3046.38 2241.54 ;
        RECT  3044.18 0 3046.38 1.64 ;
        RECT  3044.18 0 3046.38 2241.54 ;
        RECT  2968.58 2239.9 2970.78 2241.54 ;
        RECT  2968.58 0 2970.78 1.64 ;
        RECT  2968.58 0 2970.78 2241.54 ;
        RECT  2892.98 2239.9 2895.18 2241.54 ;
        RECT  2892.98 0 2895.18 1.64 ;
        RECT  2892.98 0 2895.18 2241.54 ;
        RECT  2817.38 2239.9 2819.58 2241.54 ;
        RECT  2817.38 0 2819.58 1.64 ;
        RECT  2817.38 0 2819.58 2241.54 ;
        RECT  2741.78 2239.9 2743.98 2241.54 ;
        RECT  2741.78 0 2743.98 1.64 ;
        RECT  2741.78 0 2743.98 2241.54 ;
        RECT  2666.18 2239.9 2668.38 2241.54 ;
        RECT  2666.18 0 2668.38 1.64 ;
        RECT  2666.18 0 2668.38 2241.54 ;
        RECT  2590.58 2239.9 2592.78 2241.54 ;
        RECT  2590.58 0 2592.78 1.64 ;
        RECT  2590.58 0 2592.78 2241.54 ;
        RECT  2514.98 2239.9 2517.18 2241.54 ;
        RECT  2514.98 0 2517.18 1.64 ;
        RECT  2514.98 0 2517.18 2241.54 ;
        RECT  2439.38 2239.9 2441.58 2241.54 ;
        RECT  2439.38 0 2441.58 1.64 ;
        RECT  2439.38 0 2441.58 2241.54 ;
        RECT  2363.78 2239.9 2365.98 2241.54 ;
        RECT  2363.78 0 2365.98 1.64 ;
        RECT  2363.78 0 2365.98 2241.54 ;
        RECT  2288.18 2239.9 2290.38 2241.54 ;
        RECT  2288.18 0 2290.38 1.64 ;
        RECT  2288.18 0 2290.38 2241.54 ;
        RECT  2212.58 2239.9 2214.78 2241.54 ;
        RECT  2212.58 0 2214.78 1.64 ;
        RECT  2212.58 0 2214.78 2241.54 ;
        RECT  2136.98 2239.9 2139.18 2241.54 ;
        RECT  2136.98 0 2139.18 1.64 ;
        RECT  2136.98 0 2139.18 2241.54 ;
        RECT  2061.38 2239.9 2063.58 2241.54 ;
        RECT  2061.38 0 2063.58 1.64 ;
        RECT  2061.38 0 2063.58 2241.54 ;
        RECT  1985.78 2239.9 1987.98 2241.54 ;
        RECT  1985.78 0 1987.98 1.64 ;
        RECT  1985.78 0 1987.98 2241.54 ;
        RECT  1910.18 2239.9 1912.38 2241.54 ;
        RECT  1910.18 0 1912.38 1.64 ;
        RECT  1910.18 0 1912.38 2241.54 ;
        RECT  1834.58 2239.9 1836.78 2241.54 ;
        RECT  1834.58 0 1836.78 1.64 ;
        RECT  1834.58 0 1836.78 2241.54 ;
        RECT  1758.98 2239.9 1761.18 2241.54 ;
        RECT  1758.98 0 1761.18 1.64 ;
        RECT  1758.98 0 1761.18 2241.54 ;
        RECT  1683.38 2239.9 1685.58 2241.54 ;
        RECT  1683.38 0 1685.58 1.64 ;
        RECT  1683.38 0 1685.58 2241.54 ;
        RECT  1607.78 2239.9 1609.98 2241.54 ;
        RECT  1607.78 0 1609.98 1.64 ;
        RECT  1607.78 0 1609.98 2241.54 ;
        RECT  1532.18 2239.9 1534.38 2241.54 ;
        RECT  1532.18 0 1534.38 1.64 ;
        RECT  1532.18 0 1534.38 2241.54 ;
        RECT  1456.58 2239.9 1458.78 2241.54 ;
        RECT  1456.58 0 1458.78 1.64 ;
        RECT  1456.58 0 1458.78 2241.54 ;
        RECT  1380.98 2239.9 1383.18 2241.54 ;
        RECT  1380.98 0 1383.18 1.64 ;
        RECT  1380.98 0 1383.18 2241.54 ;
        RECT  1305.38 2239.9 1307.58 2241.54 ;
        RECT  1305.38 0 1307.58 1.64 ;
        RECT  1305.38 0 1307.58 2241.54 ;
        RECT  1229.78 2239.9 1231.98 2241.54 ;
        RECT  1229.78 0 1231.98 1.64 ;
        RECT  1229.78 0 1231.98 2241.54 ;
        RECT  1154.18 2239.9 1156.38 2241.54 ;
        RECT  1154.18 0 1156.38 1.64 ;
        RECT  1154.18 0 1156.38 2241.54 ;
        RECT  1078.58 2239.9 1080.78 2241.54 ;
        RECT  1078.58 0 1080.78 1.64 ;
        RECT  1078.58 0 1080.78 2241.54 ;
        RECT  1002.98 2239.9 1005.18 2241.54 ;
        RECT  1002.98 0 1005.18 1.64 ;
        RECT  1002.98 0 1005.18 2241.54 ;
        RECT  927.38 2239.9 929.58 2241.54 ;
        RECT  927.38 0 929.58 1.64 ;
        RECT  927.38 0 929.58 2241.54 ;
        RECT  851.78 2239.9 853.98 2241.54 ;
        RECT  851.78 0 853.98 1.64 ;
        RECT  851.78 0 853.98 2241.54 ;
        RECT  776.18 2239.9 778.38 2241.54 ;
        RECT  776.18 0 778.38 1.64 ;
        RECT  776.18 0 778.38 2241.54 ;
        RECT  700.58 2239.9 702.78 2241.54 ;
        RECT  700.58 0 702.78 1.64 ;
        RECT  700.58 0 702.78 2241.54 ;
        RECT  624.98 2239.9 627.18 2241.54 ;
        RECT  624.98 0 627.18 1.64 ;
        RECT  624.98 0 627.18 2241.54 ;
        RECT  549.38 2239.9 551.58 2241.54 ;
        RECT  549.38 0 551.58 1.64 ;
        RECT  549.38 0 551.58 2241.54 ;
        RECT  473.78 2239.9 475.98 2241.54 ;
        RECT  473.78 0 475.98 1.64 ;
        RECT  473.78 0 475.98 2241.54 ;
        RECT  398.18 2239.9 400.38 2241.54 ;
        RECT  398.18 0 400.38 1.64 ;
        RECT  398.18 0 400.38 2241.54 ;
        RECT  322.58 2239.9 324.78 2241.54 ;
        RECT  322.58 0 324.78 1.64 ;
        RECT  322.58 0 324.78 2241.54 ;
        RECT  246.98 2239.9 249.18 2241.54 ;
        RECT  246.98 0 249.18 1.64 ;
        RECT  246.98 0 249.18 2241.54 ;
        RECT  171.38 2239.9 173.58 2241.54 ;
        RECT  171.38 0 173.58 1.64 ;
        RECT  171.38 0 173.58 2241.54 ;
        RECT  95.78 2239.9 97.98 2241.54 ;
        RECT  95.78 0 97.98 1.64 ;
        RECT  95.78 0 97.98 2241.54 ;
        RECT  20.18 2239.9 22.38 2241.54 ;
        RECT  20.18 0 22.38 1.64 ;
        RECT  20.18 0 22.38 2241.54 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3151.32 7.34 3153.52 642.82 ;
        RECT  14.04 899.42 16.24 1198.89 ;
        RECT  3151.32 1598.31 3153.52 2234.61 ;
        RECT  14.04 7.34 16.24 234.58 ;
        RECT  3081.98 2239.9 3084.18 2241.54 ;
        RECT  3081.98 0 3084.18 1.64 ;
        RECT  3081.98 0 3084.18 2241.54 ;
        RECT  3006.38 2239.9 3008.58 2241.54 ;
        RECT  3006.38 0 3008.58 1.64 ;
        RECT  3006.38 0 3008.58 2241.54 ;
        RECT  2930.78 2239.9 2932.98 2241.54 ;
        RECT  2930.78 0 2932.98 1.64 ;
        RECT  2930.78 0 2932.98 2241.54 ;
        RECT  2855.18 2239.9 2857.38 2241.54 ;
        RECT  2855.18 0 2857.38 1.64 ;
        RECT  2855.18 0 2857.38 2241.54 ;
        RECT  2779.58 2239.9 2781.78 2241.54 ;
        RECT  2779.58 0 2781.78 1.64 ;
        RECT  2779.58 0 2781.78 2241.54 ;
        RECT  2703.98 2239.9 2706.18 2241.54 ;
        RECT  2703.98 0 2706.18 1.64 ;
        RECT  2703.98 0 2706.18 2241.54 ;
        RECT  2628.38 2239.9 2630.58 2241.54 ;
        RECT  2628.38 0 2630.58 1.64 ;
        RECT  2628.38 0 2630.58 2241.54 ;
        RECT  2552.78 2239.9 2554.98 2241.54 ;
        RECT  2552.78 0 2554.98 1.64 ;
        RECT  2552.78 0 2554.98 2241.54 ;
        RECT  2477.18 2239.9 2479.38 2241.54 ;
        RECT  2477.18 0 2479.38 1.64 ;
        RECT  2477.18 0 2479.38 2241.54 ;
        RECT  2401.58 2239.9 2403.78 2241.54 ;
        RECT  2401.58 0 2403.78 1.64 ;
        RECT  2401.58 0 2403.78 2241.54 ;
        RECT  2325.98 2239.9 2328.18 2241.54 ;
        RECT  2325.98 0 2328.18 1.64 ;
        RECT  2325.98 0 2328.18 2241.54 ;
        RECT  2250.38 2239.9 2252.58 2241.54 ;
        RECT  2250.38 0 2252.58 1.64 ;
        RECT  2250.38 0 2252.58 2241.54 ;
        RECT  2174.78 2239.9 2176.98 2241.54 ;
        RECT  2174.78 0 2176.98 1.64 ;
        RECT  2174.78 0 2176.98 2241.54 ;
        RECT  2099.18 2239.9 2101.38 2241.54 ;
        RECT  2099.18 0 2101.38 1.64 ;
        RECT  2099.18 0 2101.38 2241.54 ;
        RECT  2023.58 2239.9 2025.78 2241.54 ;
        RECT  2023.58 0 2025.78 1.64 ;
        RECT  2023.58 0 2025.78 2241.54 ;
        RECT  1947.98 2239.9 1950.18 2241.54 ;
        RECT  1947.98 0 1950.18 1.64 ;
        RECT  1947.98 0 1950.18 2241.54 ;
        RECT  1872.38 2239.9 1874.58 2241.54 ;
        RECT  1872.38 0 1874.58 1.64 ;
        RECT  1872.38 0 1874.58 2241.54 ;
        RECT  1796.78 2239.9 1798.98 2241.54 ;
        RECT  1796.78 0 1798.98 1.64 ;
        RECT  1796.78 0 1798.98 2241.54 ;
        RECT  1721.18 2239.9 1723.38 2241.54 ;
        RECT  1721.18 0 1723.38 1.64 ;
        RECT  1721.18 0 1723.38 2241.54 ;
        RECT  1645.58 2239.9 1647.78 2241.54 ;
        RECT  1645.58 0 1647.78 1.64 ;
        RECT  1645.58 0 1647.78 2241.54 ;
        RECT  1569.98 2239.9 1572.18 2241.54 ;
        RECT  1569.98 0 1572.18 1.64 ;
        RECT  1569.98 0 1572.18 2241.54 ;
        RECT  1494.38 2239.9 1496.58 2241.54 ;
        RECT  1494.38 0 1496.58 1.64 ;
        RECT  1494.38 0 1496.58 2241.54 ;
        RECT  1418.78 2239.9 1420.98 2241.54 ;
        RECT  1418.78 0 1420.98 1.64 ;
        RECT  1418.78 0 1420.98 2241.54 ;
        RECT  1343.18 2239.9 1345.38 2241.54 ;
        RECT  1343.18 0 1345.38 1.64 ;
        RECT  1343.18 0 1345.38 2241.54 ;
        RECT  1267.58 2239.9 1269.78 2241.54 ;
        RECT  1267.58 0 1269.78 1.64 ;
        RECT  1267.58 0 1269.78 2241.54 ;
        RECT  1191.98 2239.9 1194.18 2241.54 ;
        RECT  1191.98 0 1194.18 1.64 ;
        RECT  1191.98 0 1194.18 2241.54 ;
        RECT  1116.38 2239.9 1118.58 2241.54 ;
        RECT  1116.38 0 1118.58 1.64 ;
        RECT  1116.38 0 1118.58 2241.54 ;
        RECT  1040.78 2239.9 1042.98 2241.54 ;
        RECT  1040.78 0 1042.98 1.64 ;
        RECT  1040.78 0 1042.98 2241.54 ;
        RECT  965.18 2239.9 967.38 2241.54 ;
        RECT  965.18 0 967.38 1.64 ;
        RECT  965.18 0 967.38 2241.54 ;
        RECT  889.58 2239.9 891.78 2241.54 ;
        RECT  889.58 0 891.78 1.64 ;
        RECT  889.58 0 891.78 2241.54 ;
        RECT  813.98 2239.9 816.18 2241.54 ;
        RECT  813.98 0 816.18 1.64 ;
        RECT  813.98 0 816.18 2241.54 ;
        RECT  738.38 2239.9 740.58 2241.54 ;
        RECT  738.38 0 740.58 1.64 ;
        RECT  738.38 0 740.58 2241.54 ;
        RECT  662.78 2239.9 664.98 2241.54 ;
        RECT  662.78 0 664.98 1.64 ;
        RECT  662.78 0 664.98 2241.54 ;
        RECT  587.18 2239.9 589.38 2241.54 ;
        RECT  587.18 0 589.38 1.64 ;
        RECT  587.18 0 589.38 2241.54 ;
        RECT  511.58 2239.9 513.78 2241.54 ;
        RECT  511.58 0 513.78 1.64 ;
        RECT  511.58 0 513.78 2241.54 ;
        RECT  435.98 2239.9 438.18 2241.54 ;
        RECT  435.98 0 438.18 1.64 ;
        RECT  435.98 0 438.18 2241.54 ;
        RECT  360.38 2239.9 362.58 2241.54 ;
        RECT  360.38 0 362.58 1.64 ;
        RECT  360.38 0 362.58 2241.54 ;
        RECT  284.78 2239.9 286.98 2241.54 ;
        RECT  284.78 0 286.98 1.64 ;
        RECT  284.78 0 286.98 2241.54 ;
        RECT  209.18 2239.9 211.38 2241.54 ;
        RECT  209.18 0 211.38 1.64 ;
        RECT  209.18 0 211.38 2241.54 ;
        RECT  133.58 2239.9 135.78 2241.54 ;
        RECT  133.58 0 135.78 1.64 ;
        RECT  133.58 0 135.78 2241.54 ;
        RECT  57.98 2239.9 60.18 2241.54 ;
        RECT  57.98 0 60.18 1.64 ;
        RECT  57.98 0 60.18 2241.54 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 3160.8 2241.54 ;
    LAYER Metal2 ;
     RECT  0 0 3160.8 2241.54 ;
    LAYER Metal3 ;
     RECT  0 0 3160.8 2241.54 ;
    LAYER Metal4 ;
     RECT  0 0 3160.8 2241.54 ;
    LAYER Metal5 ;
     RECT  0 0 3160.8 2241.54 ;
    LAYER TopMetal1 ;
     RECT  0 0 3160.8 2241.54 ;
  END
END zsp
END LIBRARY
