# ------------------------------------------------------------------
# zsp_power.toml  Feed points of the grid, made by power_sources.py
# ------------------------------------------------------------------

[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 15.14, 83.16],
    ["TopMetal1", 59.08, 83.16],
    ["TopMetal1", 134.68, 83.16],
    ["TopMetal1", 210.28, 83.16],
    ["TopMetal1", 285.88, 83.16],
    ["TopMetal1", 361.48, 83.16],
    ["TopMetal1", 437.08, 83.16],
    ["TopMetal1", 512.68, 83.16],
    ["TopMetal1", 588.28, 83.16],
    ["TopMetal1", 663.88, 83.16],
    ["TopMetal1", 739.48, 83.16],
    ["TopMetal1", 815.08, 83.16],
    ["TopMetal1", 890.68, 83.16],
    ["TopMetal1", 966.28, 83.16],
    ["TopMetal1", 1041.88, 83.16],
    ["TopMetal1", 1117.48, 83.16],
    ["TopMetal1", 1193.08, 83.16],
    ["TopMetal1", 1268.68, 83.16],
    ["TopMetal1", 1344.28, 83.16],
    ["TopMetal1", 1419.88, 83.16],
    ["TopMetal1", 1495.48, 83.16],
    ["TopMetal1", 1571.08, 83.16],
    ["TopMetal1", 1646.68, 83.16],
    ["TopMetal1", 1722.28, 83.16],
    ["TopMetal1", 1797.88, 83.16],
    ["TopMetal1", 1873.48, 83.16],
    ["TopMetal1", 1949.08, 83.16],
    ["TopMetal1", 2024.68, 83.16],
    ["TopMetal1", 2100.28, 83.16],
    ["TopMetal1", 2175.88, 83.16],
    ["TopMetal1", 2251.48, 83.16],
    ["TopMetal1", 2327.08, 83.16],
    ["TopMetal1", 2402.68, 83.16],
    ["TopMetal1", 2478.28, 83.16],
    ["TopMetal1", 2553.88, 83.16],
    ["TopMetal1", 2629.48, 83.16],
    ["TopMetal1", 2705.08, 83.16],
    ["TopMetal1", 2780.68, 83.16],
    ["TopMetal1", 2856.28, 83.16],
    ["TopMetal1", 2931.88, 83.16],
    ["TopMetal1", 3007.48, 83.16],
    ["TopMetal1", 3083.08, 83.16],
    ["TopMetal1", 3152.42, 83.16],
    ["TopMetal1", 59.08, 385.56],
    ["TopMetal1", 134.68, 385.56],
    ["TopMetal1", 210.28, 385.56],
    ["TopMetal1", 285.88, 385.56],
    ["TopMetal1", 361.48, 385.56],
    ["TopMetal1", 437.08, 385.56],
    ["TopMetal1", 512.68, 385.56],
    ["TopMetal1", 588.28, 385.56],
    ["TopMetal1", 663.88, 385.56],
    ["TopMetal1", 739.48, 385.56],
    ["TopMetal1", 815.08, 385.56],
    ["TopMetal1", 890.68, 385.56],
    ["TopMetal1", 966.28, 385.56],
    ["TopMetal1", 1041.88, 385.56],
    ["TopMetal1", 1117.48, 385.56],
    ["TopMetal1", 1193.08, 385.56],
    ["TopMetal1", 1268.68, 385.56],
    ["TopMetal1", 1344.28, 385.56],
    ["TopMetal1", 1419.88, 385.56],
    ["TopMetal1", 1495.48, 385.56],
    ["TopMetal1", 1571.08, 385.56],
    ["TopMetal1", 1646.68, 385.56],
    ["TopMetal1", 1722.28, 385.56],
    ["TopMetal1", 1797.88, 385.56],
    ["TopMetal1", 1873.48, 385.56],
    ["TopMetal1", 1949.08, 385.56],
    ["TopMetal1", 2024.68, 385.56],
    ["TopMetal1", 2100.28, 385.56],
    ["TopMetal1", 2175.88, 385.56],
    ["TopMetal1", 2251.48, 385.56],
    ["TopMetal1", 2327.08, 385.56],
    ["TopMetal1", 2402.68, 385.56],
    ["TopMetal1", 2478.28, 385.56],
    ["TopMetal1", 2553.88, 385.56],
    ["TopMetal1", 2629.48, 385.56],
    ["TopMetal1", 2705.08, 385.56],
    ["TopMetal1", 2780.68, 385.56],
    ["TopMetal1", 2856.28, 385.56],
    ["TopMetal1", 2931.88, 385.56],
    ["TopMetal1", 3007.48, 385.56],
    ["TopMetal1", 3083.08, 385.56],
    ["TopMetal1", 3152.42, 385.56],
    ["TopMetal1", 59.08, 687.96],
    ["TopMetal1", 134.68, 687.96],
    ["TopMetal1", 210.28, 687.96],
    ["TopMetal1", 285.88, 687.96],
    ["TopMetal1", 361.48, 687.96],
    ["TopMetal1", 437.08, 687.96],
    ["TopMetal1", 512.68, 687.96],
    ["TopMetal1", 588.28, 687.96],
    ["TopMetal1", 663.88, 687.96],
    ["TopMetal1", 739.48, 687.96],
    ["TopMetal1", 815.08, 687.96],
    ["TopMetal1", 890.68, 687.96],
    ["TopMetal1", 966.28, 687.96],
    ["TopMetal1", 1041.88, 687.96],
    ["TopMetal1", 1117.48, 687.96],
    ["TopMetal1", 1193.08, 687.96],
    ["TopMetal1", 1268.68, 687.96],
    ["TopMetal1", 1344.28, 687.96],
    ["TopMetal1", 1419.88, 687.96],
    ["TopMetal1", 1495.48, 687.96],
    ["TopMetal1", 1571.08, 687.96],
    ["TopMetal1", 1646.68, 687.96],
    ["TopMetal1", 1722.28, 687.96],
    ["TopMetal1", 1797.88, 687.96],
    ["TopMetal1", 1873.48, 687.96],
    ["TopMetal1", 1949.08, 687.96],
    ["TopMetal1", 2024.68, 687.96],
    ["TopMetal1", 2100.28, 687.96],
    ["TopMetal1", 2175.88, 687.96],
    ["TopMetal1", 2251.48, 687.96],
    ["TopMetal1", 2327.08, 687.96],
    ["TopMetal1", 2402.68, 687.96],
    ["TopMetal1", 2478.28, 687.96],
    ["TopMetal1", 2553.88, 687.96],
    ["TopMetal1", 2629.48, 687.96],
    ["TopMetal1", 2705.08, 687.96],
    ["TopMetal1", 2780.68, 687.96],
    ["TopMetal1", 2856.28, 687.96],
    ["TopMetal1", 2931.88, 687.96],
    ["TopMetal1", 3007.48, 687.96],
    ["TopMetal1", 3083.08, 687.96],
    ["TopMetal1", 15.14, 990.36],
    ["TopMetal1", 59.08, 990.36],
    ["TopMetal1", 134.68, 990.36],
    ["TopMetal1", 210.28, 990.36],
    ["TopMetal1", 285.88, 990.36],
    ["TopMetal1", 361.48, 990.36],
    ["TopMetal1", 437.08, 990.36],
    ["TopMetal1", 512.68, 990.36],
    ["TopMetal1", 588.28, 990.36],
    ["TopMetal1", 663.88, 990.36],
    ["TopMetal1", 739.48, 990.36],
    ["TopMetal1", 815.08, 990.36],
    ["TopMetal1", 890.68, 990.36],
    ["TopMetal1", 966.28, 990.36],
    ["TopMetal1", 1041.88, 990.36],
    ["TopMetal1", 1117.48, 990.36],
    ["TopMetal1", 1193.08, 990.36],
    ["TopMetal1", 1268.68, 990.36],
    ["TopMetal1", 1344.28, 990.36],
    ["TopMetal1", 1419.88, 990.36],
    ["TopMetal1", 1495.48, 990.36],
    ["TopMetal1", 1571.08, 990.36],
    ["TopMetal1", 1646.68, 990.36],
    ["TopMetal1", 1722.28, 990.36],
    ["TopMetal1", 1797.88, 990.36],
    ["TopMetal1", 1873.48, 990.36],
    ["TopMetal1", 1949.08, 990.36],
    ["TopMetal1", 2024.68, 990.36],
    ["TopMetal1", 2100.28, 990.36],
    ["TopMetal1", 2175.88, 990.36],
    ["TopMetal1", 2251.48, 990.36],
    ["TopMetal1", 2327.08, 990.36],
    ["TopMetal1", 2402.68, 990.36],
    ["TopMetal1", 2478.28, 990.36],
    ["TopMetal1", 2553.88, 990.36],
    ["TopMetal1", 2629.48, 990.36],
    ["TopMetal1", 2705.08, 990.36],
    ["TopMetal1", 2780.68, 990.36],
    ["TopMetal1", 2856.28, 990.36],
    ["TopMetal1", 2931.88, 990.36],
    ["TopMetal1", 3007.48, 990.36],
    ["TopMetal1", 3083.08, 990.36],
    ["TopMetal1", 59.08, 1292.76],
    ["TopMetal1", 134.68, 1292.76],
    ["TopMetal1", 210.28, 1292.76],
    ["TopMetal1", 285.88, 1292.76],
    ["TopMetal1", 361.48, 1292.76],
    ["TopMetal1", 437.08, 1292.76],
    ["TopMetal1", 512.68, 1292.76],
    ["TopMetal1", 588.28, 1292.76],
    ["TopMetal1", 663.88, 1292.76],
    ["TopMetal1", 739.48, 1292.76],
    ["TopMetal1", 815.08, 1292.76],
    ["TopMetal1", 890.68, 1292.76],
    ["TopMetal1", 966.28, 1292.76],
    ["TopMetal1", 1041.88, 1292.76],
    ["TopMetal1", 1117.48, 1292.76],
    ["TopMetal1", 1193.08, 1292.76],
    ["TopMetal1", 1268.68, 1292.76],
    ["TopMetal1", 1344.28, 1292.76],
    ["TopMetal1", 1419.88, 1292.76],
    ["TopMetal1", 1495.48, 1292.76],
    ["TopMetal1", 1571.08, 1292.76],
    ["TopMetal1", 1646.68, 1292.76],
    ["TopMetal1", 1722.28, 1292.76],
    ["TopMetal1", 1797.88, 1292.76],
    ["TopMetal1", 1873.48, 1292.76],
    ["TopMetal1", 1949.08, 1292.76],
    ["TopMetal1", 2024.68, 1292.76],
    ["TopMetal1", 2100.28, 1292.76],
    ["TopMetal1", 2175.88, 1292.76],
    ["TopMetal1", 2251.48, 1292.76],
    ["TopMetal1", 2327.08, 1292.76],
    ["TopMetal1", 2402.68, 1292.76],
    ["TopMetal1", 2478.28, 1292.76],
    ["TopMetal1", 2553.88, 1292.76],
    ["TopMetal1", 2629.48, 1292.76],
    ["TopMetal1", 2705.08, 1292.76],
    ["TopMetal1", 2780.68, 1292.76],
    ["TopMetal1", 2856.28, 1292.76],
    ["TopMetal1", 2931.88, 1292.76],
    ["TopMetal1", 3007.48, 1292.76],
    ["TopMetal1", 3083.08, 1292.76],
    ["TopMetal1", 59.08, 1595.16],
    ["TopMetal1", 134.68, 1595.16],
    ["TopMetal1", 210.28, 1595.16],
    ["TopMetal1", 285.88, 1595.16],
    ["TopMetal1", 361.48, 1595.16],
    ["TopMetal1", 437.08, 1595.16],
    ["TopMetal1", 512.68, 1595.16],
    ["TopMetal1", 588.28, 1595.16],
    ["TopMetal1", 663.88, 1595.16],
    ["TopMetal1", 739.48, 1595.16],
    ["TopMetal1", 815.08, 1595.16],
    ["TopMetal1", 890.68, 1595.16],
    ["TopMetal1", 966.28, 1595.16],
    ["TopMetal1", 1041.88, 1595.16],
    ["TopMetal1", 1117.48, 1595.16],
    ["TopMetal1", 1193.08, 1595.16],
    ["TopMetal1", 1268.68, 1595.16],
    ["TopMetal1", 1344.28, 1595.16],
    ["TopMetal1", 1419.88, 1595.16],
    ["TopMetal1", 1495.48, 1595.16],
    ["TopMetal1", 1571.08, 1595.16],
    ["TopMetal1", 1646.68, 1595.16],
    ["TopMetal1", 1722.28, 1595.16],
    ["TopMetal1", 1797.88, 1595.16],
    ["TopMetal1", 1873.48, 1595.16],
    ["TopMetal1", 1949.08, 1595.16],
    ["TopMetal1", 2024.68, 1595.16],
    ["TopMetal1", 2100.28, 1595.16],
    ["TopMetal1", 2175.88, 1595.16],
    ["TopMetal1", 2251.48, 1595.16],
    ["TopMetal1", 2327.08, 1595.16],
    ["TopMetal1", 2402.68, 1595.16],
    ["TopMetal1", 2478.28, 1595.16],
    ["TopMetal1", 2553.88, 1595.16],
    ["TopMetal1", 2629.48, 1595.16],
    ["TopMetal1", 2705.08, 1595.16],
    ["TopMetal1", 2780.68, 1595.16],
    ["TopMetal1", 2856.28, 1595.16],
    ["TopMetal1", 2931.88, 1595.16],
    ["TopMetal1", 3007.48, 1595.16],
    ["TopMetal1", 3083.08, 1595.16],
    ["TopMetal1", 59.08, 1897.56],
    ["TopMetal1", 134.68, 1897.56],
    ["TopMetal1", 210.28, 1897.56],
    ["TopMetal1", 285.88, 1897.56],
    ["TopMetal1", 361.48, 1897.56],
    ["TopMetal1", 437.08, 1897.56],
    ["TopMetal1", 512.68, 1897.56],
    ["TopMetal1", 588.28, 1897.56],
    ["TopMetal1", 663.88, 1897.56],
    ["TopMetal1", 739.48, 1897.56],
    ["TopMetal1", 815.08, 1897.56],
    ["TopMetal1", 890.68, 1897.56],
    ["TopMetal1", 966.28, 1897.56],
    ["TopMetal1", 1041.88, 1897.56],
    ["TopMetal1", 1117.48, 1897.56],
    ["TopMetal1", 1193.08, 1897.56],
    ["TopMetal1", 1268.68, 1897.56],
    ["TopMetal1", 1344.28, 1897.56],
    ["TopMetal1", 1419.88, 1897.56],
    ["TopMetal1", 1495.48, 1897.56],
    ["TopMetal1", 1571.08, 1897.56],
    ["TopMetal1", 1646.68, 1897.56],
    ["TopMetal1", 1722.28, 1897.56],
    ["TopMetal1", 1797.88, 1897.56],
    ["TopMetal1", 1873.48, 1897.56],
    ["TopMetal1", 1949.08, 1897.56],
    ["TopMetal1", 2024.68, 1897.56],
    ["TopMetal1", 2100.28, 1897.56],
    ["TopMetal1", 2175.88, 1897.56],
    ["TopMetal1", 2251.48, 1897.56],
    ["TopMetal1", 2327.08, 1897.56],
    ["TopMetal1", 2402.68, 1897.56],
    ["TopMetal1", 2478.28, 1897.56],
    ["TopMetal1", 2553.88, 1897.56],
    ["TopMetal1", 2629.48, 1897.56],
    ["TopMetal1", 2705.08, 1897.56],
    ["TopMetal1", 2780.68, 1897.56],
    ["TopMetal1", 2856.28, 1897.56],
    ["TopMetal1", 2931.88, 1897.56],
    ["TopMetal1", 3007.48, 1897.56],
    ["TopMetal1", 3083.08, 1897.56],
    ["TopMetal1", 3152.42, 1897.56],
    ["TopMetal1", 59.08, 2199.96],
    ["TopMetal1", 134.68, 2199.96],
    ["TopMetal1", 210.28, 2199.96],
    ["TopMetal1", 285.88, 2199.96],
    ["TopMetal1", 361.48, 2199.96],
    ["TopMetal1", 437.08, 2199.96],
    ["TopMetal1", 512.68, 2199.96],
    ["TopMetal1", 588.28, 2199.96],
    ["TopMetal1", 663.88, 2199.96],
    ["TopMetal1", 739.48, 2199.96],
    ["TopMetal1", 815.08, 2199.96],
    ["TopMetal1", 890.68, 2199.96],
    ["TopMetal1", 966.28, 2199.96],
    ["TopMetal1", 1041.88, 2199.96],
    ["TopMetal1", 1117.48, 2199.96],
    ["TopMetal1", 1193.08, 2199.96],
    ["TopMetal1", 1268.68, 2199.96],
    ["TopMetal1", 1344.28, 2199.96],
    ["TopMetal1", 1419.88, 2199.96],
    ["TopMetal1", 1495.48, 2199.96],
    ["TopMetal1", 1571.08, 2199.96],
    ["TopMetal1", 1646.68, 2199.96],
    ["TopMetal1", 1722.28, 2199.96],
    ["TopMetal1", 1797.88, 2199.96],
    ["TopMetal1", 1873.48, 2199.96],
    ["TopMetal1", 1949.08, 2199.96],
    ["TopMetal1", 2024.68, 2199.96],
    ["TopMetal1", 2100.28, 2199.96],
    ["TopMetal1", 2175.88, 2199.96],
    ["TopMetal1", 2251.48, 2199.96],
    ["TopMetal1", 2327.08, 2199.96],
    ["TopMetal1", 2402.68, 2199.96],
    ["TopMetal1", 2478.28, 2199.96],
    ["TopMetal1", 2553.88, 2199.96],
    ["TopMetal1", 2629.48, 2199.96],
    ["TopMetal1", 2705.08, 2199.96],
    ["TopMetal1", 2780.68, 2199.96],
    ["TopMetal1", 2856.28, 2199.96],
    ["TopMetal1", 2931.88, 2199.96],
    ["TopMetal1", 3007.48, 2199.96],
    ["TopMetal1", 3083.08, 2199.96],
    ["TopMetal1", 3152.42, 2199.96],
]
sources.VSS = [
    ["TopMetal1", 10.58, 234.36],
    ["TopMetal1", 21.28, 234.36],
    ["TopMetal1", 96.88, 234.36],
    ["TopMetal1", 172.48, 234.36],
    ["TopMetal1", 248.08, 234.36],
    ["TopMetal1", 323.68, 234.36],
    ["TopMetal1", 399.28, 234.36],
    ["TopMetal1", 474.88, 234.36],
    ["TopMetal1", 550.48, 234.36],
    ["TopMetal1", 626.08, 234.36],
    ["TopMetal1", 701.68, 234.36],
    ["TopMetal1", 721.94, 234.36],
    ["TopMetal1", 777.28, 234.36],
    ["TopMetal1", 852.88, 234.36],
    ["TopMetal1", 928.48, 234.36],
    ["TopMetal1", 1004.08, 234.36],
    ["TopMetal1", 1079.68, 234.36],
    ["TopMetal1", 1155.28, 234.36],
    ["TopMetal1", 1230.88, 234.36],
    ["TopMetal1", 1306.48, 234.36],
    ["TopMetal1", 1382.08, 234.36],
    ["TopMetal1", 1457.68, 234.36],
    ["TopMetal1", 1533.28, 234.36],
    ["TopMetal1", 1608.88, 234.36],
    ["TopMetal1", 1684.48, 234.36],
    ["TopMetal1", 1760.08, 234.36],
    ["TopMetal1", 1835.68, 234.36],
    ["TopMetal1", 1911.28, 234.36],
    ["TopMetal1", 1986.88, 234.36],
    ["TopMetal1", 2062.48, 234.36],
    ["TopMetal1", 2138.08, 234.36],
    ["TopMetal1", 2213.68, 234.36],
    ["TopMetal1", 2289.28, 234.36],
    ["TopMetal1", 2364.88, 234.36],
    ["TopMetal1", 2440.48, 234.36],
    ["TopMetal1", 2516.08, 234.36],
    ["TopMetal1", 2591.68, 234.36],
    ["TopMetal1", 2667.28, 234.36],
    ["TopMetal1", 2742.88, 234.36],
    ["TopMetal1", 2818.48, 234.36],
    ["TopMetal1", 2894.08, 234.36],
    ["TopMetal1", 2969.68, 234.36],
    ["TopMetal1", 3045.28, 234.36],
    ["TopMetal1", 3120.88, 234.36],
    ["TopMetal1", 3147.86, 234.36],
    ["TopMetal1", 21.28, 536.76],
    ["TopMetal1", 96.88, 536.76],
    ["TopMetal1", 172.48, 536.76],
    ["TopMetal1", 248.08, 536.76],
    ["TopMetal1", 323.68, 536.76],
    ["TopMetal1", 399.28, 536.76],
    ["TopMetal1", 474.88, 536.76],
    ["TopMetal1", 550.48, 536.76],
    ["TopMetal1", 626.08, 536.76],
    ["TopMetal1", 701.68, 536.76],
    ["TopMetal1", 777.28, 536.76],
    ["TopMetal1", 852.88, 536.76],
    ["TopMetal1", 928.48, 536.76],
    ["TopMetal1", 1004.08, 536.76],
    ["TopMetal1", 1079.68, 536.76],
    ["TopMetal1", 1155.28, 536.76],
    ["TopMetal1", 1230.88, 536.76],
    ["TopMetal1", 1306.48, 536.76],
    ["TopMetal1", 1382.08, 536.76],
    ["TopMetal1", 1457.68, 536.76],
    ["TopMetal1", 1533.28, 536.76],
    ["TopMetal1", 1608.88, 536.76],
    ["TopMetal1", 1684.48, 536.76],
    ["TopMetal1", 1760.08, 536.76],
    ["TopMetal1", 1835.68, 536.76],
    ["TopMetal1", 1911.28, 536.76],
    ["TopMetal1", 1986.88, 536.76],
    ["TopMetal1", 2062.48, 536.76],
    ["TopMetal1", 2138.08, 536.76],
    ["TopMetal1", 2213.68, 536.76],
    ["TopMetal1", 2289.28, 536.76],
    ["TopMetal1", 2317.94, 536.76],
    ["TopMetal1", 2364.88, 536.76],
    ["TopMetal1", 2440.48, 536.76],
    ["TopMetal1", 2516.08, 536.76],
    ["TopMetal1", 2591.68, 536.76],
    ["TopMetal1", 2667.28, 536.76],
    ["TopMetal1", 2742.88, 536.76],
    ["TopMetal1", 2818.48, 536.76],
    ["TopMetal1", 2894.08, 536.76],
    ["TopMetal1", 2969.68, 536.76],
    ["TopMetal1", 3045.28, 536.76],
    ["TopMetal1", 3120.88, 536.76],
    ["TopMetal1", 3147.86, 536.76],
    ["TopMetal1", 21.28, 839.16],
    ["TopMetal1", 96.88, 839.16],
    ["TopMetal1", 172.48, 839.16],
    ["TopMetal1", 248.08, 839.16],
    ["TopMetal1", 323.68, 839.16],
    ["TopMetal1", 399.28, 839.16],
    ["TopMetal1", 474.88, 839.16],
    ["TopMetal1", 550.48, 839.16],
    ["TopMetal1", 626.08, 839.16],
    ["TopMetal1", 701.68, 839.16],
    ["TopMetal1", 777.28, 839.16],
    ["TopMetal1", 852.88, 839.16],
    ["TopMetal1", 928.48, 839.16],
    ["TopMetal1", 1004.08, 839.16],
    ["TopMetal1", 1079.68, 839.16],
    ["TopMetal1", 1155.28, 839.16],
    ["TopMetal1", 1230.88, 839.16],
    ["TopMetal1", 1306.48, 839.16],
    ["TopMetal1", 1382.08, 839.16],
    ["TopMetal1", 1457.68, 839.16],
    ["TopMetal1", 1533.28, 839.16],
    ["TopMetal1", 1608.88, 839.16],
    ["TopMetal1", 1684.48, 839.16],
    ["TopMetal1", 1760.08, 839.16],
    ["TopMetal1", 1835.68, 839.16],
    ["TopMetal1", 1911.28, 839.16],
    ["TopMetal1", 1986.88, 839.16],
    ["TopMetal1", 2062.48, 839.16],
    ["TopMetal1", 2138.08, 839.16],
    ["TopMetal1", 2213.68, 839.16],
    ["TopMetal1", 2289.28, 839.16],
    ["TopMetal1", 2364.88, 839.16],
    ["TopMetal1", 2440.48, 839.16],
    ["TopMetal1", 2516.08, 839.16],
    ["TopMetal1", 2591.68, 839.16],
    ["TopMetal1", 2667.28, 839.16],
    ["TopMetal1", 2742.88, 839.16],
    ["TopMetal1", 2818.48, 839.16],
    ["TopMetal1", 2894.08, 839.16],
    ["TopMetal1", 2969.68, 839.16],
    ["TopMetal1", 3045.28, 839.16],
    ["TopMetal1", 3120.88, 839.16],
    ["TopMetal1", 10.58, 1141.56],
    ["TopMetal1", 21.28, 1141.56],
    ["TopMetal1", 96.88, 1141.56],
    ["TopMetal1", 172.48, 1141.56],
    ["TopMetal1", 248.08, 1141.56],
    ["TopMetal1", 323.68, 1141.56],
    ["TopMetal1", 399.28, 1141.56],
    ["TopMetal1", 474.88, 1141.56],
    ["TopMetal1", 550.48, 1141.56],
    ["TopMetal1", 626.08, 1141.56],
    ["TopMetal1", 701.68, 1141.56],
    ["TopMetal1", 777.28, 1141.56],
    ["TopMetal1", 852.88, 1141.56],
    ["TopMetal1", 928.48, 1141.56],
    ["TopMetal1", 1004.08, 1141.56],
    ["TopMetal1", 1079.68, 1141.56],
    ["TopMetal1", 1155.28, 1141.56],
    ["TopMetal1", 1230.88, 1141.56],
    ["TopMetal1", 1306.48, 1141.56],
    ["TopMetal1", 1382.08, 1141.56],
    ["TopMetal1", 1457.68, 1141.56],
    ["TopMetal1", 1533.28, 1141.56],
    ["TopMetal1", 1608.88, 1141.56],
    ["TopMetal1", 1684.48, 1141.56],
    ["TopMetal1", 1760.08, 1141.56],
    ["TopMetal1", 1835.68, 1141.56],
    ["TopMetal1", 1911.28, 1141.56],
    ["TopMetal1", 1986.88, 1141.56],
    ["TopMetal1", 2062.48, 1141.56],
    ["TopMetal1", 2138.08, 1141.56],
    ["TopMetal1", 2213.68, 1141.56],
    ["TopMetal1", 2289.28, 1141.56],
    ["TopMetal1", 2364.88, 1141.56],
    ["TopMetal1", 2440.48, 1141.56],
    ["TopMetal1", 2516.08, 1141.56],
    ["TopMetal1", 2591.68, 1141.56],
    ["TopMetal1", 2667.28, 1141.56],
    ["TopMetal1", 2742.88, 1141.56],
    ["TopMetal1", 2818.48, 1141.56],
    ["TopMetal1", 2894.08, 1141.56],
    ["TopMetal1", 2969.68, 1141.56],
    ["TopMetal1", 3045.28, 1141.56],
    ["TopMetal1", 3120.88, 1141.56],
    ["TopMetal1", 21.28, 1443.96],
    ["TopMetal1", 96.88, 1443.96],
    ["TopMetal1", 172.48, 1443.96],
    ["TopMetal1", 248.08, 1443.96],
    ["TopMetal1", 323.68, 1443.96],
    ["TopMetal1", 399.28, 1443.96],
    ["TopMetal1", 474.88, 1443.96],
    ["TopMetal1", 550.48, 1443.96],
    ["TopMetal1", 626.08, 1443.96],
    ["TopMetal1", 701.68, 1443.96],
    ["TopMetal1", 777.28, 1443.96],
    ["TopMetal1", 852.88, 1443.96],
    ["TopMetal1", 928.48, 1443.96],
    ["TopMetal1", 1004.08, 1443.96],
    ["TopMetal1", 1079.68, 1443.96],
    ["TopMetal1", 1155.28, 1443.96],
    ["TopMetal1", 1230.88, 1443.96],
    ["TopMetal1", 1306.48, 1443.96],
    ["TopMetal1", 1382.08, 1443.96],
    ["TopMetal1", 1457.68, 1443.96],
    ["TopMetal1", 1533.28, 1443.96],
    ["TopMetal1", 1608.88, 1443.96],
    ["TopMetal1", 1684.48, 1443.96],
    ["TopMetal1", 1760.08, 1443.96],
    ["TopMetal1", 1835.68, 1443.96],
    ["TopMetal1", 1911.28, 1443.96],
    ["TopMetal1", 1986.88, 1443.96],
    ["TopMetal1", 2062.48, 1443.96],
    ["TopMetal1", 2138.08, 1443.96],
    ["TopMetal1", 2213.68, 1443.96],
    ["TopMetal1", 2289.28, 1443.96],
    ["TopMetal1", 2364.88, 1443.96],
    ["TopMetal1", 2440.48, 1443.96],
    ["TopMetal1", 2516.08, 1443.96],
    ["TopMetal1", 2591.68, 1443.96],
    ["TopMetal1", 2667.28, 1443.96],
    ["TopMetal1", 2742.88, 1443.96],
    ["TopMetal1", 2818.48, 1443.96],
    ["TopMetal1", 2894.08, 1443.96],
    ["TopMetal1", 2969.68, 1443.96],
    ["TopMetal1", 3045.28, 1443.96],
    ["TopMetal1", 3120.88, 1443.96],
    ["TopMetal1", 21.28, 1746.36],
    ["TopMetal1", 96.88, 1746.36],
    ["TopMetal1", 172.48, 1746.36],
    ["TopMetal1", 248.08, 1746.36],
    ["TopMetal1", 323.68, 1746.36],
    ["TopMetal1", 399.28, 1746.36],
    ["TopMetal1", 474.88, 1746.36],
    ["TopMetal1", 550.48, 1746.36],
    ["TopMetal1", 626.08, 1746.36],
    ["TopMetal1", 701.68, 1746.36],
    ["TopMetal1", 777.28, 1746.36],
    ["TopMetal1", 852.88, 1746.36],
    ["TopMetal1", 928.48, 1746.36],
    ["TopMetal1", 1004.08, 1746.36],
    ["TopMetal1", 1079.68, 1746.36],
    ["TopMetal1", 1155.28, 1746.36],
    ["TopMetal1", 1230.88, 1746.36],
    ["TopMetal1", 1306.48, 1746.36],
    ["TopMetal1", 1382.08, 1746.36],
    ["TopMetal1", 1457.68, 1746.36],
    ["TopMetal1", 1533.28, 1746.36],
    ["TopMetal1", 1608.88, 1746.36],
    ["TopMetal1", 1684.48, 1746.36],
    ["TopMetal1", 1760.08, 1746.36],
    ["TopMetal1", 1835.68, 1746.36],
    ["TopMetal1", 1911.28, 1746.36],
    ["TopMetal1", 1986.88, 1746.36],
    ["TopMetal1", 2062.48, 1746.36],
    ["TopMetal1", 2138.08, 1746.36],
    ["TopMetal1", 2213.68, 1746.36],
    ["TopMetal1", 2289.28, 1746.36],
    ["TopMetal1", 2317.94, 1746.36],
    ["TopMetal1", 2364.88, 1746.36],
    ["TopMetal1", 2440.48, 1746.36],
    ["TopMetal1", 2516.08, 1746.36],
    ["TopMetal1", 2591.68, 1746.36],
    ["TopMetal1", 2667.28, 1746.36],
    ["TopMetal1", 2742.88, 1746.36],
    ["TopMetal1", 2818.48, 1746.36],
    ["TopMetal1", 2894.08, 1746.36],
    ["TopMetal1", 2969.68, 1746.36],
    ["TopMetal1", 3045.28, 1746.36],
    ["TopMetal1", 3120.88, 1746.36],
    ["TopMetal1", 3147.86, 1746.36],
    ["TopMetal1", 21.28, 2048.76],
    ["TopMetal1", 96.88, 2048.76],
    ["TopMetal1", 172.48, 2048.76],
    ["TopMetal1", 248.08, 2048.76],
    ["TopMetal1", 323.68, 2048.76],
    ["TopMetal1", 399.28, 2048.76],
    ["TopMetal1", 474.88, 2048.76],
    ["TopMetal1", 550.48, 2048.76],
    ["TopMetal1", 626.08, 2048.76],
    ["TopMetal1", 701.68, 2048.76],
    ["TopMetal1", 777.28, 2048.76],
    ["TopMetal1", 852.88, 2048.76],
    ["TopMetal1", 928.48, 2048.76],
    ["TopMetal1", 1004.08, 2048.76],
    ["TopMetal1", 1079.68, 2048.76],
    ["TopMetal1", 1155.28, 2048.76],
    ["TopMetal1", 1230.88, 2048.76],
    ["TopMetal1", 1306.48, 2048.76],
    ["TopMetal1", 1382.08, 2048.76],
    ["TopMetal1", 1457.68, 2048.76],
    ["TopMetal1", 1533.28, 2048.76],
    ["TopMetal1", 1608.88, 2048.76],
    ["TopMetal1", 1684.48, 2048.76],
    ["TopMetal1", 1760.08, 2048.76],
    ["TopMetal1", 1835.68, 2048.76],
    ["TopMetal1", 1911.28, 2048.76],
    ["TopMetal1", 1986.88, 2048.76],
    ["TopMetal1", 2062.48, 2048.76],
    ["TopMetal1", 2138.08, 2048.76],
    ["TopMetal1", 2213.68, 2048.76],
    ["TopMetal1", 2289.28, 2048.76],
    ["TopMetal1", 2364.88, 2048.76],
    ["TopMetal1", 2440.48, 2048.76],
    ["TopMetal1", 2516.08, 2048.76],
    ["TopMetal1", 2591.68, 2048.76],
    ["TopMetal1", 2667.28, 2048.76],
    ["TopMetal1", 2742.88, 2048.76],
    ["TopMetal1", 2818.48, 2048.76],
    ["TopMetal1", 2894.08, 2048.76],
    ["TopMetal1", 2969.68, 2048.76],
    ["TopMetal1", 3045.28, 2048.76],
    ["TopMetal1", 3120.88, 2048.76],
    ["TopMetal1", 3147.86, 2048.76],
]
