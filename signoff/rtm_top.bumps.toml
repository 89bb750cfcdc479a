# Supply bumps of rtm_top as feed points on M9, written by flow/rtm_top/bumps.tcl from the floorplan
[power]
sources.VDD_AO = [["M9", 20.485, 1.725], ["M9", 20.485, 3.725], ["M9", 20.485, 5.725], ["M9", 20.485, 7.725], ["M9", 20.485, 9.725], ["M9", 20.485, 11.725], ["M9", 20.485, 13.725], ["M9", 20.485, 15.725], ["M9", 170.485, 101.725], ["M9", 170.485, 103.725], ["M9", 170.485, 105.725], ["M9", 170.485, 107.725], ["M9", 170.485, 109.725], ["M9", 170.485, 111.725], ["M9", 170.485, 113.725], ["M9", 170.485, 115.725], ["M9", 320.485, 1.725], ["M9", 320.485, 3.725], ["M9", 320.485, 5.725], ["M9", 320.485, 7.725], ["M9", 320.485, 9.725], ["M9", 320.485, 11.725], ["M9", 320.485, 13.725], ["M9", 320.485, 15.725], ["M9", 470.485, 101.725], ["M9", 470.485, 103.725], ["M9", 470.485, 105.725], ["M9", 470.485, 107.725], ["M9", 470.485, 109.725], ["M9", 470.485, 111.725], ["M9", 470.485, 113.725], ["M9", 470.485, 115.725], ["M9", 620.485, 1.725], ["M9", 620.485, 3.725], ["M9", 620.485, 5.725], ["M9", 620.485, 7.725], ["M9", 620.485, 9.725], ["M9", 620.485, 11.725], ["M9", 620.485, 13.725], ["M9", 620.485, 15.725], ["M9", 720.485, 101.725], ["M9", 720.485, 103.725], ["M9", 720.485, 105.725], ["M9", 720.485, 107.725], ["M9", 720.485, 109.725], ["M9", 720.485, 111.725], ["M9", 720.485, 113.725], ["M9", 720.485, 115.725], ["M9", 870.485, 1.725], ["M9", 870.485, 3.725], ["M9", 870.485, 5.725], ["M9", 870.485, 7.725], ["M9", 870.485, 9.725], ["M9", 870.485, 11.725], ["M9", 870.485, 13.725], ["M9", 870.485, 15.725], ["M9", 1020.485, 101.725], ["M9", 1020.485, 103.725], ["M9", 1020.485, 105.725], ["M9", 1020.485, 107.725], ["M9", 1020.485, 109.725], ["M9", 1020.485, 111.725], ["M9", 1020.485, 113.725], ["M9", 1020.485, 115.725], ["M9", 1170.485, 1.725], ["M9", 1170.485, 3.725], ["M9", 1170.485, 5.725], ["M9", 1170.485, 7.725], ["M9", 1170.485, 9.725], ["M9", 1170.485, 11.725], ["M9", 1170.485, 13.725], ["M9", 1170.485, 15.725]]
sources.VDD_RM = [["M9", 26.735, 101.725], ["M9", 26.735, 103.725], ["M9", 26.735, 105.725], ["M9", 26.735, 107.725], ["M9", 26.735, 109.725], ["M9", 26.735, 111.725], ["M9", 26.735, 113.725], ["M9", 26.735, 115.725], ["M9", 17.360, 101.725], ["M9", 17.360, 103.725], ["M9", 17.360, 105.725], ["M9", 17.360, 107.725], ["M9", 17.360, 109.725], ["M9", 17.360, 111.725], ["M9", 17.360, 113.725], ["M9", 17.360, 115.725], ["M9", 76.735, 51.725], ["M9", 76.735, 53.725], ["M9", 76.735, 55.725], ["M9", 76.735, 57.725], ["M9", 76.735, 59.725], ["M9", 76.735, 61.725], ["M9", 76.735, 63.725], ["M9", 76.735, 65.725], ["M9", 67.360, 51.725], ["M9", 67.360, 53.725], ["M9", 67.360, 55.725], ["M9", 67.360, 57.725], ["M9", 67.360, 59.725], ["M9", 67.360, 61.725], ["M9", 67.360, 63.725], ["M9", 67.360, 65.725], ["M9", 126.735, 1.725], ["M9", 126.735, 3.725], ["M9", 126.735, 5.725], ["M9", 126.735, 7.725], ["M9", 126.735, 9.725], ["M9", 126.735, 11.725], ["M9", 126.735, 13.725], ["M9", 126.735, 15.725], ["M9", 117.360, 1.725], ["M9", 117.360, 3.725], ["M9", 117.360, 5.725], ["M9", 117.360, 7.725], ["M9", 117.360, 9.725], ["M9", 117.360, 11.725], ["M9", 117.360, 13.725], ["M9", 117.360, 15.725], ["M9", 126.735, 101.725], ["M9", 126.735, 103.725], ["M9", 126.735, 105.725], ["M9", 126.735, 107.725], ["M9", 126.735, 109.725], ["M9", 126.735, 111.725], ["M9", 126.735, 113.725], ["M9", 126.735, 115.725], ["M9", 117.360, 101.725], ["M9", 117.360, 103.725], ["M9", 117.360, 105.725], ["M9", 117.360, 107.725], ["M9", 117.360, 109.725], ["M9", 117.360, 111.725], ["M9", 117.360, 113.725], ["M9", 117.360, 115.725], ["M9", 176.735, 51.725], ["M9", 176.735, 53.725], ["M9", 176.735, 55.725], ["M9", 176.735, 57.725], ["M9", 176.735, 59.725], ["M9", 176.735, 61.725], ["M9", 176.735, 63.725], ["M9", 176.735, 65.725], ["M9", 167.360, 51.725], ["M9", 167.360, 53.725], ["M9", 167.360, 55.725], ["M9", 167.360, 57.725], ["M9", 167.360, 59.725], ["M9", 167.360, 61.725], ["M9", 167.360, 63.725], ["M9", 167.360, 65.725], ["M9", 226.735, 1.725], ["M9", 226.735, 3.725], ["M9", 226.735, 5.725], ["M9", 226.735, 7.725], ["M9", 226.735, 9.725], ["M9", 226.735, 11.725], ["M9", 226.735, 13.725], ["M9", 226.735, 15.725], ["M9", 217.360, 1.725], ["M9", 217.360, 3.725], ["M9", 217.360, 5.725], ["M9", 217.360, 7.725], ["M9", 217.360, 9.725], ["M9", 217.360, 11.725], ["M9", 217.360, 13.725], ["M9", 217.360, 15.725], ["M9", 226.735, 101.725], ["M9", 226.735, 103.725], ["M9", 226.735, 105.725], ["M9", 226.735, 107.725], ["M9", 226.735, 109.725], ["M9", 226.735, 111.725], ["M9", 226.735, 113.725], ["M9", 226.735, 115.725], ["M9", 217.360, 101.725], ["M9", 217.360, 103.725], ["M9", 217.360, 105.725], ["M9", 217.360, 107.725], ["M9", 217.360, 109.725], ["M9", 217.360, 111.725], ["M9", 217.360, 113.725], ["M9", 217.360, 115.725], ["M9", 276.735, 51.725], ["M9", 276.735, 53.725], ["M9", 276.735, 55.725], ["M9", 276.735, 57.725], ["M9", 276.735, 59.725], ["M9", 276.735, 61.725], ["M9", 276.735, 63.725], ["M9", 276.735, 65.725], ["M9", 267.360, 51.725], ["M9", 267.360, 53.725], ["M9", 267.360, 55.725], ["M9", 267.360, 57.725], ["M9", 267.360, 59.725], ["M9", 267.360, 61.725], ["M9", 267.360, 63.725], ["M9", 267.360, 65.725], ["M9", 326.735, 101.725], ["M9", 326.735, 103.725], ["M9", 326.735, 105.725], ["M9", 326.735, 107.725], ["M9", 326.735, 109.725], ["M9", 326.735, 111.725], ["M9", 326.735, 113.725], ["M9", 326.735, 115.725], ["M9", 317.360, 101.725], ["M9", 317.360, 103.725], ["M9", 317.360, 105.725], ["M9", 317.360, 107.725], ["M9", 317.360, 109.725], ["M9", 317.360, 111.725], ["M9", 317.360, 113.725], ["M9", 317.360, 115.725], ["M9", 376.735, 51.725], ["M9", 376.735, 53.725], ["M9", 376.735, 55.725], ["M9", 376.735, 57.725], ["M9", 376.735, 59.725], ["M9", 376.735, 61.725], ["M9", 376.735, 63.725], ["M9", 376.735, 65.725], ["M9", 367.360, 51.725], ["M9", 367.360, 53.725], ["M9", 367.360, 55.725], ["M9", 367.360, 57.725], ["M9", 367.360, 59.725], ["M9", 367.360, 61.725], ["M9", 367.360, 63.725], ["M9", 367.360, 65.725], ["M9", 426.735, 1.725], ["M9", 426.735, 3.725], ["M9", 426.735, 5.725], ["M9", 426.735, 7.725], ["M9", 426.735, 9.725], ["M9", 426.735, 11.725], ["M9", 426.735, 13.725], ["M9", 426.735, 15.725], ["M9", 417.360, 1.725], ["M9", 417.360, 3.725], ["M9", 417.360, 5.725], ["M9", 417.360, 7.725], ["M9", 417.360, 9.725], ["M9", 417.360, 11.725], ["M9", 417.360, 13.725], ["M9", 417.360, 15.725], ["M9", 426.735, 101.725], ["M9", 426.735, 103.725], ["M9", 426.735, 105.725], ["M9", 426.735, 107.725], ["M9", 426.735, 109.725], ["M9", 426.735, 111.725], ["M9", 426.735, 113.725], ["M9", 426.735, 115.725], ["M9", 417.360, 101.725], ["M9", 417.360, 103.725], ["M9", 417.360, 105.725], ["M9", 417.360, 107.725], ["M9", 417.360, 109.725], ["M9", 417.360, 111.725], ["M9", 417.360, 113.725], ["M9", 417.360, 115.725], ["M9", 476.735, 51.725], ["M9", 476.735, 53.725], ["M9", 476.735, 55.725], ["M9", 476.735, 57.725], ["M9", 476.735, 59.725], ["M9", 476.735, 61.725], ["M9", 476.735, 63.725], ["M9", 476.735, 65.725], ["M9", 467.360, 51.725], ["M9", 467.360, 53.725], ["M9", 467.360, 55.725], ["M9", 467.360, 57.725], ["M9", 467.360, 59.725], ["M9", 467.360, 61.725], ["M9", 467.360, 63.725], ["M9", 467.360, 65.725], ["M9", 526.735, 1.725], ["M9", 526.735, 3.725], ["M9", 526.735, 5.725], ["M9", 526.735, 7.725], ["M9", 526.735, 9.725], ["M9", 526.735, 11.725], ["M9", 526.735, 13.725], ["M9", 526.735, 15.725], ["M9", 517.360, 1.725], ["M9", 517.360, 3.725], ["M9", 517.360, 5.725], ["M9", 517.360, 7.725], ["M9", 517.360, 9.725], ["M9", 517.360, 11.725], ["M9", 517.360, 13.725], ["M9", 517.360, 15.725], ["M9", 526.735, 101.725], ["M9", 526.735, 103.725], ["M9", 526.735, 105.725], ["M9", 526.735, 107.725], ["M9", 526.735, 109.725], ["M9", 526.735, 111.725], ["M9", 526.735, 113.725], ["M9", 526.735, 115.725], ["M9", 517.360, 101.725], ["M9", 517.360, 103.725], ["M9", 517.360, 105.725], ["M9", 517.360, 107.725], ["M9", 517.360, 109.725], ["M9", 517.360, 111.725], ["M9", 517.360, 113.725], ["M9", 517.360, 115.725], ["M9", 576.735, 51.725], ["M9", 576.735, 53.725], ["M9", 576.735, 55.725], ["M9", 576.735, 57.725], ["M9", 576.735, 59.725], ["M9", 576.735, 61.725], ["M9", 576.735, 63.725], ["M9", 576.735, 65.725], ["M9", 567.360, 51.725], ["M9", 567.360, 53.725], ["M9", 567.360, 55.725], ["M9", 567.360, 57.725], ["M9", 567.360, 59.725], ["M9", 567.360, 61.725], ["M9", 567.360, 63.725], ["M9", 567.360, 65.725], ["M9", 626.735, 101.725], ["M9", 626.735, 103.725], ["M9", 626.735, 105.725], ["M9", 626.735, 107.725], ["M9", 626.735, 109.725], ["M9", 626.735, 111.725], ["M9", 626.735, 113.725], ["M9", 626.735, 115.725], ["M9", 617.360, 101.725], ["M9", 617.360, 103.725], ["M9", 617.360, 105.725], ["M9", 617.360, 107.725], ["M9", 617.360, 109.725], ["M9", 617.360, 111.725], ["M9", 617.360, 113.725], ["M9", 617.360, 115.725], ["M9", 676.735, 51.725], ["M9", 676.735, 53.725], ["M9", 676.735, 55.725], ["M9", 676.735, 57.725], ["M9", 676.735, 59.725], ["M9", 676.735, 61.725], ["M9", 676.735, 63.725], ["M9", 676.735, 65.725], ["M9", 667.360, 51.725], ["M9", 667.360, 53.725], ["M9", 667.360, 55.725], ["M9", 667.360, 57.725], ["M9", 667.360, 59.725], ["M9", 667.360, 61.725], ["M9", 667.360, 63.725], ["M9", 667.360, 65.725], ["M9", 726.735, 1.725], ["M9", 726.735, 3.725], ["M9", 726.735, 5.725], ["M9", 726.735, 7.725], ["M9", 726.735, 9.725], ["M9", 726.735, 11.725], ["M9", 726.735, 13.725], ["M9", 726.735, 15.725], ["M9", 717.360, 1.725], ["M9", 717.360, 3.725], ["M9", 717.360, 5.725], ["M9", 717.360, 7.725], ["M9", 717.360, 9.725], ["M9", 717.360, 11.725], ["M9", 717.360, 13.725], ["M9", 717.360, 15.725], ["M9", 776.735, 51.725], ["M9", 776.735, 53.725], ["M9", 776.735, 55.725], ["M9", 776.735, 57.725], ["M9", 776.735, 59.725], ["M9", 776.735, 61.725], ["M9", 776.735, 63.725], ["M9", 776.735, 65.725], ["M9", 767.360, 51.725], ["M9", 767.360, 53.725], ["M9", 767.360, 55.725], ["M9", 767.360, 57.725], ["M9", 767.360, 59.725], ["M9", 767.360, 61.725], ["M9", 767.360, 63.725], ["M9", 767.360, 65.725], ["M9", 826.735, 1.725], ["M9", 826.735, 3.725], ["M9", 826.735, 5.725], ["M9", 826.735, 7.725], ["M9", 826.735, 9.725], ["M9", 826.735, 11.725], ["M9", 826.735, 13.725], ["M9", 826.735, 15.725], ["M9", 817.360, 1.725], ["M9", 817.360, 3.725], ["M9", 817.360, 5.725], ["M9", 817.360, 7.725], ["M9", 817.360, 9.725], ["M9", 817.360, 11.725], ["M9", 817.360, 13.725], ["M9", 817.360, 15.725], ["M9", 826.735, 101.725], ["M9", 826.735, 103.725], ["M9", 826.735, 105.725], ["M9", 826.735, 107.725], ["M9", 826.735, 109.725], ["M9", 826.735, 111.725], ["M9", 826.735, 113.725], ["M9", 826.735, 115.725], ["M9", 817.360, 101.725], ["M9", 817.360, 103.725], ["M9", 817.360, 105.725], ["M9", 817.360, 107.725], ["M9", 817.360, 109.725], ["M9", 817.360, 111.725], ["M9", 817.360, 113.725], ["M9", 817.360, 115.725], ["M9", 876.735, 51.725], ["M9", 876.735, 53.725], ["M9", 876.735, 55.725], ["M9", 876.735, 57.725], ["M9", 876.735, 59.725], ["M9", 876.735, 61.725], ["M9", 876.735, 63.725], ["M9", 876.735, 65.725], ["M9", 867.360, 51.725], ["M9", 867.360, 53.725], ["M9", 867.360, 55.725], ["M9", 867.360, 57.725], ["M9", 867.360, 59.725], ["M9", 867.360, 61.725], ["M9", 867.360, 63.725], ["M9", 867.360, 65.725], ["M9", 926.735, 1.725], ["M9", 926.735, 3.725], ["M9", 926.735, 5.725], ["M9", 926.735, 7.725], ["M9", 926.735, 9.725], ["M9", 926.735, 11.725], ["M9", 926.735, 13.725], ["M9", 926.735, 15.725], ["M9", 917.360, 1.725], ["M9", 917.360, 3.725], ["M9", 917.360, 5.725], ["M9", 917.360, 7.725], ["M9", 917.360, 9.725], ["M9", 917.360, 11.725], ["M9", 917.360, 13.725], ["M9", 917.360, 15.725], ["M9", 926.735, 101.725], ["M9", 926.735, 103.725], ["M9", 926.735, 105.725], ["M9", 926.735, 107.725], ["M9", 926.735, 109.725], ["M9", 926.735, 111.725], ["M9", 926.735, 113.725], ["M9", 926.735, 115.725], ["M9", 917.360, 101.725], ["M9", 917.360, 103.725], ["M9", 917.360, 105.725], ["M9", 917.360, 107.725], ["M9", 917.360, 109.725], ["M9", 917.360, 111.725], ["M9", 917.360, 113.725], ["M9", 917.360, 115.725], ["M9", 976.735, 51.725], ["M9", 976.735, 53.725], ["M9", 976.735, 55.725], ["M9", 976.735, 57.725], ["M9", 976.735, 59.725], ["M9", 976.735, 61.725], ["M9", 976.735, 63.725], ["M9", 976.735, 65.725], ["M9", 967.360, 51.725], ["M9", 967.360, 53.725], ["M9", 967.360, 55.725], ["M9", 967.360, 57.725], ["M9", 967.360, 59.725], ["M9", 967.360, 61.725], ["M9", 967.360, 63.725], ["M9", 967.360, 65.725], ["M9", 1026.735, 1.725], ["M9", 1026.735, 3.725], ["M9", 1026.735, 5.725], ["M9", 1026.735, 7.725], ["M9", 1026.735, 9.725], ["M9", 1026.735, 11.725], ["M9", 1026.735, 13.725], ["M9", 1026.735, 15.725], ["M9", 1017.360, 1.725], ["M9", 1017.360, 3.725], ["M9", 1017.360, 5.725], ["M9", 1017.360, 7.725], ["M9", 1017.360, 9.725], ["M9", 1017.360, 11.725], ["M9", 1017.360, 13.725], ["M9", 1017.360, 15.725], ["M9", 1076.735, 51.725], ["M9", 1076.735, 53.725], ["M9", 1076.735, 55.725], ["M9", 1076.735, 57.725], ["M9", 1076.735, 59.725], ["M9", 1076.735, 61.725], ["M9", 1076.735, 63.725], ["M9", 1076.735, 65.725], ["M9", 1067.360, 51.725], ["M9", 1067.360, 53.725], ["M9", 1067.360, 55.725], ["M9", 1067.360, 57.725], ["M9", 1067.360, 59.725], ["M9", 1067.360, 61.725], ["M9", 1067.360, 63.725], ["M9", 1067.360, 65.725], ["M9", 1126.735, 1.725], ["M9", 1126.735, 3.725], ["M9", 1126.735, 5.725], ["M9", 1126.735, 7.725], ["M9", 1126.735, 9.725], ["M9", 1126.735, 11.725], ["M9", 1126.735, 13.725], ["M9", 1126.735, 15.725], ["M9", 1117.360, 1.725], ["M9", 1117.360, 3.725], ["M9", 1117.360, 5.725], ["M9", 1117.360, 7.725], ["M9", 1117.360, 9.725], ["M9", 1117.360, 11.725], ["M9", 1117.360, 13.725], ["M9", 1117.360, 15.725], ["M9", 1126.735, 101.725], ["M9", 1126.735, 103.725], ["M9", 1126.735, 105.725], ["M9", 1126.735, 107.725], ["M9", 1126.735, 109.725], ["M9", 1126.735, 111.725], ["M9", 1126.735, 113.725], ["M9", 1126.735, 115.725], ["M9", 1117.360, 101.725], ["M9", 1117.360, 103.725], ["M9", 1117.360, 105.725], ["M9", 1117.360, 107.725], ["M9", 1117.360, 109.725], ["M9", 1117.360, 111.725], ["M9", 1117.360, 113.725], ["M9", 1117.360, 115.725], ["M9", 1176.735, 51.725], ["M9", 1176.735, 53.725], ["M9", 1176.735, 55.725], ["M9", 1176.735, 57.725], ["M9", 1176.735, 59.725], ["M9", 1176.735, 61.725], ["M9", 1176.735, 63.725], ["M9", 1176.735, 65.725], ["M9", 1167.360, 51.725], ["M9", 1167.360, 53.725], ["M9", 1167.360, 55.725], ["M9", 1167.360, 57.725], ["M9", 1167.360, 59.725], ["M9", 1167.360, 61.725], ["M9", 1167.360, 63.725], ["M9", 1167.360, 65.725]]
sources.VSS = [["M9", 23.610, 51.725], ["M9", 23.610, 53.725], ["M9", 23.610, 55.725], ["M9", 23.610, 57.725], ["M9", 23.610, 59.725], ["M9", 23.610, 61.725], ["M9", 23.610, 63.725], ["M9", 23.610, 65.725], ["M9", 14.235, 51.725], ["M9", 14.235, 53.725], ["M9", 14.235, 55.725], ["M9", 14.235, 57.725], ["M9", 14.235, 59.725], ["M9", 14.235, 61.725], ["M9", 14.235, 63.725], ["M9", 14.235, 65.725], ["M9", 73.610, 1.725], ["M9", 73.610, 3.725], ["M9", 73.610, 5.725], ["M9", 73.610, 7.725], ["M9", 73.610, 9.725], ["M9", 73.610, 11.725], ["M9", 73.610, 13.725], ["M9", 73.610, 15.725], ["M9", 64.235, 1.725], ["M9", 64.235, 3.725], ["M9", 64.235, 5.725], ["M9", 64.235, 7.725], ["M9", 64.235, 9.725], ["M9", 64.235, 11.725], ["M9", 64.235, 13.725], ["M9", 64.235, 15.725], ["M9", 73.610, 101.725], ["M9", 73.610, 103.725], ["M9", 73.610, 105.725], ["M9", 73.610, 107.725], ["M9", 73.610, 109.725], ["M9", 73.610, 111.725], ["M9", 73.610, 113.725], ["M9", 73.610, 115.725], ["M9", 64.235, 101.725], ["M9", 64.235, 103.725], ["M9", 64.235, 105.725], ["M9", 64.235, 107.725], ["M9", 64.235, 109.725], ["M9", 64.235, 111.725], ["M9", 64.235, 113.725], ["M9", 64.235, 115.725], ["M9", 123.610, 51.725], ["M9", 123.610, 53.725], ["M9", 123.610, 55.725], ["M9", 123.610, 57.725], ["M9", 123.610, 59.725], ["M9", 123.610, 61.725], ["M9", 123.610, 63.725], ["M9", 123.610, 65.725], ["M9", 114.235, 51.725], ["M9", 114.235, 53.725], ["M9", 114.235, 55.725], ["M9", 114.235, 57.725], ["M9", 114.235, 59.725], ["M9", 114.235, 61.725], ["M9", 114.235, 63.725], ["M9", 114.235, 65.725], ["M9", 173.610, 1.725], ["M9", 173.610, 3.725], ["M9", 173.610, 5.725], ["M9", 173.610, 7.725], ["M9", 173.610, 9.725], ["M9", 173.610, 11.725], ["M9", 173.610, 13.725], ["M9", 173.610, 15.725], ["M9", 164.235, 1.725], ["M9", 164.235, 3.725], ["M9", 164.235, 5.725], ["M9", 164.235, 7.725], ["M9", 164.235, 9.725], ["M9", 164.235, 11.725], ["M9", 164.235, 13.725], ["M9", 164.235, 15.725], ["M9", 223.610, 51.725], ["M9", 223.610, 53.725], ["M9", 223.610, 55.725], ["M9", 223.610, 57.725], ["M9", 223.610, 59.725], ["M9", 223.610, 61.725], ["M9", 223.610, 63.725], ["M9", 223.610, 65.725], ["M9", 214.235, 51.725], ["M9", 214.235, 53.725], ["M9", 214.235, 55.725], ["M9", 214.235, 57.725], ["M9", 214.235, 59.725], ["M9", 214.235, 61.725], ["M9", 214.235, 63.725], ["M9", 214.235, 65.725], ["M9", 273.610, 1.725], ["M9", 273.610, 3.725], ["M9", 273.610, 5.725], ["M9", 273.610, 7.725], ["M9", 273.610, 9.725], ["M9", 273.610, 11.725], ["M9", 273.610, 13.725], ["M9", 273.610, 15.725], ["M9", 264.235, 1.725], ["M9", 264.235, 3.725], ["M9", 264.235, 5.725], ["M9", 264.235, 7.725], ["M9", 264.235, 9.725], ["M9", 264.235, 11.725], ["M9", 264.235, 13.725], ["M9", 264.235, 15.725], ["M9", 273.610, 101.725], ["M9", 273.610, 103.725], ["M9", 273.610, 105.725], ["M9", 273.610, 107.725], ["M9", 273.610, 109.725], ["M9", 273.610, 111.725], ["M9", 273.610, 113.725], ["M9", 273.610, 115.725], ["M9", 264.235, 101.725], ["M9", 264.235, 103.725], ["M9", 264.235, 105.725], ["M9", 264.235, 107.725], ["M9", 264.235, 109.725], ["M9", 264.235, 111.725], ["M9", 264.235, 113.725], ["M9", 264.235, 115.725], ["M9", 323.610, 51.725], ["M9", 323.610, 53.725], ["M9", 323.610, 55.725], ["M9", 323.610, 57.725], ["M9", 323.610, 59.725], ["M9", 323.610, 61.725], ["M9", 323.610, 63.725], ["M9", 323.610, 65.725], ["M9", 314.235, 51.725], ["M9", 314.235, 53.725], ["M9", 314.235, 55.725], ["M9", 314.235, 57.725], ["M9", 314.235, 59.725], ["M9", 314.235, 61.725], ["M9", 314.235, 63.725], ["M9", 314.235, 65.725], ["M9", 373.610, 1.725], ["M9", 373.610, 3.725], ["M9", 373.610, 5.725], ["M9", 373.610, 7.725], ["M9", 373.610, 9.725], ["M9", 373.610, 11.725], ["M9", 373.610, 13.725], ["M9", 373.610, 15.725], ["M9", 364.235, 1.725], ["M9", 364.235, 3.725], ["M9", 364.235, 5.725], ["M9", 364.235, 7.725], ["M9", 364.235, 9.725], ["M9", 364.235, 11.725], ["M9", 364.235, 13.725], ["M9", 364.235, 15.725], ["M9", 373.610, 101.725], ["M9", 373.610, 103.725], ["M9", 373.610, 105.725], ["M9", 373.610, 107.725], ["M9", 373.610, 109.725], ["M9", 373.610, 111.725], ["M9", 373.610, 113.725], ["M9", 373.610, 115.725], ["M9", 364.235, 101.725], ["M9", 364.235, 103.725], ["M9", 364.235, 105.725], ["M9", 364.235, 107.725], ["M9", 364.235, 109.725], ["M9", 364.235, 111.725], ["M9", 364.235, 113.725], ["M9", 364.235, 115.725], ["M9", 423.610, 51.725], ["M9", 423.610, 53.725], ["M9", 423.610, 55.725], ["M9", 423.610, 57.725], ["M9", 423.610, 59.725], ["M9", 423.610, 61.725], ["M9", 423.610, 63.725], ["M9", 423.610, 65.725], ["M9", 414.235, 51.725], ["M9", 414.235, 53.725], ["M9", 414.235, 55.725], ["M9", 414.235, 57.725], ["M9", 414.235, 59.725], ["M9", 414.235, 61.725], ["M9", 414.235, 63.725], ["M9", 414.235, 65.725], ["M9", 473.610, 1.725], ["M9", 473.610, 3.725], ["M9", 473.610, 5.725], ["M9", 473.610, 7.725], ["M9", 473.610, 9.725], ["M9", 473.610, 11.725], ["M9", 473.610, 13.725], ["M9", 473.610, 15.725], ["M9", 464.235, 1.725], ["M9", 464.235, 3.725], ["M9", 464.235, 5.725], ["M9", 464.235, 7.725], ["M9", 464.235, 9.725], ["M9", 464.235, 11.725], ["M9", 464.235, 13.725], ["M9", 464.235, 15.725], ["M9", 523.610, 51.725], ["M9", 523.610, 53.725], ["M9", 523.610, 55.725], ["M9", 523.610, 57.725], ["M9", 523.610, 59.725], ["M9", 523.610, 61.725], ["M9", 523.610, 63.725], ["M9", 523.610, 65.725], ["M9", 514.235, 51.725], ["M9", 514.235, 53.725], ["M9", 514.235, 55.725], ["M9", 514.235, 57.725], ["M9", 514.235, 59.725], ["M9", 514.235, 61.725], ["M9", 514.235, 63.725], ["M9", 514.235, 65.725], ["M9", 573.610, 1.725], ["M9", 573.610, 3.725], ["M9", 573.610, 5.725], ["M9", 573.610, 7.725], ["M9", 573.610, 9.725], ["M9", 573.610, 11.725], ["M9", 573.610, 13.725], ["M9", 573.610, 15.725], ["M9", 564.235, 1.725], ["M9", 564.235, 3.725], ["M9", 564.235, 5.725], ["M9", 564.235, 7.725], ["M9", 564.235, 9.725], ["M9", 564.235, 11.725], ["M9", 564.235, 13.725], ["M9", 564.235, 15.725], ["M9", 573.610, 101.725], ["M9", 573.610, 103.725], ["M9", 573.610, 105.725], ["M9", 573.610, 107.725], ["M9", 573.610, 109.725], ["M9", 573.610, 111.725], ["M9", 573.610, 113.725], ["M9", 573.610, 115.725], ["M9", 564.235, 101.725], ["M9", 564.235, 103.725], ["M9", 564.235, 105.725], ["M9", 564.235, 107.725], ["M9", 564.235, 109.725], ["M9", 564.235, 111.725], ["M9", 564.235, 113.725], ["M9", 564.235, 115.725], ["M9", 623.610, 51.725], ["M9", 623.610, 53.725], ["M9", 623.610, 55.725], ["M9", 623.610, 57.725], ["M9", 623.610, 59.725], ["M9", 623.610, 61.725], ["M9", 623.610, 63.725], ["M9", 623.610, 65.725], ["M9", 614.235, 51.725], ["M9", 614.235, 53.725], ["M9", 614.235, 55.725], ["M9", 614.235, 57.725], ["M9", 614.235, 59.725], ["M9", 614.235, 61.725], ["M9", 614.235, 63.725], ["M9", 614.235, 65.725], ["M9", 673.610, 1.725], ["M9", 673.610, 3.725], ["M9", 673.610, 5.725], ["M9", 673.610, 7.725], ["M9", 673.610, 9.725], ["M9", 673.610, 11.725], ["M9", 673.610, 13.725], ["M9", 673.610, 15.725], ["M9", 664.235, 1.725], ["M9", 664.235, 3.725], ["M9", 664.235, 5.725], ["M9", 664.235, 7.725], ["M9", 664.235, 9.725], ["M9", 664.235, 11.725], ["M9", 664.235, 13.725], ["M9", 664.235, 15.725], ["M9", 673.610, 101.725], ["M9", 673.610, 103.725], ["M9", 673.610, 105.725], ["M9", 673.610, 107.725], ["M9", 673.610, 109.725], ["M9", 673.610, 111.725], ["M9", 673.610, 113.725], ["M9", 673.610, 115.725], ["M9", 664.235, 101.725], ["M9", 664.235, 103.725], ["M9", 664.235, 105.725], ["M9", 664.235, 107.725], ["M9", 664.235, 109.725], ["M9", 664.235, 111.725], ["M9", 664.235, 113.725], ["M9", 664.235, 115.725], ["M9", 723.610, 51.725], ["M9", 723.610, 53.725], ["M9", 723.610, 55.725], ["M9", 723.610, 57.725], ["M9", 723.610, 59.725], ["M9", 723.610, 61.725], ["M9", 723.610, 63.725], ["M9", 723.610, 65.725], ["M9", 714.235, 51.725], ["M9", 714.235, 53.725], ["M9", 714.235, 55.725], ["M9", 714.235, 57.725], ["M9", 714.235, 59.725], ["M9", 714.235, 61.725], ["M9", 714.235, 63.725], ["M9", 714.235, 65.725], ["M9", 773.610, 1.725], ["M9", 773.610, 3.725], ["M9", 773.610, 5.725], ["M9", 773.610, 7.725], ["M9", 773.610, 9.725], ["M9", 773.610, 11.725], ["M9", 773.610, 13.725], ["M9", 773.610, 15.725], ["M9", 764.235, 1.725], ["M9", 764.235, 3.725], ["M9", 764.235, 5.725], ["M9", 764.235, 7.725], ["M9", 764.235, 9.725], ["M9", 764.235, 11.725], ["M9", 764.235, 13.725], ["M9", 764.235, 15.725], ["M9", 773.610, 101.725], ["M9", 773.610, 103.725], ["M9", 773.610, 105.725], ["M9", 773.610, 107.725], ["M9", 773.610, 109.725], ["M9", 773.610, 111.725], ["M9", 773.610, 113.725], ["M9", 773.610, 115.725], ["M9", 764.235, 101.725], ["M9", 764.235, 103.725], ["M9", 764.235, 105.725], ["M9", 764.235, 107.725], ["M9", 764.235, 109.725], ["M9", 764.235, 111.725], ["M9", 764.235, 113.725], ["M9", 764.235, 115.725], ["M9", 823.610, 51.725], ["M9", 823.610, 53.725], ["M9", 823.610, 55.725], ["M9", 823.610, 57.725], ["M9", 823.610, 59.725], ["M9", 823.610, 61.725], ["M9", 823.610, 63.725], ["M9", 823.610, 65.725], ["M9", 814.235, 51.725], ["M9", 814.235, 53.725], ["M9", 814.235, 55.725], ["M9", 814.235, 57.725], ["M9", 814.235, 59.725], ["M9", 814.235, 61.725], ["M9", 814.235, 63.725], ["M9", 814.235, 65.725], ["M9", 873.610, 101.725], ["M9", 873.610, 103.725], ["M9", 873.610, 105.725], ["M9", 873.610, 107.725], ["M9", 873.610, 109.725], ["M9", 873.610, 111.725], ["M9", 873.610, 113.725], ["M9", 873.610, 115.725], ["M9", 864.235, 101.725], ["M9", 864.235, 103.725], ["M9", 864.235, 105.725], ["M9", 864.235, 107.725], ["M9", 864.235, 109.725], ["M9", 864.235, 111.725], ["M9", 864.235, 113.725], ["M9", 864.235, 115.725], ["M9", 923.610, 51.725], ["M9", 923.610, 53.725], ["M9", 923.610, 55.725], ["M9", 923.610, 57.725], ["M9", 923.610, 59.725], ["M9", 923.610, 61.725], ["M9", 923.610, 63.725], ["M9", 923.610, 65.725], ["M9", 914.235, 51.725], ["M9", 914.235, 53.725], ["M9", 914.235, 55.725], ["M9", 914.235, 57.725], ["M9", 914.235, 59.725], ["M9", 914.235, 61.725], ["M9", 914.235, 63.725], ["M9", 914.235, 65.725], ["M9", 973.610, 1.725], ["M9", 973.610, 3.725], ["M9", 973.610, 5.725], ["M9", 973.610, 7.725], ["M9", 973.610, 9.725], ["M9", 973.610, 11.725], ["M9", 973.610, 13.725], ["M9", 973.610, 15.725], ["M9", 964.235, 1.725], ["M9", 964.235, 3.725], ["M9", 964.235, 5.725], ["M9", 964.235, 7.725], ["M9", 964.235, 9.725], ["M9", 964.235, 11.725], ["M9", 964.235, 13.725], ["M9", 964.235, 15.725], ["M9", 973.610, 101.725], ["M9", 973.610, 103.725], ["M9", 973.610, 105.725], ["M9", 973.610, 107.725], ["M9", 973.610, 109.725], ["M9", 973.610, 111.725], ["M9", 973.610, 113.725], ["M9", 973.610, 115.725], ["M9", 964.235, 101.725], ["M9", 964.235, 103.725], ["M9", 964.235, 105.725], ["M9", 964.235, 107.725], ["M9", 964.235, 109.725], ["M9", 964.235, 111.725], ["M9", 964.235, 113.725], ["M9", 964.235, 115.725], ["M9", 1023.610, 51.725], ["M9", 1023.610, 53.725], ["M9", 1023.610, 55.725], ["M9", 1023.610, 57.725], ["M9", 1023.610, 59.725], ["M9", 1023.610, 61.725], ["M9", 1023.610, 63.725], ["M9", 1023.610, 65.725], ["M9", 1014.235, 51.725], ["M9", 1014.235, 53.725], ["M9", 1014.235, 55.725], ["M9", 1014.235, 57.725], ["M9", 1014.235, 59.725], ["M9", 1014.235, 61.725], ["M9", 1014.235, 63.725], ["M9", 1014.235, 65.725], ["M9", 1073.610, 1.725], ["M9", 1073.610, 3.725], ["M9", 1073.610, 5.725], ["M9", 1073.610, 7.725], ["M9", 1073.610, 9.725], ["M9", 1073.610, 11.725], ["M9", 1073.610, 13.725], ["M9", 1073.610, 15.725], ["M9", 1064.235, 1.725], ["M9", 1064.235, 3.725], ["M9", 1064.235, 5.725], ["M9", 1064.235, 7.725], ["M9", 1064.235, 9.725], ["M9", 1064.235, 11.725], ["M9", 1064.235, 13.725], ["M9", 1064.235, 15.725], ["M9", 1073.610, 101.725], ["M9", 1073.610, 103.725], ["M9", 1073.610, 105.725], ["M9", 1073.610, 107.725], ["M9", 1073.610, 109.725], ["M9", 1073.610, 111.725], ["M9", 1073.610, 113.725], ["M9", 1073.610, 115.725], ["M9", 1064.235, 101.725], ["M9", 1064.235, 103.725], ["M9", 1064.235, 105.725], ["M9", 1064.235, 107.725], ["M9", 1064.235, 109.725], ["M9", 1064.235, 111.725], ["M9", 1064.235, 113.725], ["M9", 1064.235, 115.725], ["M9", 1123.610, 51.725], ["M9", 1123.610, 53.725], ["M9", 1123.610, 55.725], ["M9", 1123.610, 57.725], ["M9", 1123.610, 59.725], ["M9", 1123.610, 61.725], ["M9", 1123.610, 63.725], ["M9", 1123.610, 65.725], ["M9", 1114.235, 51.725], ["M9", 1114.235, 53.725], ["M9", 1114.235, 55.725], ["M9", 1114.235, 57.725], ["M9", 1114.235, 59.725], ["M9", 1114.235, 61.725], ["M9", 1114.235, 63.725], ["M9", 1114.235, 65.725], ["M9", 1173.610, 101.725], ["M9", 1173.610, 103.725], ["M9", 1173.610, 105.725], ["M9", 1173.610, 107.725], ["M9", 1173.610, 109.725], ["M9", 1173.610, 111.725], ["M9", 1173.610, 113.725], ["M9", 1173.610, 115.725], ["M9", 1164.235, 101.725], ["M9", 1164.235, 103.725], ["M9", 1164.235, 105.725], ["M9", 1164.235, 107.725], ["M9", 1164.235, 109.725], ["M9", 1164.235, 111.725], ["M9", 1164.235, 113.725], ["M9", 1164.235, 115.725]]
