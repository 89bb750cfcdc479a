# Supply bumps of rtm_top as feed points on M9, written by flow/rtm_top/bumps.tcl from the floorplan
[power]
sources.VDD_AO = [["M9", 20.485, 2.940], ["M9", 20.485, 4.940], ["M9", 20.485, 6.940], ["M9", 20.485, 8.940], ["M9", 20.485, 10.940], ["M9", 20.485, 12.940], ["M9", 20.485, 14.940], ["M9", 20.485, 16.940], ["M9", 170.485, 102.940], ["M9", 170.485, 104.940], ["M9", 170.485, 106.940], ["M9", 170.485, 108.940], ["M9", 170.485, 110.940], ["M9", 170.485, 112.940], ["M9", 170.485, 114.940], ["M9", 170.485, 116.940], ["M9", 320.485, 2.940], ["M9", 320.485, 4.940], ["M9", 320.485, 6.940], ["M9", 320.485, 8.940], ["M9", 320.485, 10.940], ["M9", 320.485, 12.940], ["M9", 320.485, 14.940], ["M9", 320.485, 16.940], ["M9", 470.485, 102.940], ["M9", 470.485, 104.940], ["M9", 470.485, 106.940], ["M9", 470.485, 108.940], ["M9", 470.485, 110.940], ["M9", 470.485, 112.940], ["M9", 470.485, 114.940], ["M9", 470.485, 116.940], ["M9", 620.485, 2.940], ["M9", 620.485, 4.940], ["M9", 620.485, 6.940], ["M9", 620.485, 8.940], ["M9", 620.485, 10.940], ["M9", 620.485, 12.940], ["M9", 620.485, 14.940], ["M9", 620.485, 16.940], ["M9", 720.485, 102.940], ["M9", 720.485, 104.940], ["M9", 720.485, 106.940], ["M9", 720.485, 108.940], ["M9", 720.485, 110.940], ["M9", 720.485, 112.940], ["M9", 720.485, 114.940], ["M9", 720.485, 116.940], ["M9", 870.485, 2.940], ["M9", 870.485, 4.940], ["M9", 870.485, 6.940], ["M9", 870.485, 8.940], ["M9", 870.485, 10.940], ["M9", 870.485, 12.940], ["M9", 870.485, 14.940], ["M9", 870.485, 16.940], ["M9", 1020.485, 102.940], ["M9", 1020.485, 104.940], ["M9", 1020.485, 106.940], ["M9", 1020.485, 108.940], ["M9", 1020.485, 110.940], ["M9", 1020.485, 112.940], ["M9", 1020.485, 114.940], ["M9", 1020.485, 116.940], ["M9", 1170.485, 2.940], ["M9", 1170.485, 4.940], ["M9", 1170.485, 6.940], ["M9", 1170.485, 8.940], ["M9", 1170.485, 10.940], ["M9", 1170.485, 12.940], ["M9", 1170.485, 14.940], ["M9", 1170.485, 16.940]]
sources.VDD_RM = [["M9", 26.735, 102.940], ["M9", 26.735, 104.940], ["M9", 26.735, 106.940], ["M9", 26.735, 108.940], ["M9", 26.735, 110.940], ["M9", 26.735, 112.940], ["M9", 26.735, 114.940], ["M9", 26.735, 116.940], ["M9", 17.360, 102.940], ["M9", 17.360, 104.940], ["M9", 17.360, 106.940], ["M9", 17.360, 108.940], ["M9", 17.360, 110.940], ["M9", 17.360, 112.940], ["M9", 17.360, 114.940], ["M9", 17.360, 116.940], ["M9", 76.735, 52.940], ["M9", 76.735, 54.940], ["M9", 76.735, 56.940], ["M9", 76.735, 58.940], ["M9", 76.735, 60.940], ["M9", 76.735, 62.940], ["M9", 76.735, 64.940], ["M9", 76.735, 66.940], ["M9", 67.360, 52.940], ["M9", 67.360, 54.940], ["M9", 67.360, 56.940], ["M9", 67.360, 58.940], ["M9", 67.360, 60.940], ["M9", 67.360, 62.940], ["M9", 67.360, 64.940], ["M9", 67.360, 66.940], ["M9", 126.735, 2.940], ["M9", 126.735, 4.940], ["M9", 126.735, 6.940], ["M9", 126.735, 8.940], ["M9", 126.735, 10.940], ["M9", 126.735, 12.940], ["M9", 126.735, 14.940], ["M9", 126.735, 16.940], ["M9", 117.360, 2.940], ["M9", 117.360, 4.940], ["M9", 117.360, 6.940], ["M9", 117.360, 8.940], ["M9", 117.360, 10.940], ["M9", 117.360, 12.940], ["M9", 117.360, 14.940], ["M9", 117.360, 16.940], ["M9", 126.735, 102.940], ["M9", 126.735, 104.940], ["M9", 126.735, 106.940], ["M9", 126.735, 108.940], ["M9", 126.735, 110.940], ["M9", 126.735, 112.940], ["M9", 126.735, 114.940], ["M9", 126.735, 116.940], ["M9", 117.360, 102.940], ["M9", 117.360, 104.940], ["M9", 117.360, 106.940], ["M9", 117.360, 108.940], ["M9", 117.360, 110.940], ["M9", 117.360, 112.940], ["M9", 117.360, 114.940], ["M9", 117.360, 116.940], ["M9", 176.735, 52.940], ["M9", 176.735, 54.940], ["M9", 176.735, 56.940], ["M9", 176.735, 58.940], ["M9", 176.735, 60.940], ["M9", 176.735, 62.940], ["M9", 176.735, 64.940], ["M9", 176.735, 66.940], ["M9", 167.360, 52.940], ["M9", 167.360, 54.940], ["M9", 167.360, 56.940], ["M9", 167.360, 58.940], ["M9", 167.360, 60.940], ["M9", 167.360, 62.940], ["M9", 167.360, 64.940], ["M9", 167.360, 66.940], ["M9", 226.735, 2.940], ["M9", 226.735, 4.940], ["M9", 226.735, 6.940], ["M9", 226.735, 8.940], ["M9", 226.735, 10.940], ["M9", 226.735, 12.940], ["M9", 226.735, 14.940], ["M9", 226.735, 16.940], ["M9", 217.360, 2.940], ["M9", 217.360, 4.940], ["M9", 217.360, 6.940], ["M9", 217.360, 8.940], ["M9", 217.360, 10.940], ["M9", 217.360, 12.940], ["M9", 217.360, 14.940], ["M9", 217.360, 16.940], ["M9", 226.735, 102.940], ["M9", 226.735, 104.940], ["M9", 226.735, 106.940], ["M9", 226.735, 108.940], ["M9", 226.735, 110.940], ["M9", 226.735, 112.940], ["M9", 226.735, 114.940], ["M9", 226.735, 116.940], ["M9", 217.360, 102.940], ["M9", 217.360, 104.940], ["M9", 217.360, 106.940], ["M9", 217.360, 108.940], ["M9", 217.360, 110.940], ["M9", 217.360, 112.940], ["M9", 217.360, 114.940], ["M9", 217.360, 116.940], ["M9", 276.735, 52.940], ["M9", 276.735, 54.940], ["M9", 276.735, 56.940], ["M9", 276.735, 58.940], ["M9", 276.735, 60.940], ["M9", 276.735, 62.940], ["M9", 276.735, 64.940], ["M9", 276.735, 66.940], ["M9", 267.360, 52.940], ["M9", 267.360, 54.940], ["M9", 267.360, 56.940], ["M9", 267.360, 58.940], ["M9", 267.360, 60.940], ["M9", 267.360, 62.940], ["M9", 267.360, 64.940], ["M9", 267.360, 66.940], ["M9", 326.735, 102.940], ["M9", 326.735, 104.940], ["M9", 326.735, 106.940], ["M9", 326.735, 108.940], ["M9", 326.735, 110.940], ["M9", 326.735, 112.940], ["M9", 326.735, 114.940], ["M9", 326.735, 116.940], ["M9", 317.360, 102.940], ["M9", 317.360, 104.940], ["M9", 317.360, 106.940], ["M9", 317.360, 108.940], ["M9", 317.360, 110.940], ["M9", 317.360, 112.940], ["M9", 317.360, 114.940], ["M9", 317.360, 116.940], ["M9", 376.735, 52.940], ["M9", 376.735, 54.940], ["M9", 376.735, 56.940], ["M9", 376.735, 58.940], ["M9", 376.735, 60.940], ["M9", 376.735, 62.940], ["M9", 376.735, 64.940], ["M9", 376.735, 66.940], ["M9", 367.360, 52.940], ["M9", 367.360, 54.940], ["M9", 367.360, 56.940], ["M9", 367.360, 58.940], ["M9", 367.360, 60.940], ["M9", 367.360, 62.940], ["M9", 367.360, 64.940], ["M9", 367.360, 66.940], ["M9", 426.735, 2.940], ["M9", 426.735, 4.940], ["M9", 426.735, 6.940], ["M9", 426.735, 8.940], ["M9", 426.735, 10.940], ["M9", 426.735, 12.940], ["M9", 426.735, 14.940], ["M9", 426.735, 16.940], ["M9", 417.360, 2.940], ["M9", 417.360, 4.940], ["M9", 417.360, 6.940], ["M9", 417.360, 8.940], ["M9", 417.360, 10.940], ["M9", 417.360, 12.940], ["M9", 417.360, 14.940], ["M9", 417.360, 16.940], ["M9", 426.735, 102.940], ["M9", 426.735, 104.940], ["M9", 426.735, 106.940], ["M9", 426.735, 108.940], ["M9", 426.735, 110.940], ["M9", 426.735, 112.940], ["M9", 426.735, 114.940], ["M9", 426.735, 116.940], ["M9", 417.360, 102.940], ["M9", 417.360, 104.940], ["M9", 417.360, 106.940], ["M9", 417.360, 108.940], ["M9", 417.360, 110.940], ["M9", 417.360, 112.940], ["M9", 417.360, 114.940], ["M9", 417.360, 116.940], ["M9", 476.735, 52.940], ["M9", 476.735, 54.940], ["M9", 476.735, 56.940], ["M9", 476.735, 58.940], ["M9", 476.735, 60.940], ["M9", 476.735, 62.940], ["M9", 476.735, 64.940], ["M9", 476.735, 66.940], ["M9", 467.360, 52.940], ["M9", 467.360, 54.940], ["M9", 467.360, 56.940], ["M9", 467.360, 58.940], ["M9", 467.360, 60.940], ["M9", 467.360, 62.940], ["M9", 467.360, 64.940], ["M9", 467.360, 66.940], ["M9", 526.735, 2.940], ["M9", 526.735, 4.940], ["M9", 526.735, 6.940], ["M9", 526.735, 8.940], ["M9", 526.735, 10.940], ["M9", 526.735, 12.940], ["M9", 526.735, 14.940], ["M9", 526.735, 16.940], ["M9", 517.360, 2.940], ["M9", 517.360, 4.940], ["M9", 517.360, 6.940], ["M9", 517.360, 8.940], ["M9", 517.360, 10.940], ["M9", 517.360, 12.940], ["M9", 517.360, 14.940], ["M9", 517.360, 16.940], ["M9", 526.735, 102.940], ["M9", 526.735, 104.940], ["M9", 526.735, 106.940], ["M9", 526.735, 108.940], ["M9", 526.735, 110.940], ["M9", 526.735, 112.940], ["M9", 526.735, 114.940], ["M9", 526.735, 116.940], ["M9", 517.360, 102.940], ["M9", 517.360, 104.940], ["M9", 517.360, 106.940], ["M9", 517.360, 108.940], ["M9", 517.360, 110.940], ["M9", 517.360, 112.940], ["M9", 517.360, 114.940], ["M9", 517.360, 116.940], ["M9", 576.735, 52.940], ["M9", 576.735, 54.940], ["M9", 576.735, 56.940], ["M9", 576.735, 58.940], ["M9", 576.735, 60.940], ["M9", 576.735, 62.940], ["M9", 576.735, 64.940], ["M9", 576.735, 66.940], ["M9", 567.360, 52.940], ["M9", 567.360, 54.940], ["M9", 567.360, 56.940], ["M9", 567.360, 58.940], ["M9", 567.360, 60.940], ["M9", 567.360, 62.940], ["M9", 567.360, 64.940], ["M9", 567.360, 66.940], ["M9", 626.735, 102.940], ["M9", 626.735, 104.940], ["M9", 626.735, 106.940], ["M9", 626.735, 108.940], ["M9", 626.735, 110.940], ["M9", 626.735, 112.940], ["M9", 626.735, 114.940], ["M9", 626.735, 116.940], ["M9", 617.360, 102.940], ["M9", 617.360, 104.940], ["M9", 617.360, 106.940], ["M9", 617.360, 108.940], ["M9", 617.360, 110.940], ["M9", 617.360, 112.940], ["M9", 617.360, 114.940], ["M9", 617.360, 116.940], ["M9", 676.735, 52.940], ["M9", 676.735, 54.940], ["M9", 676.735, 56.940], ["M9", 676.735, 58.940], ["M9", 676.735, 60.940], ["M9", 676.735, 62.940], ["M9", 676.735, 64.940], ["M9", 676.735, 66.940], ["M9", 667.360, 52.940], ["M9", 667.360, 54.940], ["M9", 667.360, 56.940], ["M9", 667.360, 58.940], ["M9", 667.360, 60.940], ["M9", 667.360, 62.940], ["M9", 667.360, 64.940], ["M9", 667.360, 66.940], ["M9", 726.735, 2.940], ["M9", 726.735, 4.940], ["M9", 726.735, 6.940], ["M9", 726.735, 8.940], ["M9", 726.735, 10.940], ["M9", 726.735, 12.940], ["M9", 726.735, 14.940], ["M9", 726.735, 16.940], ["M9", 717.360, 2.940], ["M9", 717.360, 4.940], ["M9", 717.360, 6.940], ["M9", 717.360, 8.940], ["M9", 717.360, 10.940], ["M9", 717.360, 12.940], ["M9", 717.360, 14.940], ["M9", 717.360, 16.940], ["M9", 776.735, 52.940], ["M9", 776.735, 54.940], ["M9", 776.735, 56.940], ["M9", 776.735, 58.940], ["M9", 776.735, 60.940], ["M9", 776.735, 62.940], ["M9", 776.735, 64.940], ["M9", 776.735, 66.940], ["M9", 767.360, 52.940], ["M9", 767.360, 54.940], ["M9", 767.360, 56.940], ["M9", 767.360, 58.940], ["M9", 767.360, 60.940], ["M9", 767.360, 62.940], ["M9", 767.360, 64.940], ["M9", 767.360, 66.940], ["M9", 826.735, 2.940], ["M9", 826.735, 4.940], ["M9", 826.735, 6.940], ["M9", 826.735, 8.940], ["M9", 826.735, 10.940], ["M9", 826.735, 12.940], ["M9", 826.735, 14.940], ["M9", 826.735, 16.940], ["M9", 817.360, 2.940], ["M9", 817.360, 4.940], ["M9", 817.360, 6.940], ["M9", 817.360, 8.940], ["M9", 817.360, 10.940], ["M9", 817.360, 12.940], ["M9", 817.360, 14.940], ["M9", 817.360, 16.940], ["M9", 826.735, 102.940], ["M9", 826.735, 104.940], ["M9", 826.735, 106.940], ["M9", 826.735, 108.940], ["M9", 826.735, 110.940], ["M9", 826.735, 112.940], ["M9", 826.735, 114.940], ["M9", 826.735, 116.940], ["M9", 817.360, 102.940], ["M9", 817.360, 104.940], ["M9", 817.360, 106.940], ["M9", 817.360, 108.940], ["M9", 817.360, 110.940], ["M9", 817.360, 112.940], ["M9", 817.360, 114.940], ["M9", 817.360, 116.940], ["M9", 876.735, 52.940], ["M9", 876.735, 54.940], ["M9", 876.735, 56.940], ["M9", 876.735, 58.940], ["M9", 876.735, 60.940], ["M9", 876.735, 62.940], ["M9", 876.735, 64.940], ["M9", 876.735, 66.940], ["M9", 867.360, 52.940], ["M9", 867.360, 54.940], ["M9", 867.360, 56.940], ["M9", 867.360, 58.940], ["M9", 867.360, 60.940], ["M9", 867.360, 62.940], ["M9", 867.360, 64.940], ["M9", 867.360, 66.940], ["M9", 926.735, 2.940], ["M9", 926.735, 4.940], ["M9", 926.735, 6.940], ["M9", 926.735, 8.940], ["M9", 926.735, 10.940], ["M9", 926.735, 12.940], ["M9", 926.735, 14.940], ["M9", 926.735, 16.940], ["M9", 917.360, 2.940], ["M9", 917.360, 4.940], ["M9", 917.360, 6.940], ["M9", 917.360, 8.940], ["M9", 917.360, 10.940], ["M9", 917.360, 12.940], ["M9", 917.360, 14.940], ["M9", 917.360, 16.940], ["M9", 926.735, 102.940], ["M9", 926.735, 104.940], ["M9", 926.735, 106.940], ["M9", 926.735, 108.940], ["M9", 926.735, 110.940], ["M9", 926.735, 112.940], ["M9", 926.735, 114.940], ["M9", 926.735, 116.940], ["M9", 917.360, 102.940], ["M9", 917.360, 104.940], ["M9", 917.360, 106.940], ["M9", 917.360, 108.940], ["M9", 917.360, 110.940], ["M9", 917.360, 112.940], ["M9", 917.360, 114.940], ["M9", 917.360, 116.940], ["M9", 976.735, 52.940], ["M9", 976.735, 54.940], ["M9", 976.735, 56.940], ["M9", 976.735, 58.940], ["M9", 976.735, 60.940], ["M9", 976.735, 62.940], ["M9", 976.735, 64.940], ["M9", 976.735, 66.940], ["M9", 967.360, 52.940], ["M9", 967.360, 54.940], ["M9", 967.360, 56.940], ["M9", 967.360, 58.940], ["M9", 967.360, 60.940], ["M9", 967.360, 62.940], ["M9", 967.360, 64.940], ["M9", 967.360, 66.940], ["M9", 1026.735, 2.940], ["M9", 1026.735, 4.940], ["M9", 1026.735, 6.940], ["M9", 1026.735, 8.940], ["M9", 1026.735, 10.940], ["M9", 1026.735, 12.940], ["M9", 1026.735, 14.940], ["M9", 1026.735, 16.940], ["M9", 1017.360, 2.940], ["M9", 1017.360, 4.940], ["M9", 1017.360, 6.940], ["M9", 1017.360, 8.940], ["M9", 1017.360, 10.940], ["M9", 1017.360, 12.940], ["M9", 1017.360, 14.940], ["M9", 1017.360, 16.940], ["M9", 1076.735, 52.940], ["M9", 1076.735, 54.940], ["M9", 1076.735, 56.940], ["M9", 1076.735, 58.940], ["M9", 1076.735, 60.940], ["M9", 1076.735, 62.940], ["M9", 1076.735, 64.940], ["M9", 1076.735, 66.940], ["M9", 1067.360, 52.940], ["M9", 1067.360, 54.940], ["M9", 1067.360, 56.940], ["M9", 1067.360, 58.940], ["M9", 1067.360, 60.940], ["M9", 1067.360, 62.940], ["M9", 1067.360, 64.940], ["M9", 1067.360, 66.940], ["M9", 1126.735, 2.940], ["M9", 1126.735, 4.940], ["M9", 1126.735, 6.940], ["M9", 1126.735, 8.940], ["M9", 1126.735, 10.940], ["M9", 1126.735, 12.940], ["M9", 1126.735, 14.940], ["M9", 1126.735, 16.940], ["M9", 1117.360, 2.940], ["M9", 1117.360, 4.940], ["M9", 1117.360, 6.940], ["M9", 1117.360, 8.940], ["M9", 1117.360, 10.940], ["M9", 1117.360, 12.940], ["M9", 1117.360, 14.940], ["M9", 1117.360, 16.940], ["M9", 1126.735, 102.940], ["M9", 1126.735, 104.940], ["M9", 1126.735, 106.940], ["M9", 1126.735, 108.940], ["M9", 1126.735, 110.940], ["M9", 1126.735, 112.940], ["M9", 1126.735, 114.940], ["M9", 1126.735, 116.940], ["M9", 1117.360, 102.940], ["M9", 1117.360, 104.940], ["M9", 1117.360, 106.940], ["M9", 1117.360, 108.940], ["M9", 1117.360, 110.940], ["M9", 1117.360, 112.940], ["M9", 1117.360, 114.940], ["M9", 1117.360, 116.940], ["M9", 1176.735, 52.940], ["M9", 1176.735, 54.940], ["M9", 1176.735, 56.940], ["M9", 1176.735, 58.940], ["M9", 1176.735, 60.940], ["M9", 1176.735, 62.940], ["M9", 1176.735, 64.940], ["M9", 1176.735, 66.940], ["M9", 1167.360, 52.940], ["M9", 1167.360, 54.940], ["M9", 1167.360, 56.940], ["M9", 1167.360, 58.940], ["M9", 1167.360, 60.940], ["M9", 1167.360, 62.940], ["M9", 1167.360, 64.940], ["M9", 1167.360, 66.940]]
sources.VSS = [["M9", 23.610, 52.940], ["M9", 23.610, 54.940], ["M9", 23.610, 56.940], ["M9", 23.610, 58.940], ["M9", 23.610, 60.940], ["M9", 23.610, 62.940], ["M9", 23.610, 64.940], ["M9", 23.610, 66.940], ["M9", 14.235, 52.940], ["M9", 14.235, 54.940], ["M9", 14.235, 56.940], ["M9", 14.235, 58.940], ["M9", 14.235, 60.940], ["M9", 14.235, 62.940], ["M9", 14.235, 64.940], ["M9", 14.235, 66.940], ["M9", 73.610, 2.940], ["M9", 73.610, 4.940], ["M9", 73.610, 6.940], ["M9", 73.610, 8.940], ["M9", 73.610, 10.940], ["M9", 73.610, 12.940], ["M9", 73.610, 14.940], ["M9", 73.610, 16.940], ["M9", 64.235, 2.940], ["M9", 64.235, 4.940], ["M9", 64.235, 6.940], ["M9", 64.235, 8.940], ["M9", 64.235, 10.940], ["M9", 64.235, 12.940], ["M9", 64.235, 14.940], ["M9", 64.235, 16.940], ["M9", 73.610, 102.940], ["M9", 73.610, 104.940], ["M9", 73.610, 106.940], ["M9", 73.610, 108.940], ["M9", 73.610, 110.940], ["M9", 73.610, 112.940], ["M9", 73.610, 114.940], ["M9", 73.610, 116.940], ["M9", 64.235, 102.940], ["M9", 64.235, 104.940], ["M9", 64.235, 106.940], ["M9", 64.235, 108.940], ["M9", 64.235, 110.940], ["M9", 64.235, 112.940], ["M9", 64.235, 114.940], ["M9", 64.235, 116.940], ["M9", 123.610, 52.940], ["M9", 123.610, 54.940], ["M9", 123.610, 56.940], ["M9", 123.610, 58.940], ["M9", 123.610, 60.940], ["M9", 123.610, 62.940], ["M9", 123.610, 64.940], ["M9", 123.610, 66.940], ["M9", 114.235, 52.940], ["M9", 114.235, 54.940], ["M9", 114.235, 56.940], ["M9", 114.235, 58.940], ["M9", 114.235, 60.940], ["M9", 114.235, 62.940], ["M9", 114.235, 64.940], ["M9", 114.235, 66.940], ["M9", 173.610, 2.940], ["M9", 173.610, 4.940], ["M9", 173.610, 6.940], ["M9", 173.610, 8.940], ["M9", 173.610, 10.940], ["M9", 173.610, 12.940], ["M9", 173.610, 14.940], ["M9", 173.610, 16.940], ["M9", 164.235, 2.940], ["M9", 164.235, 4.940], ["M9", 164.235, 6.940], ["M9", 164.235, 8.940], ["M9", 164.235, 10.940], ["M9", 164.235, 12.940], ["M9", 164.235, 14.940], ["M9", 164.235, 16.940], ["M9", 223.610, 52.940], ["M9", 223.610, 54.940], ["M9", 223.610, 56.940], ["M9", 223.610, 58.940], ["M9", 223.610, 60.940], ["M9", 223.610, 62.940], ["M9", 223.610, 64.940], ["M9", 223.610, 66.940], ["M9", 214.235, 52.940], ["M9", 214.235, 54.940], ["M9", 214.235, 56.940], ["M9", 214.235, 58.940], ["M9", 214.235, 60.940], ["M9", 214.235, 62.940], ["M9", 214.235, 64.940], ["M9", 214.235, 66.940], ["M9", 273.610, 2.940], ["M9", 273.610, 4.940], ["M9", 273.610, 6.940], ["M9", 273.610, 8.940], ["M9", 273.610, 10.940], ["M9", 273.610, 12.940], ["M9", 273.610, 14.940], ["M9", 273.610, 16.940], ["M9", 264.235, 2.940], ["M9", 264.235, 4.940], ["M9", 264.235, 6.940], ["M9", 264.235, 8.940], ["M9", 264.235, 10.940], ["M9", 264.235, 12.940], ["M9", 264.235, 14.940], ["M9", 264.235, 16.940], ["M9", 273.610, 102.940], ["M9", 273.610, 104.940], ["M9", 273.610, 106.940], ["M9", 273.610, 108.940], ["M9", 273.610, 110.940], ["M9", 273.610, 112.940], ["M9", 273.610, 114.940], ["M9", 273.610, 116.940], ["M9", 264.235, 102.940], ["M9", 264.235, 104.940], ["M9", 264.235, 106.940], ["M9", 264.235, 108.940], ["M9", 264.235, 110.940], ["M9", 264.235, 112.940], ["M9", 264.235, 114.940], ["M9", 264.235, 116.940], ["M9", 323.610, 52.940], ["M9", 323.610, 54.940], ["M9", 323.610, 56.940], ["M9", 323.610, 58.940], ["M9", 323.610, 60.940], ["M9", 323.610, 62.940], ["M9", 323.610, 64.940], ["M9", 323.610, 66.940], ["M9", 314.235, 52.940], ["M9", 314.235, 54.940], ["M9", 314.235, 56.940], ["M9", 314.235, 58.940], ["M9", 314.235, 60.940], ["M9", 314.235, 62.940], ["M9", 314.235, 64.940], ["M9", 314.235, 66.940], ["M9", 373.610, 2.940], ["M9", 373.610, 4.940], ["M9", 373.610, 6.940], ["M9", 373.610, 8.940], ["M9", 373.610, 10.940], ["M9", 373.610, 12.940], ["M9", 373.610, 14.940], ["M9", 373.610, 16.940], ["M9", 364.235, 2.940], ["M9", 364.235, 4.940], ["M9", 364.235, 6.940], ["M9", 364.235, 8.940], ["M9", 364.235, 10.940], ["M9", 364.235, 12.940], ["M9", 364.235, 14.940], ["M9", 364.235, 16.940], ["M9", 373.610, 102.940], ["M9", 373.610, 104.940], ["M9", 373.610, 106.940], ["M9", 373.610, 108.940], ["M9", 373.610, 110.940], ["M9", 373.610, 112.940], ["M9", 373.610, 114.940], ["M9", 373.610, 116.940], ["M9", 364.235, 102.940], ["M9", 364.235, 104.940], ["M9", 364.235, 106.940], ["M9", 364.235, 108.940], ["M9", 364.235, 110.940], ["M9", 364.235, 112.940], ["M9", 364.235, 114.940], ["M9", 364.235, 116.940], ["M9", 423.610, 52.940], ["M9", 423.610, 54.940], ["M9", 423.610, 56.940], ["M9", 423.610, 58.940], ["M9", 423.610, 60.940], ["M9", 423.610, 62.940], ["M9", 423.610, 64.940], ["M9", 423.610, 66.940], ["M9", 414.235, 52.940], ["M9", 414.235, 54.940], ["M9", 414.235, 56.940], ["M9", 414.235, 58.940], ["M9", 414.235, 60.940], ["M9", 414.235, 62.940], ["M9", 414.235, 64.940], ["M9", 414.235, 66.940], ["M9", 473.610, 2.940], ["M9", 473.610, 4.940], ["M9", 473.610, 6.940], ["M9", 473.610, 8.940], ["M9", 473.610, 10.940], ["M9", 473.610, 12.940], ["M9", 473.610, 14.940], ["M9", 473.610, 16.940], ["M9", 464.235, 2.940], ["M9", 464.235, 4.940], ["M9", 464.235, 6.940], ["M9", 464.235, 8.940], ["M9", 464.235, 10.940], ["M9", 464.235, 12.940], ["M9", 464.235, 14.940], ["M9", 464.235, 16.940], ["M9", 523.610, 52.940], ["M9", 523.610, 54.940], ["M9", 523.610, 56.940], ["M9", 523.610, 58.940], ["M9", 523.610, 60.940], ["M9", 523.610, 62.940], ["M9", 523.610, 64.940], ["M9", 523.610, 66.940], ["M9", 514.235, 52.940], ["M9", 514.235, 54.940], ["M9", 514.235, 56.940], ["M9", 514.235, 58.940], ["M9", 514.235, 60.940], ["M9", 514.235, 62.940], ["M9", 514.235, 64.940], ["M9", 514.235, 66.940], ["M9", 573.610, 2.940], ["M9", 573.610, 4.940], ["M9", 573.610, 6.940], ["M9", 573.610, 8.940], ["M9", 573.610, 10.940], ["M9", 573.610, 12.940], ["M9", 573.610, 14.940], ["M9", 573.610, 16.940], ["M9", 564.235, 2.940], ["M9", 564.235, 4.940], ["M9", 564.235, 6.940], ["M9", 564.235, 8.940], ["M9", 564.235, 10.940], ["M9", 564.235, 12.940], ["M9", 564.235, 14.940], ["M9", 564.235, 16.940], ["M9", 573.610, 102.940], ["M9", 573.610, 104.940], ["M9", 573.610, 106.940], ["M9", 573.610, 108.940], ["M9", 573.610, 110.940], ["M9", 573.610, 112.940], ["M9", 573.610, 114.940], ["M9", 573.610, 116.940], ["M9", 564.235, 102.940], ["M9", 564.235, 104.940], ["M9", 564.235, 106.940], ["M9", 564.235, 108.940], ["M9", 564.235, 110.940], ["M9", 564.235, 112.940], ["M9", 564.235, 114.940], ["M9", 564.235, 116.940], ["M9", 623.610, 52.940], ["M9", 623.610, 54.940], ["M9", 623.610, 56.940], ["M9", 623.610, 58.940], ["M9", 623.610, 60.940], ["M9", 623.610, 62.940], ["M9", 623.610, 64.940], ["M9", 623.610, 66.940], ["M9", 614.235, 52.940], ["M9", 614.235, 54.940], ["M9", 614.235, 56.940], ["M9", 614.235, 58.940], ["M9", 614.235, 60.940], ["M9", 614.235, 62.940], ["M9", 614.235, 64.940], ["M9", 614.235, 66.940], ["M9", 673.610, 2.940], ["M9", 673.610, 4.940], ["M9", 673.610, 6.940], ["M9", 673.610, 8.940], ["M9", 673.610, 10.940], ["M9", 673.610, 12.940], ["M9", 673.610, 14.940], ["M9", 673.610, 16.940], ["M9", 664.235, 2.940], ["M9", 664.235, 4.940], ["M9", 664.235, 6.940], ["M9", 664.235, 8.940], ["M9", 664.235, 10.940], ["M9", 664.235, 12.940], ["M9", 664.235, 14.940], ["M9", 664.235, 16.940], ["M9", 673.610, 102.940], ["M9", 673.610, 104.940], ["M9", 673.610, 106.940], ["M9", 673.610, 108.940], ["M9", 673.610, 110.940], ["M9", 673.610, 112.940], ["M9", 673.610, 114.940], ["M9", 673.610, 116.940], ["M9", 664.235, 102.940], ["M9", 664.235, 104.940], ["M9", 664.235, 106.940], ["M9", 664.235, 108.940], ["M9", 664.235, 110.940], ["M9", 664.235, 112.940], ["M9", 664.235, 114.940], ["M9", 664.235, 116.940], ["M9", 723.610, 52.940], ["M9", 723.610, 54.940], ["M9", 723.610, 56.940], ["M9", 723.610, 58.940], ["M9", 723.610, 60.940], ["M9", 723.610, 62.940], ["M9", 723.610, 64.940], ["M9", 723.610, 66.940], ["M9", 714.235, 52.940], ["M9", 714.235, 54.940], ["M9", 714.235, 56.940], ["M9", 714.235, 58.940], ["M9", 714.235, 60.940], ["M9", 714.235, 62.940], ["M9", 714.235, 64.940], ["M9", 714.235, 66.940], ["M9", 773.610, 2.940], ["M9", 773.610, 4.940], ["M9", 773.610, 6.940], ["M9", 773.610, 8.940], ["M9", 773.610, 10.940], ["M9", 773.610, 12.940], ["M9", 773.610, 14.940], ["M9", 773.610, 16.940], ["M9", 764.235, 2.940], ["M9", 764.235, 4.940], ["M9", 764.235, 6.940], ["M9", 764.235, 8.940], ["M9", 764.235, 10.940], ["M9", 764.235, 12.940], ["M9", 764.235, 14.940], ["M9", 764.235, 16.940], ["M9", 773.610, 102.940], ["M9", 773.610, 104.940], ["M9", 773.610, 106.940], ["M9", 773.610, 108.940], ["M9", 773.610, 110.940], ["M9", 773.610, 112.940], ["M9", 773.610, 114.940], ["M9", 773.610, 116.940], ["M9", 764.235, 102.940], ["M9", 764.235, 104.940], ["M9", 764.235, 106.940], ["M9", 764.235, 108.940], ["M9", 764.235, 110.940], ["M9", 764.235, 112.940], ["M9", 764.235, 114.940], ["M9", 764.235, 116.940], ["M9", 823.610, 52.940], ["M9", 823.610, 54.940], ["M9", 823.610, 56.940], ["M9", 823.610, 58.940], ["M9", 823.610, 60.940], ["M9", 823.610, 62.940], ["M9", 823.610, 64.940], ["M9", 823.610, 66.940], ["M9", 814.235, 52.940], ["M9", 814.235, 54.940], ["M9", 814.235, 56.940], ["M9", 814.235, 58.940], ["M9", 814.235, 60.940], ["M9", 814.235, 62.940], ["M9", 814.235, 64.940], ["M9", 814.235, 66.940], ["M9", 873.610, 102.940], ["M9", 873.610, 104.940], ["M9", 873.610, 106.940], ["M9", 873.610, 108.940], ["M9", 873.610, 110.940], ["M9", 873.610, 112.940], ["M9", 873.610, 114.940], ["M9", 873.610, 116.940], ["M9", 864.235, 102.940], ["M9", 864.235, 104.940], ["M9", 864.235, 106.940], ["M9", 864.235, 108.940], ["M9", 864.235, 110.940], ["M9", 864.235, 112.940], ["M9", 864.235, 114.940], ["M9", 864.235, 116.940], ["M9", 923.610, 52.940], ["M9", 923.610, 54.940], ["M9", 923.610, 56.940], ["M9", 923.610, 58.940], ["M9", 923.610, 60.940], ["M9", 923.610, 62.940], ["M9", 923.610, 64.940], ["M9", 923.610, 66.940], ["M9", 914.235, 52.940], ["M9", 914.235, 54.940], ["M9", 914.235, 56.940], ["M9", 914.235, 58.940], ["M9", 914.235, 60.940], ["M9", 914.235, 62.940], ["M9", 914.235, 64.940], ["M9", 914.235, 66.940], ["M9", 973.610, 2.940], ["M9", 973.610, 4.940], ["M9", 973.610, 6.940], ["M9", 973.610, 8.940], ["M9", 973.610, 10.940], ["M9", 973.610, 12.940], ["M9", 973.610, 14.940], ["M9", 973.610, 16.940], ["M9", 964.235, 2.940], ["M9", 964.235, 4.940], ["M9", 964.235, 6.940], ["M9", 964.235, 8.940], ["M9", 964.235, 10.940], ["M9", 964.235, 12.940], ["M9", 964.235, 14.940], ["M9", 964.235, 16.940], ["M9", 973.610, 102.940], ["M9", 973.610, 104.940], ["M9", 973.610, 106.940], ["M9", 973.610, 108.940], ["M9", 973.610, 110.940], ["M9", 973.610, 112.940], ["M9", 973.610, 114.940], ["M9", 973.610, 116.940], ["M9", 964.235, 102.940], ["M9", 964.235, 104.940], ["M9", 964.235, 106.940], ["M9", 964.235, 108.940], ["M9", 964.235, 110.940], ["M9", 964.235, 112.940], ["M9", 964.235, 114.940], ["M9", 964.235, 116.940], ["M9", 1023.610, 52.940], ["M9", 1023.610, 54.940], ["M9", 1023.610, 56.940], ["M9", 1023.610, 58.940], ["M9", 1023.610, 60.940], ["M9", 1023.610, 62.940], ["M9", 1023.610, 64.940], ["M9", 1023.610, 66.940], ["M9", 1014.235, 52.940], ["M9", 1014.235, 54.940], ["M9", 1014.235, 56.940], ["M9", 1014.235, 58.940], ["M9", 1014.235, 60.940], ["M9", 1014.235, 62.940], ["M9", 1014.235, 64.940], ["M9", 1014.235, 66.940], ["M9", 1073.610, 2.940], ["M9", 1073.610, 4.940], ["M9", 1073.610, 6.940], ["M9", 1073.610, 8.940], ["M9", 1073.610, 10.940], ["M9", 1073.610, 12.940], ["M9", 1073.610, 14.940], ["M9", 1073.610, 16.940], ["M9", 1064.235, 2.940], ["M9", 1064.235, 4.940], ["M9", 1064.235, 6.940], ["M9", 1064.235, 8.940], ["M9", 1064.235, 10.940], ["M9", 1064.235, 12.940], ["M9", 1064.235, 14.940], ["M9", 1064.235, 16.940], ["M9", 1073.610, 102.940], ["M9", 1073.610, 104.940], ["M9", 1073.610, 106.940], ["M9", 1073.610, 108.940], ["M9", 1073.610, 110.940], ["M9", 1073.610, 112.940], ["M9", 1073.610, 114.940], ["M9", 1073.610, 116.940], ["M9", 1064.235, 102.940], ["M9", 1064.235, 104.940], ["M9", 1064.235, 106.940], ["M9", 1064.235, 108.940], ["M9", 1064.235, 110.940], ["M9", 1064.235, 112.940], ["M9", 1064.235, 114.940], ["M9", 1064.235, 116.940], ["M9", 1123.610, 52.940], ["M9", 1123.610, 54.940], ["M9", 1123.610, 56.940], ["M9", 1123.610, 58.940], ["M9", 1123.610, 60.940], ["M9", 1123.610, 62.940], ["M9", 1123.610, 64.940], ["M9", 1123.610, 66.940], ["M9", 1114.235, 52.940], ["M9", 1114.235, 54.940], ["M9", 1114.235, 56.940], ["M9", 1114.235, 58.940], ["M9", 1114.235, 60.940], ["M9", 1114.235, 62.940], ["M9", 1114.235, 64.940], ["M9", 1114.235, 66.940], ["M9", 1173.610, 102.940], ["M9", 1173.610, 104.940], ["M9", 1173.610, 106.940], ["M9", 1173.610, 108.940], ["M9", 1173.610, 110.940], ["M9", 1173.610, 112.940], ["M9", 1173.610, 114.940], ["M9", 1173.610, 116.940], ["M9", 1164.235, 102.940], ["M9", 1164.235, 104.940], ["M9", 1164.235, 106.940], ["M9", 1164.235, 108.940], ["M9", 1164.235, 110.940], ["M9", 1164.235, 112.940], ["M9", 1164.235, 114.940], ["M9", 1164.235, 116.940]]
