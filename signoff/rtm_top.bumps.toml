# Supply bumps of rtm_top as feed points on M9, written by flow/rtm_top/bumps.tcl from the floorplan
[power]
sources.VDD_AO = [["M9", 20.161, 3.075], ["M9", 20.161, 5.075], ["M9", 20.161, 7.075], ["M9", 20.161, 9.075], ["M9", 20.161, 11.075], ["M9", 20.161, 13.075], ["M9", 20.161, 15.075], ["M9", 20.161, 17.075], ["M9", 170.161, 103.075], ["M9", 170.161, 105.075], ["M9", 170.161, 107.075], ["M9", 170.161, 109.075], ["M9", 170.161, 111.075], ["M9", 170.161, 113.075], ["M9", 170.161, 115.075], ["M9", 170.161, 117.075], ["M9", 320.161, 3.075], ["M9", 320.161, 5.075], ["M9", 320.161, 7.075], ["M9", 320.161, 9.075], ["M9", 320.161, 11.075], ["M9", 320.161, 13.075], ["M9", 320.161, 15.075], ["M9", 320.161, 17.075], ["M9", 470.161, 103.075], ["M9", 470.161, 105.075], ["M9", 470.161, 107.075], ["M9", 470.161, 109.075], ["M9", 470.161, 111.075], ["M9", 470.161, 113.075], ["M9", 470.161, 115.075], ["M9", 470.161, 117.075], ["M9", 620.161, 3.075], ["M9", 620.161, 5.075], ["M9", 620.161, 7.075], ["M9", 620.161, 9.075], ["M9", 620.161, 11.075], ["M9", 620.161, 13.075], ["M9", 620.161, 15.075], ["M9", 620.161, 17.075], ["M9", 720.161, 103.075], ["M9", 720.161, 105.075], ["M9", 720.161, 107.075], ["M9", 720.161, 109.075], ["M9", 720.161, 111.075], ["M9", 720.161, 113.075], ["M9", 720.161, 115.075], ["M9", 720.161, 117.075], ["M9", 870.161, 3.075], ["M9", 870.161, 5.075], ["M9", 870.161, 7.075], ["M9", 870.161, 9.075], ["M9", 870.161, 11.075], ["M9", 870.161, 13.075], ["M9", 870.161, 15.075], ["M9", 870.161, 17.075], ["M9", 1020.161, 103.075], ["M9", 1020.161, 105.075], ["M9", 1020.161, 107.075], ["M9", 1020.161, 109.075], ["M9", 1020.161, 111.075], ["M9", 1020.161, 113.075], ["M9", 1020.161, 115.075], ["M9", 1020.161, 117.075], ["M9", 1170.161, 3.075], ["M9", 1170.161, 5.075], ["M9", 1170.161, 7.075], ["M9", 1170.161, 9.075], ["M9", 1170.161, 11.075], ["M9", 1170.161, 13.075], ["M9", 1170.161, 15.075], ["M9", 1170.161, 17.075]]
sources.VDD_RM = [["M9", 26.411, 103.075], ["M9", 26.411, 105.075], ["M9", 26.411, 107.075], ["M9", 26.411, 109.075], ["M9", 26.411, 111.075], ["M9", 26.411, 113.075], ["M9", 26.411, 115.075], ["M9", 26.411, 117.075], ["M9", 17.036, 103.075], ["M9", 17.036, 105.075], ["M9", 17.036, 107.075], ["M9", 17.036, 109.075], ["M9", 17.036, 111.075], ["M9", 17.036, 113.075], ["M9", 17.036, 115.075], ["M9", 17.036, 117.075], ["M9", 76.411, 53.075], ["M9", 76.411, 55.075], ["M9", 76.411, 57.075], ["M9", 76.411, 59.075], ["M9", 76.411, 61.075], ["M9", 76.411, 63.075], ["M9", 76.411, 65.075], ["M9", 76.411, 67.075], ["M9", 67.036, 53.075], ["M9", 67.036, 55.075], ["M9", 67.036, 57.075], ["M9", 67.036, 59.075], ["M9", 67.036, 61.075], ["M9", 67.036, 63.075], ["M9", 67.036, 65.075], ["M9", 67.036, 67.075], ["M9", 126.411, 3.075], ["M9", 126.411, 5.075], ["M9", 126.411, 7.075], ["M9", 126.411, 9.075], ["M9", 126.411, 11.075], ["M9", 126.411, 13.075], ["M9", 126.411, 15.075], ["M9", 126.411, 17.075], ["M9", 117.036, 3.075], ["M9", 117.036, 5.075], ["M9", 117.036, 7.075], ["M9", 117.036, 9.075], ["M9", 117.036, 11.075], ["M9", 117.036, 13.075], ["M9", 117.036, 15.075], ["M9", 117.036, 17.075], ["M9", 126.411, 103.075], ["M9", 126.411, 105.075], ["M9", 126.411, 107.075], ["M9", 126.411, 109.075], ["M9", 126.411, 111.075], ["M9", 126.411, 113.075], ["M9", 126.411, 115.075], ["M9", 126.411, 117.075], ["M9", 117.036, 103.075], ["M9", 117.036, 105.075], ["M9", 117.036, 107.075], ["M9", 117.036, 109.075], ["M9", 117.036, 111.075], ["M9", 117.036, 113.075], ["M9", 117.036, 115.075], ["M9", 117.036, 117.075], ["M9", 176.411, 53.075], ["M9", 176.411, 55.075], ["M9", 176.411, 57.075], ["M9", 176.411, 59.075], ["M9", 176.411, 61.075], ["M9", 176.411, 63.075], ["M9", 176.411, 65.075], ["M9", 176.411, 67.075], ["M9", 167.036, 53.075], ["M9", 167.036, 55.075], ["M9", 167.036, 57.075], ["M9", 167.036, 59.075], ["M9", 167.036, 61.075], ["M9", 167.036, 63.075], ["M9", 167.036, 65.075], ["M9", 167.036, 67.075], ["M9", 226.411, 3.075], ["M9", 226.411, 5.075], ["M9", 226.411, 7.075], ["M9", 226.411, 9.075], ["M9", 226.411, 11.075], ["M9", 226.411, 13.075], ["M9", 226.411, 15.075], ["M9", 226.411, 17.075], ["M9", 217.036, 3.075], ["M9", 217.036, 5.075], ["M9", 217.036, 7.075], ["M9", 217.036, 9.075], ["M9", 217.036, 11.075], ["M9", 217.036, 13.075], ["M9", 217.036, 15.075], ["M9", 217.036, 17.075], ["M9", 226.411, 103.075], ["M9", 226.411, 105.075], ["M9", 226.411, 107.075], ["M9", 226.411, 109.075], ["M9", 226.411, 111.075], ["M9", 226.411, 113.075], ["M9", 226.411, 115.075], ["M9", 226.411, 117.075], ["M9", 217.036, 103.075], ["M9", 217.036, 105.075], ["M9", 217.036, 107.075], ["M9", 217.036, 109.075], ["M9", 217.036, 111.075], ["M9", 217.036, 113.075], ["M9", 217.036, 115.075], ["M9", 217.036, 117.075], ["M9", 276.411, 53.075], ["M9", 276.411, 55.075], ["M9", 276.411, 57.075], ["M9", 276.411, 59.075], ["M9", 276.411, 61.075], ["M9", 276.411, 63.075], ["M9", 276.411, 65.075], ["M9", 276.411, 67.075], ["M9", 267.036, 53.075], ["M9", 267.036, 55.075], ["M9", 267.036, 57.075], ["M9", 267.036, 59.075], ["M9", 267.036, 61.075], ["M9", 267.036, 63.075], ["M9", 267.036, 65.075], ["M9", 267.036, 67.075], ["M9", 326.411, 103.075], ["M9", 326.411, 105.075], ["M9", 326.411, 107.075], ["M9", 326.411, 109.075], ["M9", 326.411, 111.075], ["M9", 326.411, 113.075], ["M9", 326.411, 115.075], ["M9", 326.411, 117.075], ["M9", 317.036, 103.075], ["M9", 317.036, 105.075], ["M9", 317.036, 107.075], ["M9", 317.036, 109.075], ["M9", 317.036, 111.075], ["M9", 317.036, 113.075], ["M9", 317.036, 115.075], ["M9", 317.036, 117.075], ["M9", 376.411, 53.075], ["M9", 376.411, 55.075], ["M9", 376.411, 57.075], ["M9", 376.411, 59.075], ["M9", 376.411, 61.075], ["M9", 376.411, 63.075], ["M9", 376.411, 65.075], ["M9", 376.411, 67.075], ["M9", 367.036, 53.075], ["M9", 367.036, 55.075], ["M9", 367.036, 57.075], ["M9", 367.036, 59.075], ["M9", 367.036, 61.075], ["M9", 367.036, 63.075], ["M9", 367.036, 65.075], ["M9", 367.036, 67.075], ["M9", 426.411, 3.075], ["M9", 426.411, 5.075], ["M9", 426.411, 7.075], ["M9", 426.411, 9.075], ["M9", 426.411, 11.075], ["M9", 426.411, 13.075], ["M9", 426.411, 15.075], ["M9", 426.411, 17.075], ["M9", 417.036, 3.075], ["M9", 417.036, 5.075], ["M9", 417.036, 7.075], ["M9", 417.036, 9.075], ["M9", 417.036, 11.075], ["M9", 417.036, 13.075], ["M9", 417.036, 15.075], ["M9", 417.036, 17.075], ["M9", 426.411, 103.075], ["M9", 426.411, 105.075], ["M9", 426.411, 107.075], ["M9", 426.411, 109.075], ["M9", 426.411, 111.075], ["M9", 426.411, 113.075], ["M9", 426.411, 115.075], ["M9", 426.411, 117.075], ["M9", 417.036, 103.075], ["M9", 417.036, 105.075], ["M9", 417.036, 107.075], ["M9", 417.036, 109.075], ["M9", 417.036, 111.075], ["M9", 417.036, 113.075], ["M9", 417.036, 115.075], ["M9", 417.036, 117.075], ["M9", 476.411, 53.075], ["M9", 476.411, 55.075], ["M9", 476.411, 57.075], ["M9", 476.411, 59.075], ["M9", 476.411, 61.075], ["M9", 476.411, 63.075], ["M9", 476.411, 65.075], ["M9", 476.411, 67.075], ["M9", 467.036, 53.075], ["M9", 467.036, 55.075], ["M9", 467.036, 57.075], ["M9", 467.036, 59.075], ["M9", 467.036, 61.075], ["M9", 467.036, 63.075], ["M9", 467.036, 65.075], ["M9", 467.036, 67.075], ["M9", 526.411, 3.075], ["M9", 526.411, 5.075], ["M9", 526.411, 7.075], ["M9", 526.411, 9.075], ["M9", 526.411, 11.075], ["M9", 526.411, 13.075], ["M9", 526.411, 15.075], ["M9", 526.411, 17.075], ["M9", 517.036, 3.075], ["M9", 517.036, 5.075], ["M9", 517.036, 7.075], ["M9", 517.036, 9.075], ["M9", 517.036, 11.075], ["M9", 517.036, 13.075], ["M9", 517.036, 15.075], ["M9", 517.036, 17.075], ["M9", 526.411, 103.075], ["M9", 526.411, 105.075], ["M9", 526.411, 107.075], ["M9", 526.411, 109.075], ["M9", 526.411, 111.075], ["M9", 526.411, 113.075], ["M9", 526.411, 115.075], ["M9", 526.411, 117.075], ["M9", 517.036, 103.075], ["M9", 517.036, 105.075], ["M9", 517.036, 107.075], ["M9", 517.036, 109.075], ["M9", 517.036, 111.075], ["M9", 517.036, 113.075], ["M9", 517.036, 115.075], ["M9", 517.036, 117.075], ["M9", 576.411, 53.075], ["M9", 576.411, 55.075], ["M9", 576.411, 57.075], ["M9", 576.411, 59.075], ["M9", 576.411, 61.075], ["M9", 576.411, 63.075], ["M9", 576.411, 65.075], ["M9", 576.411, 67.075], ["M9", 567.036, 53.075], ["M9", 567.036, 55.075], ["M9", 567.036, 57.075], ["M9", 567.036, 59.075], ["M9", 567.036, 61.075], ["M9", 567.036, 63.075], ["M9", 567.036, 65.075], ["M9", 567.036, 67.075], ["M9", 626.411, 103.075], ["M9", 626.411, 105.075], ["M9", 626.411, 107.075], ["M9", 626.411, 109.075], ["M9", 626.411, 111.075], ["M9", 626.411, 113.075], ["M9", 626.411, 115.075], ["M9", 626.411, 117.075], ["M9", 617.036, 103.075], ["M9", 617.036, 105.075], ["M9", 617.036, 107.075], ["M9", 617.036, 109.075], ["M9", 617.036, 111.075], ["M9", 617.036, 113.075], ["M9", 617.036, 115.075], ["M9", 617.036, 117.075], ["M9", 676.411, 53.075], ["M9", 676.411, 55.075], ["M9", 676.411, 57.075], ["M9", 676.411, 59.075], ["M9", 676.411, 61.075], ["M9", 676.411, 63.075], ["M9", 676.411, 65.075], ["M9", 676.411, 67.075], ["M9", 667.036, 53.075], ["M9", 667.036, 55.075], ["M9", 667.036, 57.075], ["M9", 667.036, 59.075], ["M9", 667.036, 61.075], ["M9", 667.036, 63.075], ["M9", 667.036, 65.075], ["M9", 667.036, 67.075], ["M9", 726.411, 3.075], ["M9", 726.411, 5.075], ["M9", 726.411, 7.075], ["M9", 726.411, 9.075], ["M9", 726.411, 11.075], ["M9", 726.411, 13.075], ["M9", 726.411, 15.075], ["M9", 726.411, 17.075], ["M9", 717.036, 3.075], ["M9", 717.036, 5.075], ["M9", 717.036, 7.075], ["M9", 717.036, 9.075], ["M9", 717.036, 11.075], ["M9", 717.036, 13.075], ["M9", 717.036, 15.075], ["M9", 717.036, 17.075], ["M9", 776.411, 53.075], ["M9", 776.411, 55.075], ["M9", 776.411, 57.075], ["M9", 776.411, 59.075], ["M9", 776.411, 61.075], ["M9", 776.411, 63.075], ["M9", 776.411, 65.075], ["M9", 776.411, 67.075], ["M9", 767.036, 53.075], ["M9", 767.036, 55.075], ["M9", 767.036, 57.075], ["M9", 767.036, 59.075], ["M9", 767.036, 61.075], ["M9", 767.036, 63.075], ["M9", 767.036, 65.075], ["M9", 767.036, 67.075], ["M9", 826.411, 3.075], ["M9", 826.411, 5.075], ["M9", 826.411, 7.075], ["M9", 826.411, 9.075], ["M9", 826.411, 11.075], ["M9", 826.411, 13.075], ["M9", 826.411, 15.075], ["M9", 826.411, 17.075], ["M9", 817.036, 3.075], ["M9", 817.036, 5.075], ["M9", 817.036, 7.075], ["M9", 817.036, 9.075], ["M9", 817.036, 11.075], ["M9", 817.036, 13.075], ["M9", 817.036, 15.075], ["M9", 817.036, 17.075], ["M9", 826.411, 103.075], ["M9", 826.411, 105.075], ["M9", 826.411, 107.075], ["M9", 826.411, 109.075], ["M9", 826.411, 111.075], ["M9", 826.411, 113.075], ["M9", 826.411, 115.075], ["M9", 826.411, 117.075], ["M9", 817.036, 103.075], ["M9", 817.036, 105.075], ["M9", 817.036, 107.075], ["M9", 817.036, 109.075], ["M9", 817.036, 111.075], ["M9", 817.036, 113.075], ["M9", 817.036, 115.075], ["M9", 817.036, 117.075], ["M9", 876.411, 53.075], ["M9", 876.411, 55.075], ["M9", 876.411, 57.075], ["M9", 876.411, 59.075], ["M9", 876.411, 61.075], ["M9", 876.411, 63.075], ["M9", 876.411, 65.075], ["M9", 876.411, 67.075], ["M9", 867.036, 53.075], ["M9", 867.036, 55.075], ["M9", 867.036, 57.075], ["M9", 867.036, 59.075], ["M9", 867.036, 61.075], ["M9", 867.036, 63.075], ["M9", 867.036, 65.075], ["M9", 867.036, 67.075], ["M9", 926.411, 3.075], ["M9", 926.411, 5.075], ["M9", 926.411, 7.075], ["M9", 926.411, 9.075], ["M9", 926.411, 11.075], ["M9", 926.411, 13.075], ["M9", 926.411, 15.075], ["M9", 926.411, 17.075], ["M9", 917.036, 3.075], ["M9", 917.036, 5.075], ["M9", 917.036, 7.075], ["M9", 917.036, 9.075], ["M9", 917.036, 11.075], ["M9", 917.036, 13.075], ["M9", 917.036, 15.075], ["M9", 917.036, 17.075], ["M9", 926.411, 103.075], ["M9", 926.411, 105.075], ["M9", 926.411, 107.075], ["M9", 926.411, 109.075], ["M9", 926.411, 111.075], ["M9", 926.411, 113.075], ["M9", 926.411, 115.075], ["M9", 926.411, 117.075], ["M9", 917.036, 103.075], ["M9", 917.036, 105.075], ["M9", 917.036, 107.075], ["M9", 917.036, 109.075], ["M9", 917.036, 111.075], ["M9", 917.036, 113.075], ["M9", 917.036, 115.075], ["M9", 917.036, 117.075], ["M9", 976.411, 53.075], ["M9", 976.411, 55.075], ["M9", 976.411, 57.075], ["M9", 976.411, 59.075], ["M9", 976.411, 61.075], ["M9", 976.411, 63.075], ["M9", 976.411, 65.075], ["M9", 976.411, 67.075], ["M9", 967.036, 53.075], ["M9", 967.036, 55.075], ["M9", 967.036, 57.075], ["M9", 967.036, 59.075], ["M9", 967.036, 61.075], ["M9", 967.036, 63.075], ["M9", 967.036, 65.075], ["M9", 967.036, 67.075], ["M9", 1026.411, 3.075], ["M9", 1026.411, 5.075], ["M9", 1026.411, 7.075], ["M9", 1026.411, 9.075], ["M9", 1026.411, 11.075], ["M9", 1026.411, 13.075], ["M9", 1026.411, 15.075], ["M9", 1026.411, 17.075], ["M9", 1017.036, 3.075], ["M9", 1017.036, 5.075], ["M9", 1017.036, 7.075], ["M9", 1017.036, 9.075], ["M9", 1017.036, 11.075], ["M9", 1017.036, 13.075], ["M9", 1017.036, 15.075], ["M9", 1017.036, 17.075], ["M9", 1076.411, 53.075], ["M9", 1076.411, 55.075], ["M9", 1076.411, 57.075], ["M9", 1076.411, 59.075], ["M9", 1076.411, 61.075], ["M9", 1076.411, 63.075], ["M9", 1076.411, 65.075], ["M9", 1076.411, 67.075], ["M9", 1067.036, 53.075], ["M9", 1067.036, 55.075], ["M9", 1067.036, 57.075], ["M9", 1067.036, 59.075], ["M9", 1067.036, 61.075], ["M9", 1067.036, 63.075], ["M9", 1067.036, 65.075], ["M9", 1067.036, 67.075], ["M9", 1126.411, 3.075], ["M9", 1126.411, 5.075], ["M9", 1126.411, 7.075], ["M9", 1126.411, 9.075], ["M9", 1126.411, 11.075], ["M9", 1126.411, 13.075], ["M9", 1126.411, 15.075], ["M9", 1126.411, 17.075], ["M9", 1117.036, 3.075], ["M9", 1117.036, 5.075], ["M9", 1117.036, 7.075], ["M9", 1117.036, 9.075], ["M9", 1117.036, 11.075], ["M9", 1117.036, 13.075], ["M9", 1117.036, 15.075], ["M9", 1117.036, 17.075], ["M9", 1126.411, 103.075], ["M9", 1126.411, 105.075], ["M9", 1126.411, 107.075], ["M9", 1126.411, 109.075], ["M9", 1126.411, 111.075], ["M9", 1126.411, 113.075], ["M9", 1126.411, 115.075], ["M9", 1126.411, 117.075], ["M9", 1117.036, 103.075], ["M9", 1117.036, 105.075], ["M9", 1117.036, 107.075], ["M9", 1117.036, 109.075], ["M9", 1117.036, 111.075], ["M9", 1117.036, 113.075], ["M9", 1117.036, 115.075], ["M9", 1117.036, 117.075], ["M9", 1176.411, 53.075], ["M9", 1176.411, 55.075], ["M9", 1176.411, 57.075], ["M9", 1176.411, 59.075], ["M9", 1176.411, 61.075], ["M9", 1176.411, 63.075], ["M9", 1176.411, 65.075], ["M9", 1176.411, 67.075], ["M9", 1167.036, 53.075], ["M9", 1167.036, 55.075], ["M9", 1167.036, 57.075], ["M9", 1167.036, 59.075], ["M9", 1167.036, 61.075], ["M9", 1167.036, 63.075], ["M9", 1167.036, 65.075], ["M9", 1167.036, 67.075]]
sources.VSS = [["M9", 23.286, 53.075], ["M9", 23.286, 55.075], ["M9", 23.286, 57.075], ["M9", 23.286, 59.075], ["M9", 23.286, 61.075], ["M9", 23.286, 63.075], ["M9", 23.286, 65.075], ["M9", 23.286, 67.075], ["M9", 13.911, 53.075], ["M9", 13.911, 55.075], ["M9", 13.911, 57.075], ["M9", 13.911, 59.075], ["M9", 13.911, 61.075], ["M9", 13.911, 63.075], ["M9", 13.911, 65.075], ["M9", 13.911, 67.075], ["M9", 73.286, 3.075], ["M9", 73.286, 5.075], ["M9", 73.286, 7.075], ["M9", 73.286, 9.075], ["M9", 73.286, 11.075], ["M9", 73.286, 13.075], ["M9", 73.286, 15.075], ["M9", 73.286, 17.075], ["M9", 63.911, 3.075], ["M9", 63.911, 5.075], ["M9", 63.911, 7.075], ["M9", 63.911, 9.075], ["M9", 63.911, 11.075], ["M9", 63.911, 13.075], ["M9", 63.911, 15.075], ["M9", 63.911, 17.075], ["M9", 73.286, 103.075], ["M9", 73.286, 105.075], ["M9", 73.286, 107.075], ["M9", 73.286, 109.075], ["M9", 73.286, 111.075], ["M9", 73.286, 113.075], ["M9", 73.286, 115.075], ["M9", 73.286, 117.075], ["M9", 63.911, 103.075], ["M9", 63.911, 105.075], ["M9", 63.911, 107.075], ["M9", 63.911, 109.075], ["M9", 63.911, 111.075], ["M9", 63.911, 113.075], ["M9", 63.911, 115.075], ["M9", 63.911, 117.075], ["M9", 123.286, 53.075], ["M9", 123.286, 55.075], ["M9", 123.286, 57.075], ["M9", 123.286, 59.075], ["M9", 123.286, 61.075], ["M9", 123.286, 63.075], ["M9", 123.286, 65.075], ["M9", 123.286, 67.075], ["M9", 113.911, 53.075], ["M9", 113.911, 55.075], ["M9", 113.911, 57.075], ["M9", 113.911, 59.075], ["M9", 113.911, 61.075], ["M9", 113.911, 63.075], ["M9", 113.911, 65.075], ["M9", 113.911, 67.075], ["M9", 173.286, 3.075], ["M9", 173.286, 5.075], ["M9", 173.286, 7.075], ["M9", 173.286, 9.075], ["M9", 173.286, 11.075], ["M9", 173.286, 13.075], ["M9", 173.286, 15.075], ["M9", 173.286, 17.075], ["M9", 163.911, 3.075], ["M9", 163.911, 5.075], ["M9", 163.911, 7.075], ["M9", 163.911, 9.075], ["M9", 163.911, 11.075], ["M9", 163.911, 13.075], ["M9", 163.911, 15.075], ["M9", 163.911, 17.075], ["M9", 223.286, 53.075], ["M9", 223.286, 55.075], ["M9", 223.286, 57.075], ["M9", 223.286, 59.075], ["M9", 223.286, 61.075], ["M9", 223.286, 63.075], ["M9", 223.286, 65.075], ["M9", 223.286, 67.075], ["M9", 213.911, 53.075], ["M9", 213.911, 55.075], ["M9", 213.911, 57.075], ["M9", 213.911, 59.075], ["M9", 213.911, 61.075], ["M9", 213.911, 63.075], ["M9", 213.911, 65.075], ["M9", 213.911, 67.075], ["M9", 273.286, 3.075], ["M9", 273.286, 5.075], ["M9", 273.286, 7.075], ["M9", 273.286, 9.075], ["M9", 273.286, 11.075], ["M9", 273.286, 13.075], ["M9", 273.286, 15.075], ["M9", 273.286, 17.075], ["M9", 263.911, 3.075], ["M9", 263.911, 5.075], ["M9", 263.911, 7.075], ["M9", 263.911, 9.075], ["M9", 263.911, 11.075], ["M9", 263.911, 13.075], ["M9", 263.911, 15.075], ["M9", 263.911, 17.075], ["M9", 273.286, 103.075], ["M9", 273.286, 105.075], ["M9", 273.286, 107.075], ["M9", 273.286, 109.075], ["M9", 273.286, 111.075], ["M9", 273.286, 113.075], ["M9", 273.286, 115.075], ["M9", 273.286, 117.075], ["M9", 263.911, 103.075], ["M9", 263.911, 105.075], ["M9", 263.911, 107.075], ["M9", 263.911, 109.075], ["M9", 263.911, 111.075], ["M9", 263.911, 113.075], ["M9", 263.911, 115.075], ["M9", 263.911, 117.075], ["M9", 323.286, 53.075], ["M9", 323.286, 55.075], ["M9", 323.286, 57.075], ["M9", 323.286, 59.075], ["M9", 323.286, 61.075], ["M9", 323.286, 63.075], ["M9", 323.286, 65.075], ["M9", 323.286, 67.075], ["M9", 313.911, 53.075], ["M9", 313.911, 55.075], ["M9", 313.911, 57.075], ["M9", 313.911, 59.075], ["M9", 313.911, 61.075], ["M9", 313.911, 63.075], ["M9", 313.911, 65.075], ["M9", 313.911, 67.075], ["M9", 373.286, 3.075], ["M9", 373.286, 5.075], ["M9", 373.286, 7.075], ["M9", 373.286, 9.075], ["M9", 373.286, 11.075], ["M9", 373.286, 13.075], ["M9", 373.286, 15.075], ["M9", 373.286, 17.075], ["M9", 363.911, 3.075], ["M9", 363.911, 5.075], ["M9", 363.911, 7.075], ["M9", 363.911, 9.075], ["M9", 363.911, 11.075], ["M9", 363.911, 13.075], ["M9", 363.911, 15.075], ["M9", 363.911, 17.075], ["M9", 373.286, 103.075], ["M9", 373.286, 105.075], ["M9", 373.286, 107.075], ["M9", 373.286, 109.075], ["M9", 373.286, 111.075], ["M9", 373.286, 113.075], ["M9", 373.286, 115.075], ["M9", 373.286, 117.075], ["M9", 363.911, 103.075], ["M9", 363.911, 105.075], ["M9", 363.911, 107.075], ["M9", 363.911, 109.075], ["M9", 363.911, 111.075], ["M9", 363.911, 113.075], ["M9", 363.911, 115.075], ["M9", 363.911, 117.075], ["M9", 423.286, 53.075], ["M9", 423.286, 55.075], ["M9", 423.286, 57.075], ["M9", 423.286, 59.075], ["M9", 423.286, 61.075], ["M9", 423.286, 63.075], ["M9", 423.286, 65.075], ["M9", 423.286, 67.075], ["M9", 413.911, 53.075], ["M9", 413.911, 55.075], ["M9", 413.911, 57.075], ["M9", 413.911, 59.075], ["M9", 413.911, 61.075], ["M9", 413.911, 63.075], ["M9", 413.911, 65.075], ["M9", 413.911, 67.075], ["M9", 473.286, 3.075], ["M9", 473.286, 5.075], ["M9", 473.286, 7.075], ["M9", 473.286, 9.075], ["M9", 473.286, 11.075], ["M9", 473.286, 13.075], ["M9", 473.286, 15.075], ["M9", 473.286, 17.075], ["M9", 463.911, 3.075], ["M9", 463.911, 5.075], ["M9", 463.911, 7.075], ["M9", 463.911, 9.075], ["M9", 463.911, 11.075], ["M9", 463.911, 13.075], ["M9", 463.911, 15.075], ["M9", 463.911, 17.075], ["M9", 523.286, 53.075], ["M9", 523.286, 55.075], ["M9", 523.286, 57.075], ["M9", 523.286, 59.075], ["M9", 523.286, 61.075], ["M9", 523.286, 63.075], ["M9", 523.286, 65.075], ["M9", 523.286, 67.075], ["M9", 513.911, 53.075], ["M9", 513.911, 55.075], ["M9", 513.911, 57.075], ["M9", 513.911, 59.075], ["M9", 513.911, 61.075], ["M9", 513.911, 63.075], ["M9", 513.911, 65.075], ["M9", 513.911, 67.075], ["M9", 573.286, 3.075], ["M9", 573.286, 5.075], ["M9", 573.286, 7.075], ["M9", 573.286, 9.075], ["M9", 573.286, 11.075], ["M9", 573.286, 13.075], ["M9", 573.286, 15.075], ["M9", 573.286, 17.075], ["M9", 563.911, 3.075], ["M9", 563.911, 5.075], ["M9", 563.911, 7.075], ["M9", 563.911, 9.075], ["M9", 563.911, 11.075], ["M9", 563.911, 13.075], ["M9", 563.911, 15.075], ["M9", 563.911, 17.075], ["M9", 573.286, 103.075], ["M9", 573.286, 105.075], ["M9", 573.286, 107.075], ["M9", 573.286, 109.075], ["M9", 573.286, 111.075], ["M9", 573.286, 113.075], ["M9", 573.286, 115.075], ["M9", 573.286, 117.075], ["M9", 563.911, 103.075], ["M9", 563.911, 105.075], ["M9", 563.911, 107.075], ["M9", 563.911, 109.075], ["M9", 563.911, 111.075], ["M9", 563.911, 113.075], ["M9", 563.911, 115.075], ["M9", 563.911, 117.075], ["M9", 623.286, 53.075], ["M9", 623.286, 55.075], ["M9", 623.286, 57.075], ["M9", 623.286, 59.075], ["M9", 623.286, 61.075], ["M9", 623.286, 63.075], ["M9", 623.286, 65.075], ["M9", 623.286, 67.075], ["M9", 613.911, 53.075], ["M9", 613.911, 55.075], ["M9", 613.911, 57.075], ["M9", 613.911, 59.075], ["M9", 613.911, 61.075], ["M9", 613.911, 63.075], ["M9", 613.911, 65.075], ["M9", 613.911, 67.075], ["M9", 673.286, 3.075], ["M9", 673.286, 5.075], ["M9", 673.286, 7.075], ["M9", 673.286, 9.075], ["M9", 673.286, 11.075], ["M9", 673.286, 13.075], ["M9", 673.286, 15.075], ["M9", 673.286, 17.075], ["M9", 663.911, 3.075], ["M9", 663.911, 5.075], ["M9", 663.911, 7.075], ["M9", 663.911, 9.075], ["M9", 663.911, 11.075], ["M9", 663.911, 13.075], ["M9", 663.911, 15.075], ["M9", 663.911, 17.075], ["M9", 673.286, 103.075], ["M9", 673.286, 105.075], ["M9", 673.286, 107.075], ["M9", 673.286, 109.075], ["M9", 673.286, 111.075], ["M9", 673.286, 113.075], ["M9", 673.286, 115.075], ["M9", 673.286, 117.075], ["M9", 663.911, 103.075], ["M9", 663.911, 105.075], ["M9", 663.911, 107.075], ["M9", 663.911, 109.075], ["M9", 663.911, 111.075], ["M9", 663.911, 113.075], ["M9", 663.911, 115.075], ["M9", 663.911, 117.075], ["M9", 723.286, 53.075], ["M9", 723.286, 55.075], ["M9", 723.286, 57.075], ["M9", 723.286, 59.075], ["M9", 723.286, 61.075], ["M9", 723.286, 63.075], ["M9", 723.286, 65.075], ["M9", 723.286, 67.075], ["M9", 713.911, 53.075], ["M9", 713.911, 55.075], ["M9", 713.911, 57.075], ["M9", 713.911, 59.075], ["M9", 713.911, 61.075], ["M9", 713.911, 63.075], ["M9", 713.911, 65.075], ["M9", 713.911, 67.075], ["M9", 773.286, 3.075], ["M9", 773.286, 5.075], ["M9", 773.286, 7.075], ["M9", 773.286, 9.075], ["M9", 773.286, 11.075], ["M9", 773.286, 13.075], ["M9", 773.286, 15.075], ["M9", 773.286, 17.075], ["M9", 763.911, 3.075], ["M9", 763.911, 5.075], ["M9", 763.911, 7.075], ["M9", 763.911, 9.075], ["M9", 763.911, 11.075], ["M9", 763.911, 13.075], ["M9", 763.911, 15.075], ["M9", 763.911, 17.075], ["M9", 773.286, 103.075], ["M9", 773.286, 105.075], ["M9", 773.286, 107.075], ["M9", 773.286, 109.075], ["M9", 773.286, 111.075], ["M9", 773.286, 113.075], ["M9", 773.286, 115.075], ["M9", 773.286, 117.075], ["M9", 763.911, 103.075], ["M9", 763.911, 105.075], ["M9", 763.911, 107.075], ["M9", 763.911, 109.075], ["M9", 763.911, 111.075], ["M9", 763.911, 113.075], ["M9", 763.911, 115.075], ["M9", 763.911, 117.075], ["M9", 823.286, 53.075], ["M9", 823.286, 55.075], ["M9", 823.286, 57.075], ["M9", 823.286, 59.075], ["M9", 823.286, 61.075], ["M9", 823.286, 63.075], ["M9", 823.286, 65.075], ["M9", 823.286, 67.075], ["M9", 813.911, 53.075], ["M9", 813.911, 55.075], ["M9", 813.911, 57.075], ["M9", 813.911, 59.075], ["M9", 813.911, 61.075], ["M9", 813.911, 63.075], ["M9", 813.911, 65.075], ["M9", 813.911, 67.075], ["M9", 873.286, 103.075], ["M9", 873.286, 105.075], ["M9", 873.286, 107.075], ["M9", 873.286, 109.075], ["M9", 873.286, 111.075], ["M9", 873.286, 113.075], ["M9", 873.286, 115.075], ["M9", 873.286, 117.075], ["M9", 863.911, 103.075], ["M9", 863.911, 105.075], ["M9", 863.911, 107.075], ["M9", 863.911, 109.075], ["M9", 863.911, 111.075], ["M9", 863.911, 113.075], ["M9", 863.911, 115.075], ["M9", 863.911, 117.075], ["M9", 923.286, 53.075], ["M9", 923.286, 55.075], ["M9", 923.286, 57.075], ["M9", 923.286, 59.075], ["M9", 923.286, 61.075], ["M9", 923.286, 63.075], ["M9", 923.286, 65.075], ["M9", 923.286, 67.075], ["M9", 913.911, 53.075], ["M9", 913.911, 55.075], ["M9", 913.911, 57.075], ["M9", 913.911, 59.075], ["M9", 913.911, 61.075], ["M9", 913.911, 63.075], ["M9", 913.911, 65.075], ["M9", 913.911, 67.075], ["M9", 973.286, 3.075], ["M9", 973.286, 5.075], ["M9", 973.286, 7.075], ["M9", 973.286, 9.075], ["M9", 973.286, 11.075], ["M9", 973.286, 13.075], ["M9", 973.286, 15.075], ["M9", 973.286, 17.075], ["M9", 963.911, 3.075], ["M9", 963.911, 5.075], ["M9", 963.911, 7.075], ["M9", 963.911, 9.075], ["M9", 963.911, 11.075], ["M9", 963.911, 13.075], ["M9", 963.911, 15.075], ["M9", 963.911, 17.075], ["M9", 973.286, 103.075], ["M9", 973.286, 105.075], ["M9", 973.286, 107.075], ["M9", 973.286, 109.075], ["M9", 973.286, 111.075], ["M9", 973.286, 113.075], ["M9", 973.286, 115.075], ["M9", 973.286, 117.075], ["M9", 963.911, 103.075], ["M9", 963.911, 105.075], ["M9", 963.911, 107.075], ["M9", 963.911, 109.075], ["M9", 963.911, 111.075], ["M9", 963.911, 113.075], ["M9", 963.911, 115.075], ["M9", 963.911, 117.075], ["M9", 1023.286, 53.075], ["M9", 1023.286, 55.075], ["M9", 1023.286, 57.075], ["M9", 1023.286, 59.075], ["M9", 1023.286, 61.075], ["M9", 1023.286, 63.075], ["M9", 1023.286, 65.075], ["M9", 1023.286, 67.075], ["M9", 1013.911, 53.075], ["M9", 1013.911, 55.075], ["M9", 1013.911, 57.075], ["M9", 1013.911, 59.075], ["M9", 1013.911, 61.075], ["M9", 1013.911, 63.075], ["M9", 1013.911, 65.075], ["M9", 1013.911, 67.075], ["M9", 1073.286, 3.075], ["M9", 1073.286, 5.075], ["M9", 1073.286, 7.075], ["M9", 1073.286, 9.075], ["M9", 1073.286, 11.075], ["M9", 1073.286, 13.075], ["M9", 1073.286, 15.075], ["M9", 1073.286, 17.075], ["M9", 1063.911, 3.075], ["M9", 1063.911, 5.075], ["M9", 1063.911, 7.075], ["M9", 1063.911, 9.075], ["M9", 1063.911, 11.075], ["M9", 1063.911, 13.075], ["M9", 1063.911, 15.075], ["M9", 1063.911, 17.075], ["M9", 1073.286, 103.075], ["M9", 1073.286, 105.075], ["M9", 1073.286, 107.075], ["M9", 1073.286, 109.075], ["M9", 1073.286, 111.075], ["M9", 1073.286, 113.075], ["M9", 1073.286, 115.075], ["M9", 1073.286, 117.075], ["M9", 1063.911, 103.075], ["M9", 1063.911, 105.075], ["M9", 1063.911, 107.075], ["M9", 1063.911, 109.075], ["M9", 1063.911, 111.075], ["M9", 1063.911, 113.075], ["M9", 1063.911, 115.075], ["M9", 1063.911, 117.075], ["M9", 1123.286, 53.075], ["M9", 1123.286, 55.075], ["M9", 1123.286, 57.075], ["M9", 1123.286, 59.075], ["M9", 1123.286, 61.075], ["M9", 1123.286, 63.075], ["M9", 1123.286, 65.075], ["M9", 1123.286, 67.075], ["M9", 1113.911, 53.075], ["M9", 1113.911, 55.075], ["M9", 1113.911, 57.075], ["M9", 1113.911, 59.075], ["M9", 1113.911, 61.075], ["M9", 1113.911, 63.075], ["M9", 1113.911, 65.075], ["M9", 1113.911, 67.075], ["M9", 1173.286, 103.075], ["M9", 1173.286, 105.075], ["M9", 1173.286, 107.075], ["M9", 1173.286, 109.075], ["M9", 1173.286, 111.075], ["M9", 1173.286, 113.075], ["M9", 1173.286, 115.075], ["M9", 1173.286, 117.075], ["M9", 1163.911, 103.075], ["M9", 1163.911, 105.075], ["M9", 1163.911, 107.075], ["M9", 1163.911, 109.075], ["M9", 1163.911, 111.075], ["M9", 1163.911, 113.075], ["M9", 1163.911, 115.075], ["M9", 1163.911, 117.075]]
