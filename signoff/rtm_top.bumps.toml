# Supply bumps of rtm_top as feed points on M9, written by flow/rtm_top/bumps.tcl from the floorplan
[power]
sources.VDD_AO = [["M9", 26.740, 10.480], ["M9", 16.740, 10.480], ["M9", 176.740, 110.480], ["M9", 166.740, 110.480], ["M9", 326.740, 10.480], ["M9", 316.740, 10.480], ["M9", 476.740, 110.480], ["M9", 466.740, 110.480], ["M9", 626.740, 10.480], ["M9", 616.740, 10.480], ["M9", 776.740, 110.480], ["M9", 766.740, 110.480], ["M9", 926.740, 10.480], ["M9", 916.740, 10.480], ["M9", 1076.740, 110.480], ["M9", 1066.740, 110.480]]
sources.VDD_RM = [["M9", 21.540, 110.480], ["M9", 71.540, 60.480], ["M9", 121.540, 10.480], ["M9", 121.540, 110.480], ["M9", 171.540, 60.480], ["M9", 221.540, 10.480], ["M9", 221.540, 110.480], ["M9", 271.540, 60.480], ["M9", 321.540, 110.480], ["M9", 371.540, 60.480], ["M9", 421.540, 10.480], ["M9", 421.540, 110.480], ["M9", 471.540, 60.480], ["M9", 521.540, 10.480], ["M9", 521.540, 110.480], ["M9", 571.540, 60.480], ["M9", 621.540, 110.480], ["M9", 671.540, 60.480], ["M9", 721.540, 10.480], ["M9", 721.540, 110.480], ["M9", 771.540, 60.480], ["M9", 821.540, 10.480], ["M9", 821.540, 110.480], ["M9", 871.540, 60.480], ["M9", 921.540, 110.480], ["M9", 971.540, 60.480], ["M9", 1021.540, 10.480], ["M9", 1021.540, 110.480], ["M9", 1071.540, 60.480], ["M9", 1121.540, 10.480], ["M9", 1121.540, 110.480], ["M9", 1171.540, 60.480]]
sources.VSS = [["M9", 24.140, 60.480], ["M9", 14.140, 60.480], ["M9", 74.140, 10.480], ["M9", 64.140, 10.480], ["M9", 74.140, 110.480], ["M9", 64.140, 110.480], ["M9", 124.140, 60.480], ["M9", 114.140, 60.480], ["M9", 174.140, 10.480], ["M9", 164.140, 10.480], ["M9", 224.140, 60.480], ["M9", 214.140, 60.480], ["M9", 274.140, 10.480], ["M9", 264.140, 10.480], ["M9", 274.140, 110.480], ["M9", 264.140, 110.480], ["M9", 324.140, 60.480], ["M9", 314.140, 60.480], ["M9", 374.140, 10.480], ["M9", 364.140, 10.480], ["M9", 374.140, 110.480], ["M9", 364.140, 110.480], ["M9", 424.140, 60.480], ["M9", 414.140, 60.480], ["M9", 474.140, 10.480], ["M9", 464.140, 10.480], ["M9", 524.140, 60.480], ["M9", 514.140, 60.480], ["M9", 574.140, 10.480], ["M9", 564.140, 10.480], ["M9", 574.140, 110.480], ["M9", 564.140, 110.480], ["M9", 624.140, 60.480], ["M9", 614.140, 60.480], ["M9", 674.140, 10.480], ["M9", 664.140, 10.480], ["M9", 674.140, 110.480], ["M9", 664.140, 110.480], ["M9", 724.140, 60.480], ["M9", 714.140, 60.480], ["M9", 774.140, 10.480], ["M9", 764.140, 10.480], ["M9", 824.140, 60.480], ["M9", 814.140, 60.480], ["M9", 874.140, 10.480], ["M9", 864.140, 10.480], ["M9", 874.140, 110.480], ["M9", 864.140, 110.480], ["M9", 924.140, 60.480], ["M9", 914.140, 60.480], ["M9", 974.140, 10.480], ["M9", 964.140, 10.480], ["M9", 974.140, 110.480], ["M9", 964.140, 110.480], ["M9", 1024.140, 60.480], ["M9", 1014.140, 60.480], ["M9", 1074.140, 10.480], ["M9", 1064.140, 10.480], ["M9", 1124.140, 60.480], ["M9", 1114.140, 60.480], ["M9", 1174.140, 10.480], ["M9", 1164.140, 10.480], ["M9", 1174.140, 110.480], ["M9", 1164.140, 110.480]]
