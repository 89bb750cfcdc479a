# Supply bumps of rtm_top as feed points on M9, written by flow/rtm_top/bumps.tcl from the floorplan
[power]
sources.VDD_AO = [["M9", 26.740, 11.020], ["M9", 16.740, 11.020], ["M9", 176.740, 111.020], ["M9", 166.740, 111.020], ["M9", 326.740, 11.020], ["M9", 316.740, 11.020], ["M9", 476.740, 111.020], ["M9", 466.740, 111.020], ["M9", 626.740, 11.020], ["M9", 616.740, 11.020], ["M9", 776.740, 111.020], ["M9", 766.740, 111.020], ["M9", 926.740, 11.020], ["M9", 916.740, 11.020], ["M9", 1076.740, 111.020], ["M9", 1066.740, 111.020]]
sources.VDD_RM = [["M9", 21.540, 111.020], ["M9", 71.540, 61.020], ["M9", 121.540, 11.020], ["M9", 121.540, 111.020], ["M9", 171.540, 61.020], ["M9", 221.540, 11.020], ["M9", 221.540, 111.020], ["M9", 271.540, 61.020], ["M9", 321.540, 111.020], ["M9", 371.540, 61.020], ["M9", 421.540, 11.020], ["M9", 421.540, 111.020], ["M9", 471.540, 61.020], ["M9", 521.540, 11.020], ["M9", 521.540, 111.020], ["M9", 571.540, 61.020], ["M9", 621.540, 111.020], ["M9", 671.540, 61.020], ["M9", 721.540, 11.020], ["M9", 721.540, 111.020], ["M9", 771.540, 61.020], ["M9", 821.540, 11.020], ["M9", 821.540, 111.020], ["M9", 871.540, 61.020], ["M9", 921.540, 111.020], ["M9", 971.540, 61.020], ["M9", 1021.540, 11.020], ["M9", 1021.540, 111.020], ["M9", 1071.540, 61.020], ["M9", 1121.540, 11.020], ["M9", 1121.540, 111.020], ["M9", 1171.540, 61.020]]
sources.VSS = [["M9", 24.140, 61.020], ["M9", 14.140, 61.020], ["M9", 74.140, 11.020], ["M9", 64.140, 11.020], ["M9", 74.140, 111.020], ["M9", 64.140, 111.020], ["M9", 124.140, 61.020], ["M9", 114.140, 61.020], ["M9", 174.140, 11.020], ["M9", 164.140, 11.020], ["M9", 224.140, 61.020], ["M9", 214.140, 61.020], ["M9", 274.140, 11.020], ["M9", 264.140, 11.020], ["M9", 274.140, 111.020], ["M9", 264.140, 111.020], ["M9", 324.140, 61.020], ["M9", 314.140, 61.020], ["M9", 374.140, 11.020], ["M9", 364.140, 11.020], ["M9", 374.140, 111.020], ["M9", 364.140, 111.020], ["M9", 424.140, 61.020], ["M9", 414.140, 61.020], ["M9", 474.140, 11.020], ["M9", 464.140, 11.020], ["M9", 524.140, 61.020], ["M9", 514.140, 61.020], ["M9", 574.140, 11.020], ["M9", 564.140, 11.020], ["M9", 574.140, 111.020], ["M9", 564.140, 111.020], ["M9", 624.140, 61.020], ["M9", 614.140, 61.020], ["M9", 674.140, 11.020], ["M9", 664.140, 11.020], ["M9", 674.140, 111.020], ["M9", 664.140, 111.020], ["M9", 724.140, 61.020], ["M9", 714.140, 61.020], ["M9", 774.140, 11.020], ["M9", 764.140, 11.020], ["M9", 824.140, 61.020], ["M9", 814.140, 61.020], ["M9", 874.140, 11.020], ["M9", 864.140, 11.020], ["M9", 874.140, 111.020], ["M9", 864.140, 111.020], ["M9", 924.140, 61.020], ["M9", 914.140, 61.020], ["M9", 974.140, 11.020], ["M9", 964.140, 11.020], ["M9", 974.140, 111.020], ["M9", 964.140, 111.020], ["M9", 1024.140, 61.020], ["M9", 1014.140, 61.020], ["M9", 1074.140, 11.020], ["M9", 1064.140, 11.020], ["M9", 1124.140, 61.020], ["M9", 1114.140, 61.020], ["M9", 1174.140, 11.020], ["M9", 1164.140, 11.020], ["M9", 1174.140, 111.020], ["M9", 1164.140, 111.020]]
