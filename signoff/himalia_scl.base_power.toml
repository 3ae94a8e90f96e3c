# Static IR feed points of the base outline (die 3083.38 x 2064.48 um), which the configurations of
# releases 1.0, 1.1 and 1.2 include. Moved unchanged out of himalia_scl.common.toml, which the compact
# derivative includes too, since included files cannot override each other.
# Static IR
# The chip's met5 continues across the block, so each met5 strap is fed at both of its ends on the
# block edge (75 straps a net at a 27.2 um pitch), 20 um inside the die on the west and at x = 3050 um
# on the east, so that a small change of the outline keeps them on the straps.
[power]
sources.VDD = [["met5", 20.00, 38.08], ["met5", 3050.00, 38.08], ["met5", 20.00, 65.28], ["met5", 3050.00, 65.28], ["met5", 20.00, 92.48], ["met5", 3050.00, 92.48], ["met5", 20.00, 119.68], ["met5", 3050.00, 119.68], ["met5", 20.00, 146.88], ["met5", 3050.00, 146.88], ["met5", 20.00, 174.08], ["met5", 3050.00, 174.08], ["met5", 20.00, 201.28], ["met5", 3050.00, 201.28], ["met5", 20.00, 228.48], ["met5", 3050.00, 228.48], ["met5", 20.00, 255.68], ["met5", 3050.00, 255.68], ["met5", 20.00, 282.88], ["met5", 3050.00, 282.88], ["met5", 20.00, 310.08], ["met5", 3050.00, 310.08], ["met5", 20.00, 337.28], ["met5", 3050.00, 337.28], ["met5", 20.00, 364.48], ["met5", 3050.00, 364.48], ["met5", 20.00, 391.68], ["met5", 3050.00, 391.68], ["met5", 20.00, 418.88], ["met5", 3050.00, 418.88], ["met5", 20.00, 446.08], ["met5", 3050.00, 446.08], ["met5", 20.00, 473.28], ["met5", 3050.00, 473.28], ["met5", 20.00, 500.48], ["met5", 3050.00, 500.48], ["met5", 20.00, 527.68], ["met5", 3050.00, 527.68], ["met5", 20.00, 554.88], ["met5", 3050.00, 554.88], ["met5", 20.00, 582.08], ["met5", 3050.00, 582.08], ["met5", 20.00, 609.28], ["met5", 3050.00, 609.28], ["met5", 20.00, 636.48], ["met5", 3050.00, 636.48], ["met5", 20.00, 663.68], ["met5", 3050.00, 663.68], ["met5", 20.00, 690.88], ["met5", 3050.00, 690.88], ["met5", 20.00, 718.08], ["met5", 3050.00, 718.08], ["met5", 20.00, 745.28], ["met5", 3050.00, 745.28], ["met5", 20.00, 772.48], ["met5", 3050.00, 772.48], ["met5", 20.00, 799.68], ["met5", 3050.00, 799.68], ["met5", 20.00, 826.88], ["met5", 3050.00, 826.88], ["met5", 20.00, 854.08], ["met5", 3050.00, 854.08], ["met5", 20.00, 881.28], ["met5", 3050.00, 881.28], ["met5", 20.00, 908.48], ["met5", 3050.00, 908.48], ["met5", 20.00, 935.68], ["met5", 3050.00, 935.68], ["met5", 20.00, 962.88], ["met5", 3050.00, 962.88], ["met5", 20.00, 990.08], ["met5", 3050.00, 990.08], ["met5", 20.00, 1017.28], ["met5", 3050.00, 1017.28], ["met5", 20.00, 1044.48], ["met5", 3050.00, 1044.48], ["met5", 20.00, 1071.68], ["met5", 3050.00, 1071.68], ["met5", 20.00, 1098.88], ["met5", 3050.00, 1098.88], ["met5", 20.00, 1126.08], ["met5", 3050.00, 1126.08], ["met5", 20.00, 1153.28], ["met5", 3050.00, 1153.28], ["met5", 20.00, 1180.48], ["met5", 3050.00, 1180.48], ["met5", 20.00, 1207.68], ["met5", 3050.00, 1207.68], ["met5", 20.00, 1234.88], ["met5", 3050.00, 1234.88], ["met5", 20.00, 1262.08], ["met5", 3050.00, 1262.08], ["met5", 20.00, 1289.28], ["met5", 3050.00, 1289.28], ["met5", 20.00, 1316.48], ["met5", 3050.00, 1316.48], ["met5", 20.00, 1343.68], ["met5", 3050.00, 1343.68], ["met5", 20.00, 1370.88], ["met5", 3050.00, 1370.88], ["met5", 20.00, 1398.08], ["met5", 3050.00, 1398.08], ["met5", 20.00, 1425.28], ["met5", 3050.00, 1425.28], ["met5", 20.00, 1452.48], ["met5", 3050.00, 1452.48], ["met5", 20.00, 1479.68], ["met5", 3050.00, 1479.68], ["met5", 20.00, 1506.88], ["met5", 3050.00, 1506.88], ["met5", 20.00, 1534.08], ["met5", 3050.00, 1534.08], ["met5", 20.00, 1561.28], ["met5", 3050.00, 1561.28], ["met5", 20.00, 1588.48], ["met5", 3050.00, 1588.48], ["met5", 20.00, 1615.68], ["met5", 3050.00, 1615.68], ["met5", 20.00, 1642.88], ["met5", 3050.00, 1642.88], ["met5", 20.00, 1670.08], ["met5", 3050.00, 1670.08], ["met5", 20.00, 1697.28], ["met5", 3050.00, 1697.28], ["met5", 20.00, 1724.48], ["met5", 3050.00, 1724.48], ["met5", 20.00, 1751.68], ["met5", 3050.00, 1751.68], ["met5", 20.00, 1778.88], ["met5", 3050.00, 1778.88], ["met5", 20.00, 1806.08], ["met5", 3050.00, 1806.08], ["met5", 20.00, 1833.28], ["met5", 3050.00, 1833.28], ["met5", 20.00, 1860.48], ["met5", 3050.00, 1860.48], ["met5", 20.00, 1887.68], ["met5", 3050.00, 1887.68], ["met5", 20.00, 1914.88], ["met5", 3050.00, 1914.88], ["met5", 20.00, 1942.08], ["met5", 3050.00, 1942.08], ["met5", 20.00, 1969.28], ["met5", 3050.00, 1969.28], ["met5", 20.00, 1996.48], ["met5", 3050.00, 1996.48], ["met5", 20.00, 2023.68], ["met5", 3050.00, 2023.68], ["met5", 20.00, 2050.88], ["met5", 3050.00, 2050.88]]
sources.VSS = [["met5", 20.00, 24.48], ["met5", 3050.00, 24.48], ["met5", 20.00, 51.68], ["met5", 3050.00, 51.68], ["met5", 20.00, 78.88], ["met5", 3050.00, 78.88], ["met5", 20.00, 106.08], ["met5", 3050.00, 106.08], ["met5", 20.00, 133.28], ["met5", 3050.00, 133.28], ["met5", 20.00, 160.48], ["met5", 3050.00, 160.48], ["met5", 20.00, 187.68], ["met5", 3050.00, 187.68], ["met5", 20.00, 214.88], ["met5", 3050.00, 214.88], ["met5", 20.00, 242.08], ["met5", 3050.00, 242.08], ["met5", 20.00, 269.28], ["met5", 3050.00, 269.28], ["met5", 20.00, 296.48], ["met5", 3050.00, 296.48], ["met5", 20.00, 323.68], ["met5", 3050.00, 323.68], ["met5", 20.00, 350.88], ["met5", 3050.00, 350.88], ["met5", 20.00, 378.08], ["met5", 3050.00, 378.08], ["met5", 20.00, 405.28], ["met5", 3050.00, 405.28], ["met5", 20.00, 432.48], ["met5", 3050.00, 432.48], ["met5", 20.00, 459.68], ["met5", 3050.00, 459.68], ["met5", 20.00, 486.88], ["met5", 3050.00, 486.88], ["met5", 20.00, 514.08], ["met5", 3050.00, 514.08], ["met5", 20.00, 541.28], ["met5", 3050.00, 541.28], ["met5", 20.00, 568.48], ["met5", 3050.00, 568.48], ["met5", 20.00, 595.68], ["met5", 3050.00, 595.68], ["met5", 20.00, 622.88], ["met5", 3050.00, 622.88], ["met5", 20.00, 650.08], ["met5", 3050.00, 650.08], ["met5", 20.00, 677.28], ["met5", 3050.00, 677.28], ["met5", 20.00, 704.48], ["met5", 3050.00, 704.48], ["met5", 20.00, 731.68], ["met5", 3050.00, 731.68], ["met5", 20.00, 758.88], ["met5", 3050.00, 758.88], ["met5", 20.00, 786.08], ["met5", 3050.00, 786.08], ["met5", 20.00, 813.28], ["met5", 3050.00, 813.28], ["met5", 20.00, 840.48], ["met5", 3050.00, 840.48], ["met5", 20.00, 867.68], ["met5", 3050.00, 867.68], ["met5", 20.00, 894.88], ["met5", 3050.00, 894.88], ["met5", 20.00, 922.08], ["met5", 3050.00, 922.08], ["met5", 20.00, 949.28], ["met5", 3050.00, 949.28], ["met5", 20.00, 976.48], ["met5", 3050.00, 976.48], ["met5", 20.00, 1003.68], ["met5", 3050.00, 1003.68], ["met5", 20.00, 1030.88], ["met5", 3050.00, 1030.88], ["met5", 20.00, 1058.08], ["met5", 3050.00, 1058.08], ["met5", 20.00, 1085.28], ["met5", 3050.00, 1085.28], ["met5", 20.00, 1112.48], ["met5", 3050.00, 1112.48], ["met5", 20.00, 1139.68], ["met5", 3050.00, 1139.68], ["met5", 20.00, 1166.88], ["met5", 3050.00, 1166.88], ["met5", 20.00, 1194.08], ["met5", 3050.00, 1194.08], ["met5", 20.00, 1221.28], ["met5", 3050.00, 1221.28], ["met5", 20.00, 1248.48], ["met5", 3050.00, 1248.48], ["met5", 20.00, 1275.68], ["met5", 3050.00, 1275.68], ["met5", 20.00, 1302.88], ["met5", 3050.00, 1302.88], ["met5", 20.00, 1330.08], ["met5", 3050.00, 1330.08], ["met5", 20.00, 1357.28], ["met5", 3050.00, 1357.28], ["met5", 20.00, 1384.48], ["met5", 3050.00, 1384.48], ["met5", 20.00, 1411.68], ["met5", 3050.00, 1411.68], ["met5", 20.00, 1438.88], ["met5", 3050.00, 1438.88], ["met5", 20.00, 1466.08], ["met5", 3050.00, 1466.08], ["met5", 20.00, 1493.28], ["met5", 3050.00, 1493.28], ["met5", 20.00, 1520.48], ["met5", 3050.00, 1520.48], ["met5", 20.00, 1547.68], ["met5", 3050.00, 1547.68], ["met5", 20.00, 1574.88], ["met5", 3050.00, 1574.88], ["met5", 20.00, 1602.08], ["met5", 3050.00, 1602.08], ["met5", 20.00, 1629.28], ["met5", 3050.00, 1629.28], ["met5", 20.00, 1656.48], ["met5", 3050.00, 1656.48], ["met5", 20.00, 1683.68], ["met5", 3050.00, 1683.68], ["met5", 20.00, 1710.88], ["met5", 3050.00, 1710.88], ["met5", 20.00, 1738.08], ["met5", 3050.00, 1738.08], ["met5", 20.00, 1765.28], ["met5", 3050.00, 1765.28], ["met5", 20.00, 1792.48], ["met5", 3050.00, 1792.48], ["met5", 20.00, 1819.68], ["met5", 3050.00, 1819.68], ["met5", 20.00, 1846.88], ["met5", 3050.00, 1846.88], ["met5", 20.00, 1874.08], ["met5", 3050.00, 1874.08], ["met5", 20.00, 1901.28], ["met5", 3050.00, 1901.28], ["met5", 20.00, 1928.48], ["met5", 3050.00, 1928.48], ["met5", 20.00, 1955.68], ["met5", 3050.00, 1955.68], ["met5", 20.00, 1982.88], ["met5", 3050.00, 1982.88], ["met5", 20.00, 2010.08], ["met5", 3050.00, 2010.08], ["met5", 20.00, 2037.28], ["met5", 3050.00, 2037.28]]
