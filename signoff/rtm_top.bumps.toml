# Supply bumps of rtm_top as feed points on M9, written by flow/rtm_top/bumps.tcl from the floorplan
[power]
sources.VDD_AO = [["M9", 21.430, 4.020], ["M9", 21.430, 6.020], ["M9", 21.430, 8.020], ["M9", 21.430, 10.020], ["M9", 21.430, 12.020], ["M9", 21.430, 14.020], ["M9", 21.430, 16.020], ["M9", 21.430, 18.020], ["M9", 171.430, 104.020], ["M9", 171.430, 106.020], ["M9", 171.430, 108.020], ["M9", 171.430, 110.020], ["M9", 171.430, 112.020], ["M9", 171.430, 114.020], ["M9", 171.430, 116.020], ["M9", 171.430, 118.020], ["M9", 321.430, 4.020], ["M9", 321.430, 6.020], ["M9", 321.430, 8.020], ["M9", 321.430, 10.020], ["M9", 321.430, 12.020], ["M9", 321.430, 14.020], ["M9", 321.430, 16.020], ["M9", 321.430, 18.020], ["M9", 471.430, 104.020], ["M9", 471.430, 106.020], ["M9", 471.430, 108.020], ["M9", 471.430, 110.020], ["M9", 471.430, 112.020], ["M9", 471.430, 114.020], ["M9", 471.430, 116.020], ["M9", 471.430, 118.020], ["M9", 621.430, 4.020], ["M9", 621.430, 6.020], ["M9", 621.430, 8.020], ["M9", 621.430, 10.020], ["M9", 621.430, 12.020], ["M9", 621.430, 14.020], ["M9", 621.430, 16.020], ["M9", 621.430, 18.020], ["M9", 721.430, 104.020], ["M9", 721.430, 106.020], ["M9", 721.430, 108.020], ["M9", 721.430, 110.020], ["M9", 721.430, 112.020], ["M9", 721.430, 114.020], ["M9", 721.430, 116.020], ["M9", 721.430, 118.020], ["M9", 871.430, 4.020], ["M9", 871.430, 6.020], ["M9", 871.430, 8.020], ["M9", 871.430, 10.020], ["M9", 871.430, 12.020], ["M9", 871.430, 14.020], ["M9", 871.430, 16.020], ["M9", 871.430, 18.020], ["M9", 1021.430, 104.020], ["M9", 1021.430, 106.020], ["M9", 1021.430, 108.020], ["M9", 1021.430, 110.020], ["M9", 1021.430, 112.020], ["M9", 1021.430, 114.020], ["M9", 1021.430, 116.020], ["M9", 1021.430, 118.020], ["M9", 1171.430, 4.020], ["M9", 1171.430, 6.020], ["M9", 1171.430, 8.020], ["M9", 1171.430, 10.020], ["M9", 1171.430, 12.020], ["M9", 1171.430, 14.020], ["M9", 1171.430, 16.020], ["M9", 1171.430, 18.020]]
sources.VDD_RM = [["M9", 27.680, 104.020], ["M9", 27.680, 106.020], ["M9", 27.680, 108.020], ["M9", 27.680, 110.020], ["M9", 27.680, 112.020], ["M9", 27.680, 114.020], ["M9", 27.680, 116.020], ["M9", 27.680, 118.020], ["M9", 18.305, 104.020], ["M9", 18.305, 106.020], ["M9", 18.305, 108.020], ["M9", 18.305, 110.020], ["M9", 18.305, 112.020], ["M9", 18.305, 114.020], ["M9", 18.305, 116.020], ["M9", 18.305, 118.020], ["M9", 77.680, 54.020], ["M9", 77.680, 56.020], ["M9", 77.680, 58.020], ["M9", 77.680, 60.020], ["M9", 77.680, 62.020], ["M9", 77.680, 64.020], ["M9", 77.680, 66.020], ["M9", 77.680, 68.020], ["M9", 68.305, 54.020], ["M9", 68.305, 56.020], ["M9", 68.305, 58.020], ["M9", 68.305, 60.020], ["M9", 68.305, 62.020], ["M9", 68.305, 64.020], ["M9", 68.305, 66.020], ["M9", 68.305, 68.020], ["M9", 127.680, 4.020], ["M9", 127.680, 6.020], ["M9", 127.680, 8.020], ["M9", 127.680, 10.020], ["M9", 127.680, 12.020], ["M9", 127.680, 14.020], ["M9", 127.680, 16.020], ["M9", 127.680, 18.020], ["M9", 118.305, 4.020], ["M9", 118.305, 6.020], ["M9", 118.305, 8.020], ["M9", 118.305, 10.020], ["M9", 118.305, 12.020], ["M9", 118.305, 14.020], ["M9", 118.305, 16.020], ["M9", 118.305, 18.020], ["M9", 127.680, 104.020], ["M9", 127.680, 106.020], ["M9", 127.680, 108.020], ["M9", 127.680, 110.020], ["M9", 127.680, 112.020], ["M9", 127.680, 114.020], ["M9", 127.680, 116.020], ["M9", 127.680, 118.020], ["M9", 118.305, 104.020], ["M9", 118.305, 106.020], ["M9", 118.305, 108.020], ["M9", 118.305, 110.020], ["M9", 118.305, 112.020], ["M9", 118.305, 114.020], ["M9", 118.305, 116.020], ["M9", 118.305, 118.020], ["M9", 177.680, 54.020], ["M9", 177.680, 56.020], ["M9", 177.680, 58.020], ["M9", 177.680, 60.020], ["M9", 177.680, 62.020], ["M9", 177.680, 64.020], ["M9", 177.680, 66.020], ["M9", 177.680, 68.020], ["M9", 168.305, 54.020], ["M9", 168.305, 56.020], ["M9", 168.305, 58.020], ["M9", 168.305, 60.020], ["M9", 168.305, 62.020], ["M9", 168.305, 64.020], ["M9", 168.305, 66.020], ["M9", 168.305, 68.020], ["M9", 227.680, 4.020], ["M9", 227.680, 6.020], ["M9", 227.680, 8.020], ["M9", 227.680, 10.020], ["M9", 227.680, 12.020], ["M9", 227.680, 14.020], ["M9", 227.680, 16.020], ["M9", 227.680, 18.020], ["M9", 218.305, 4.020], ["M9", 218.305, 6.020], ["M9", 218.305, 8.020], ["M9", 218.305, 10.020], ["M9", 218.305, 12.020], ["M9", 218.305, 14.020], ["M9", 218.305, 16.020], ["M9", 218.305, 18.020], ["M9", 227.680, 104.020], ["M9", 227.680, 106.020], ["M9", 227.680, 108.020], ["M9", 227.680, 110.020], ["M9", 227.680, 112.020], ["M9", 227.680, 114.020], ["M9", 227.680, 116.020], ["M9", 227.680, 118.020], ["M9", 218.305, 104.020], ["M9", 218.305, 106.020], ["M9", 218.305, 108.020], ["M9", 218.305, 110.020], ["M9", 218.305, 112.020], ["M9", 218.305, 114.020], ["M9", 218.305, 116.020], ["M9", 218.305, 118.020], ["M9", 277.680, 54.020], ["M9", 277.680, 56.020], ["M9", 277.680, 58.020], ["M9", 277.680, 60.020], ["M9", 277.680, 62.020], ["M9", 277.680, 64.020], ["M9", 277.680, 66.020], ["M9", 277.680, 68.020], ["M9", 268.305, 54.020], ["M9", 268.305, 56.020], ["M9", 268.305, 58.020], ["M9", 268.305, 60.020], ["M9", 268.305, 62.020], ["M9", 268.305, 64.020], ["M9", 268.305, 66.020], ["M9", 268.305, 68.020], ["M9", 327.680, 104.020], ["M9", 327.680, 106.020], ["M9", 327.680, 108.020], ["M9", 327.680, 110.020], ["M9", 327.680, 112.020], ["M9", 327.680, 114.020], ["M9", 327.680, 116.020], ["M9", 327.680, 118.020], ["M9", 318.305, 104.020], ["M9", 318.305, 106.020], ["M9", 318.305, 108.020], ["M9", 318.305, 110.020], ["M9", 318.305, 112.020], ["M9", 318.305, 114.020], ["M9", 318.305, 116.020], ["M9", 318.305, 118.020], ["M9", 377.680, 54.020], ["M9", 377.680, 56.020], ["M9", 377.680, 58.020], ["M9", 377.680, 60.020], ["M9", 377.680, 62.020], ["M9", 377.680, 64.020], ["M9", 377.680, 66.020], ["M9", 377.680, 68.020], ["M9", 368.305, 54.020], ["M9", 368.305, 56.020], ["M9", 368.305, 58.020], ["M9", 368.305, 60.020], ["M9", 368.305, 62.020], ["M9", 368.305, 64.020], ["M9", 368.305, 66.020], ["M9", 368.305, 68.020], ["M9", 427.680, 4.020], ["M9", 427.680, 6.020], ["M9", 427.680, 8.020], ["M9", 427.680, 10.020], ["M9", 427.680, 12.020], ["M9", 427.680, 14.020], ["M9", 427.680, 16.020], ["M9", 427.680, 18.020], ["M9", 418.305, 4.020], ["M9", 418.305, 6.020], ["M9", 418.305, 8.020], ["M9", 418.305, 10.020], ["M9", 418.305, 12.020], ["M9", 418.305, 14.020], ["M9", 418.305, 16.020], ["M9", 418.305, 18.020], ["M9", 427.680, 104.020], ["M9", 427.680, 106.020], ["M9", 427.680, 108.020], ["M9", 427.680, 110.020], ["M9", 427.680, 112.020], ["M9", 427.680, 114.020], ["M9", 427.680, 116.020], ["M9", 427.680, 118.020], ["M9", 418.305, 104.020], ["M9", 418.305, 106.020], ["M9", 418.305, 108.020], ["M9", 418.305, 110.020], ["M9", 418.305, 112.020], ["M9", 418.305, 114.020], ["M9", 418.305, 116.020], ["M9", 418.305, 118.020], ["M9", 477.680, 54.020], ["M9", 477.680, 56.020], ["M9", 477.680, 58.020], ["M9", 477.680, 60.020], ["M9", 477.680, 62.020], ["M9", 477.680, 64.020], ["M9", 477.680, 66.020], ["M9", 477.680, 68.020], ["M9", 468.305, 54.020], ["M9", 468.305, 56.020], ["M9", 468.305, 58.020], ["M9", 468.305, 60.020], ["M9", 468.305, 62.020], ["M9", 468.305, 64.020], ["M9", 468.305, 66.020], ["M9", 468.305, 68.020], ["M9", 527.680, 4.020], ["M9", 527.680, 6.020], ["M9", 527.680, 8.020], ["M9", 527.680, 10.020], ["M9", 527.680, 12.020], ["M9", 527.680, 14.020], ["M9", 527.680, 16.020], ["M9", 527.680, 18.020], ["M9", 518.305, 4.020], ["M9", 518.305, 6.020], ["M9", 518.305, 8.020], ["M9", 518.305, 10.020], ["M9", 518.305, 12.020], ["M9", 518.305, 14.020], ["M9", 518.305, 16.020], ["M9", 518.305, 18.020], ["M9", 527.680, 104.020], ["M9", 527.680, 106.020], ["M9", 527.680, 108.020], ["M9", 527.680, 110.020], ["M9", 527.680, 112.020], ["M9", 527.680, 114.020], ["M9", 527.680, 116.020], ["M9", 527.680, 118.020], ["M9", 518.305, 104.020], ["M9", 518.305, 106.020], ["M9", 518.305, 108.020], ["M9", 518.305, 110.020], ["M9", 518.305, 112.020], ["M9", 518.305, 114.020], ["M9", 518.305, 116.020], ["M9", 518.305, 118.020], ["M9", 577.680, 54.020], ["M9", 577.680, 56.020], ["M9", 577.680, 58.020], ["M9", 577.680, 60.020], ["M9", 577.680, 62.020], ["M9", 577.680, 64.020], ["M9", 577.680, 66.020], ["M9", 577.680, 68.020], ["M9", 568.305, 54.020], ["M9", 568.305, 56.020], ["M9", 568.305, 58.020], ["M9", 568.305, 60.020], ["M9", 568.305, 62.020], ["M9", 568.305, 64.020], ["M9", 568.305, 66.020], ["M9", 568.305, 68.020], ["M9", 627.680, 104.020], ["M9", 627.680, 106.020], ["M9", 627.680, 108.020], ["M9", 627.680, 110.020], ["M9", 627.680, 112.020], ["M9", 627.680, 114.020], ["M9", 627.680, 116.020], ["M9", 627.680, 118.020], ["M9", 618.305, 104.020], ["M9", 618.305, 106.020], ["M9", 618.305, 108.020], ["M9", 618.305, 110.020], ["M9", 618.305, 112.020], ["M9", 618.305, 114.020], ["M9", 618.305, 116.020], ["M9", 618.305, 118.020], ["M9", 677.680, 54.020], ["M9", 677.680, 56.020], ["M9", 677.680, 58.020], ["M9", 677.680, 60.020], ["M9", 677.680, 62.020], ["M9", 677.680, 64.020], ["M9", 677.680, 66.020], ["M9", 677.680, 68.020], ["M9", 668.305, 54.020], ["M9", 668.305, 56.020], ["M9", 668.305, 58.020], ["M9", 668.305, 60.020], ["M9", 668.305, 62.020], ["M9", 668.305, 64.020], ["M9", 668.305, 66.020], ["M9", 668.305, 68.020], ["M9", 727.680, 4.020], ["M9", 727.680, 6.020], ["M9", 727.680, 8.020], ["M9", 727.680, 10.020], ["M9", 727.680, 12.020], ["M9", 727.680, 14.020], ["M9", 727.680, 16.020], ["M9", 727.680, 18.020], ["M9", 718.305, 4.020], ["M9", 718.305, 6.020], ["M9", 718.305, 8.020], ["M9", 718.305, 10.020], ["M9", 718.305, 12.020], ["M9", 718.305, 14.020], ["M9", 718.305, 16.020], ["M9", 718.305, 18.020], ["M9", 777.680, 54.020], ["M9", 777.680, 56.020], ["M9", 777.680, 58.020], ["M9", 777.680, 60.020], ["M9", 777.680, 62.020], ["M9", 777.680, 64.020], ["M9", 777.680, 66.020], ["M9", 777.680, 68.020], ["M9", 768.305, 54.020], ["M9", 768.305, 56.020], ["M9", 768.305, 58.020], ["M9", 768.305, 60.020], ["M9", 768.305, 62.020], ["M9", 768.305, 64.020], ["M9", 768.305, 66.020], ["M9", 768.305, 68.020], ["M9", 827.680, 4.020], ["M9", 827.680, 6.020], ["M9", 827.680, 8.020], ["M9", 827.680, 10.020], ["M9", 827.680, 12.020], ["M9", 827.680, 14.020], ["M9", 827.680, 16.020], ["M9", 827.680, 18.020], ["M9", 818.305, 4.020], ["M9", 818.305, 6.020], ["M9", 818.305, 8.020], ["M9", 818.305, 10.020], ["M9", 818.305, 12.020], ["M9", 818.305, 14.020], ["M9", 818.305, 16.020], ["M9", 818.305, 18.020], ["M9", 827.680, 104.020], ["M9", 827.680, 106.020], ["M9", 827.680, 108.020], ["M9", 827.680, 110.020], ["M9", 827.680, 112.020], ["M9", 827.680, 114.020], ["M9", 827.680, 116.020], ["M9", 827.680, 118.020], ["M9", 818.305, 104.020], ["M9", 818.305, 106.020], ["M9", 818.305, 108.020], ["M9", 818.305, 110.020], ["M9", 818.305, 112.020], ["M9", 818.305, 114.020], ["M9", 818.305, 116.020], ["M9", 818.305, 118.020], ["M9", 877.680, 54.020], ["M9", 877.680, 56.020], ["M9", 877.680, 58.020], ["M9", 877.680, 60.020], ["M9", 877.680, 62.020], ["M9", 877.680, 64.020], ["M9", 877.680, 66.020], ["M9", 877.680, 68.020], ["M9", 868.305, 54.020], ["M9", 868.305, 56.020], ["M9", 868.305, 58.020], ["M9", 868.305, 60.020], ["M9", 868.305, 62.020], ["M9", 868.305, 64.020], ["M9", 868.305, 66.020], ["M9", 868.305, 68.020], ["M9", 927.680, 4.020], ["M9", 927.680, 6.020], ["M9", 927.680, 8.020], ["M9", 927.680, 10.020], ["M9", 927.680, 12.020], ["M9", 927.680, 14.020], ["M9", 927.680, 16.020], ["M9", 927.680, 18.020], ["M9", 918.305, 4.020], ["M9", 918.305, 6.020], ["M9", 918.305, 8.020], ["M9", 918.305, 10.020], ["M9", 918.305, 12.020], ["M9", 918.305, 14.020], ["M9", 918.305, 16.020], ["M9", 918.305, 18.020], ["M9", 927.680, 104.020], ["M9", 927.680, 106.020], ["M9", 927.680, 108.020], ["M9", 927.680, 110.020], ["M9", 927.680, 112.020], ["M9", 927.680, 114.020], ["M9", 927.680, 116.020], ["M9", 927.680, 118.020], ["M9", 918.305, 104.020], ["M9", 918.305, 106.020], ["M9", 918.305, 108.020], ["M9", 918.305, 110.020], ["M9", 918.305, 112.020], ["M9", 918.305, 114.020], ["M9", 918.305, 116.020], ["M9", 918.305, 118.020], ["M9", 977.680, 54.020], ["M9", 977.680, 56.020], ["M9", 977.680, 58.020], ["M9", 977.680, 60.020], ["M9", 977.680, 62.020], ["M9", 977.680, 64.020], ["M9", 977.680, 66.020], ["M9", 977.680, 68.020], ["M9", 968.305, 54.020], ["M9", 968.305, 56.020], ["M9", 968.305, 58.020], ["M9", 968.305, 60.020], ["M9", 968.305, 62.020], ["M9", 968.305, 64.020], ["M9", 968.305, 66.020], ["M9", 968.305, 68.020], ["M9", 1027.680, 4.020], ["M9", 1027.680, 6.020], ["M9", 1027.680, 8.020], ["M9", 1027.680, 10.020], ["M9", 1027.680, 12.020], ["M9", 1027.680, 14.020], ["M9", 1027.680, 16.020], ["M9", 1027.680, 18.020], ["M9", 1018.305, 4.020], ["M9", 1018.305, 6.020], ["M9", 1018.305, 8.020], ["M9", 1018.305, 10.020], ["M9", 1018.305, 12.020], ["M9", 1018.305, 14.020], ["M9", 1018.305, 16.020], ["M9", 1018.305, 18.020], ["M9", 1077.680, 54.020], ["M9", 1077.680, 56.020], ["M9", 1077.680, 58.020], ["M9", 1077.680, 60.020], ["M9", 1077.680, 62.020], ["M9", 1077.680, 64.020], ["M9", 1077.680, 66.020], ["M9", 1077.680, 68.020], ["M9", 1068.305, 54.020], ["M9", 1068.305, 56.020], ["M9", 1068.305, 58.020], ["M9", 1068.305, 60.020], ["M9", 1068.305, 62.020], ["M9", 1068.305, 64.020], ["M9", 1068.305, 66.020], ["M9", 1068.305, 68.020], ["M9", 1127.680, 4.020], ["M9", 1127.680, 6.020], ["M9", 1127.680, 8.020], ["M9", 1127.680, 10.020], ["M9", 1127.680, 12.020], ["M9", 1127.680, 14.020], ["M9", 1127.680, 16.020], ["M9", 1127.680, 18.020], ["M9", 1118.305, 4.020], ["M9", 1118.305, 6.020], ["M9", 1118.305, 8.020], ["M9", 1118.305, 10.020], ["M9", 1118.305, 12.020], ["M9", 1118.305, 14.020], ["M9", 1118.305, 16.020], ["M9", 1118.305, 18.020], ["M9", 1127.680, 104.020], ["M9", 1127.680, 106.020], ["M9", 1127.680, 108.020], ["M9", 1127.680, 110.020], ["M9", 1127.680, 112.020], ["M9", 1127.680, 114.020], ["M9", 1127.680, 116.020], ["M9", 1127.680, 118.020], ["M9", 1118.305, 104.020], ["M9", 1118.305, 106.020], ["M9", 1118.305, 108.020], ["M9", 1118.305, 110.020], ["M9", 1118.305, 112.020], ["M9", 1118.305, 114.020], ["M9", 1118.305, 116.020], ["M9", 1118.305, 118.020], ["M9", 1177.680, 54.020], ["M9", 1177.680, 56.020], ["M9", 1177.680, 58.020], ["M9", 1177.680, 60.020], ["M9", 1177.680, 62.020], ["M9", 1177.680, 64.020], ["M9", 1177.680, 66.020], ["M9", 1177.680, 68.020], ["M9", 1168.305, 54.020], ["M9", 1168.305, 56.020], ["M9", 1168.305, 58.020], ["M9", 1168.305, 60.020], ["M9", 1168.305, 62.020], ["M9", 1168.305, 64.020], ["M9", 1168.305, 66.020], ["M9", 1168.305, 68.020]]
sources.VSS = [["M9", 24.555, 54.020], ["M9", 24.555, 56.020], ["M9", 24.555, 58.020], ["M9", 24.555, 60.020], ["M9", 24.555, 62.020], ["M9", 24.555, 64.020], ["M9", 24.555, 66.020], ["M9", 24.555, 68.020], ["M9", 15.180, 54.020], ["M9", 15.180, 56.020], ["M9", 15.180, 58.020], ["M9", 15.180, 60.020], ["M9", 15.180, 62.020], ["M9", 15.180, 64.020], ["M9", 15.180, 66.020], ["M9", 15.180, 68.020], ["M9", 74.555, 4.020], ["M9", 74.555, 6.020], ["M9", 74.555, 8.020], ["M9", 74.555, 10.020], ["M9", 74.555, 12.020], ["M9", 74.555, 14.020], ["M9", 74.555, 16.020], ["M9", 74.555, 18.020], ["M9", 65.180, 4.020], ["M9", 65.180, 6.020], ["M9", 65.180, 8.020], ["M9", 65.180, 10.020], ["M9", 65.180, 12.020], ["M9", 65.180, 14.020], ["M9", 65.180, 16.020], ["M9", 65.180, 18.020], ["M9", 74.555, 104.020], ["M9", 74.555, 106.020], ["M9", 74.555, 108.020], ["M9", 74.555, 110.020], ["M9", 74.555, 112.020], ["M9", 74.555, 114.020], ["M9", 74.555, 116.020], ["M9", 74.555, 118.020], ["M9", 65.180, 104.020], ["M9", 65.180, 106.020], ["M9", 65.180, 108.020], ["M9", 65.180, 110.020], ["M9", 65.180, 112.020], ["M9", 65.180, 114.020], ["M9", 65.180, 116.020], ["M9", 65.180, 118.020], ["M9", 124.555, 54.020], ["M9", 124.555, 56.020], ["M9", 124.555, 58.020], ["M9", 124.555, 60.020], ["M9", 124.555, 62.020], ["M9", 124.555, 64.020], ["M9", 124.555, 66.020], ["M9", 124.555, 68.020], ["M9", 115.180, 54.020], ["M9", 115.180, 56.020], ["M9", 115.180, 58.020], ["M9", 115.180, 60.020], ["M9", 115.180, 62.020], ["M9", 115.180, 64.020], ["M9", 115.180, 66.020], ["M9", 115.180, 68.020], ["M9", 174.555, 4.020], ["M9", 174.555, 6.020], ["M9", 174.555, 8.020], ["M9", 174.555, 10.020], ["M9", 174.555, 12.020], ["M9", 174.555, 14.020], ["M9", 174.555, 16.020], ["M9", 174.555, 18.020], ["M9", 165.180, 4.020], ["M9", 165.180, 6.020], ["M9", 165.180, 8.020], ["M9", 165.180, 10.020], ["M9", 165.180, 12.020], ["M9", 165.180, 14.020], ["M9", 165.180, 16.020], ["M9", 165.180, 18.020], ["M9", 224.555, 54.020], ["M9", 224.555, 56.020], ["M9", 224.555, 58.020], ["M9", 224.555, 60.020], ["M9", 224.555, 62.020], ["M9", 224.555, 64.020], ["M9", 224.555, 66.020], ["M9", 224.555, 68.020], ["M9", 215.180, 54.020], ["M9", 215.180, 56.020], ["M9", 215.180, 58.020], ["M9", 215.180, 60.020], ["M9", 215.180, 62.020], ["M9", 215.180, 64.020], ["M9", 215.180, 66.020], ["M9", 215.180, 68.020], ["M9", 274.555, 4.020], ["M9", 274.555, 6.020], ["M9", 274.555, 8.020], ["M9", 274.555, 10.020], ["M9", 274.555, 12.020], ["M9", 274.555, 14.020], ["M9", 274.555, 16.020], ["M9", 274.555, 18.020], ["M9", 265.180, 4.020], ["M9", 265.180, 6.020], ["M9", 265.180, 8.020], ["M9", 265.180, 10.020], ["M9", 265.180, 12.020], ["M9", 265.180, 14.020], ["M9", 265.180, 16.020], ["M9", 265.180, 18.020], ["M9", 274.555, 104.020], ["M9", 274.555, 106.020], ["M9", 274.555, 108.020], ["M9", 274.555, 110.020], ["M9", 274.555, 112.020], ["M9", 274.555, 114.020], ["M9", 274.555, 116.020], ["M9", 274.555, 118.020], ["M9", 265.180, 104.020], ["M9", 265.180, 106.020], ["M9", 265.180, 108.020], ["M9", 265.180, 110.020], ["M9", 265.180, 112.020], ["M9", 265.180, 114.020], ["M9", 265.180, 116.020], ["M9", 265.180, 118.020], ["M9", 324.555, 54.020], ["M9", 324.555, 56.020], ["M9", 324.555, 58.020], ["M9", 324.555, 60.020], ["M9", 324.555, 62.020], ["M9", 324.555, 64.020], ["M9", 324.555, 66.020], ["M9", 324.555, 68.020], ["M9", 315.180, 54.020], ["M9", 315.180, 56.020], ["M9", 315.180, 58.020], ["M9", 315.180, 60.020], ["M9", 315.180, 62.020], ["M9", 315.180, 64.020], ["M9", 315.180, 66.020], ["M9", 315.180, 68.020], ["M9", 374.555, 4.020], ["M9", 374.555, 6.020], ["M9", 374.555, 8.020], ["M9", 374.555, 10.020], ["M9", 374.555, 12.020], ["M9", 374.555, 14.020], ["M9", 374.555, 16.020], ["M9", 374.555, 18.020], ["M9", 365.180, 4.020], ["M9", 365.180, 6.020], ["M9", 365.180, 8.020], ["M9", 365.180, 10.020], ["M9", 365.180, 12.020], ["M9", 365.180, 14.020], ["M9", 365.180, 16.020], ["M9", 365.180, 18.020], ["M9", 374.555, 104.020], ["M9", 374.555, 106.020], ["M9", 374.555, 108.020], ["M9", 374.555, 110.020], ["M9", 374.555, 112.020], ["M9", 374.555, 114.020], ["M9", 374.555, 116.020], ["M9", 374.555, 118.020], ["M9", 365.180, 104.020], ["M9", 365.180, 106.020], ["M9", 365.180, 108.020], ["M9", 365.180, 110.020], ["M9", 365.180, 112.020], ["M9", 365.180, 114.020], ["M9", 365.180, 116.020], ["M9", 365.180, 118.020], ["M9", 424.555, 54.020], ["M9", 424.555, 56.020], ["M9", 424.555, 58.020], ["M9", 424.555, 60.020], ["M9", 424.555, 62.020], ["M9", 424.555, 64.020], ["M9", 424.555, 66.020], ["M9", 424.555, 68.020], ["M9", 415.180, 54.020], ["M9", 415.180, 56.020], ["M9", 415.180, 58.020], ["M9", 415.180, 60.020], ["M9", 415.180, 62.020], ["M9", 415.180, 64.020], ["M9", 415.180, 66.020], ["M9", 415.180, 68.020], ["M9", 474.555, 4.020], ["M9", 474.555, 6.020], ["M9", 474.555, 8.020], ["M9", 474.555, 10.020], ["M9", 474.555, 12.020], ["M9", 474.555, 14.020], ["M9", 474.555, 16.020], ["M9", 474.555, 18.020], ["M9", 465.180, 4.020], ["M9", 465.180, 6.020], ["M9", 465.180, 8.020], ["M9", 465.180, 10.020], ["M9", 465.180, 12.020], ["M9", 465.180, 14.020], ["M9", 465.180, 16.020], ["M9", 465.180, 18.020], ["M9", 524.555, 54.020], ["M9", 524.555, 56.020], ["M9", 524.555, 58.020], ["M9", 524.555, 60.020], ["M9", 524.555, 62.020], ["M9", 524.555, 64.020], ["M9", 524.555, 66.020], ["M9", 524.555, 68.020], ["M9", 515.180, 54.020], ["M9", 515.180, 56.020], ["M9", 515.180, 58.020], ["M9", 515.180, 60.020], ["M9", 515.180, 62.020], ["M9", 515.180, 64.020], ["M9", 515.180, 66.020], ["M9", 515.180, 68.020], ["M9", 574.555, 4.020], ["M9", 574.555, 6.020], ["M9", 574.555, 8.020], ["M9", 574.555, 10.020], ["M9", 574.555, 12.020], ["M9", 574.555, 14.020], ["M9", 574.555, 16.020], ["M9", 574.555, 18.020], ["M9", 565.180, 4.020], ["M9", 565.180, 6.020], ["M9", 565.180, 8.020], ["M9", 565.180, 10.020], ["M9", 565.180, 12.020], ["M9", 565.180, 14.020], ["M9", 565.180, 16.020], ["M9", 565.180, 18.020], ["M9", 574.555, 104.020], ["M9", 574.555, 106.020], ["M9", 574.555, 108.020], ["M9", 574.555, 110.020], ["M9", 574.555, 112.020], ["M9", 574.555, 114.020], ["M9", 574.555, 116.020], ["M9", 574.555, 118.020], ["M9", 565.180, 104.020], ["M9", 565.180, 106.020], ["M9", 565.180, 108.020], ["M9", 565.180, 110.020], ["M9", 565.180, 112.020], ["M9", 565.180, 114.020], ["M9", 565.180, 116.020], ["M9", 565.180, 118.020], ["M9", 624.555, 54.020], ["M9", 624.555, 56.020], ["M9", 624.555, 58.020], ["M9", 624.555, 60.020], ["M9", 624.555, 62.020], ["M9", 624.555, 64.020], ["M9", 624.555, 66.020], ["M9", 624.555, 68.020], ["M9", 615.180, 54.020], ["M9", 615.180, 56.020], ["M9", 615.180, 58.020], ["M9", 615.180, 60.020], ["M9", 615.180, 62.020], ["M9", 615.180, 64.020], ["M9", 615.180, 66.020], ["M9", 615.180, 68.020], ["M9", 674.555, 4.020], ["M9", 674.555, 6.020], ["M9", 674.555, 8.020], ["M9", 674.555, 10.020], ["M9", 674.555, 12.020], ["M9", 674.555, 14.020], ["M9", 674.555, 16.020], ["M9", 674.555, 18.020], ["M9", 665.180, 4.020], ["M9", 665.180, 6.020], ["M9", 665.180, 8.020], ["M9", 665.180, 10.020], ["M9", 665.180, 12.020], ["M9", 665.180, 14.020], ["M9", 665.180, 16.020], ["M9", 665.180, 18.020], ["M9", 674.555, 104.020], ["M9", 674.555, 106.020], ["M9", 674.555, 108.020], ["M9", 674.555, 110.020], ["M9", 674.555, 112.020], ["M9", 674.555, 114.020], ["M9", 674.555, 116.020], ["M9", 674.555, 118.020], ["M9", 665.180, 104.020], ["M9", 665.180, 106.020], ["M9", 665.180, 108.020], ["M9", 665.180, 110.020], ["M9", 665.180, 112.020], ["M9", 665.180, 114.020], ["M9", 665.180, 116.020], ["M9", 665.180, 118.020], ["M9", 724.555, 54.020], ["M9", 724.555, 56.020], ["M9", 724.555, 58.020], ["M9", 724.555, 60.020], ["M9", 724.555, 62.020], ["M9", 724.555, 64.020], ["M9", 724.555, 66.020], ["M9", 724.555, 68.020], ["M9", 715.180, 54.020], ["M9", 715.180, 56.020], ["M9", 715.180, 58.020], ["M9", 715.180, 60.020], ["M9", 715.180, 62.020], ["M9", 715.180, 64.020], ["M9", 715.180, 66.020], ["M9", 715.180, 68.020], ["M9", 774.555, 4.020], ["M9", 774.555, 6.020], ["M9", 774.555, 8.020], ["M9", 774.555, 10.020], ["M9", 774.555, 12.020], ["M9", 774.555, 14.020], ["M9", 774.555, 16.020], ["M9", 774.555, 18.020], ["M9", 765.180, 4.020], ["M9", 765.180, 6.020], ["M9", 765.180, 8.020], ["M9", 765.180, 10.020], ["M9", 765.180, 12.020], ["M9", 765.180, 14.020], ["M9", 765.180, 16.020], ["M9", 765.180, 18.020], ["M9", 774.555, 104.020], ["M9", 774.555, 106.020], ["M9", 774.555, 108.020], ["M9", 774.555, 110.020], ["M9", 774.555, 112.020], ["M9", 774.555, 114.020], ["M9", 774.555, 116.020], ["M9", 774.555, 118.020], ["M9", 765.180, 104.020], ["M9", 765.180, 106.020], ["M9", 765.180, 108.020], ["M9", 765.180, 110.020], ["M9", 765.180, 112.020], ["M9", 765.180, 114.020], ["M9", 765.180, 116.020], ["M9", 765.180, 118.020], ["M9", 824.555, 54.020], ["M9", 824.555, 56.020], ["M9", 824.555, 58.020], ["M9", 824.555, 60.020], ["M9", 824.555, 62.020], ["M9", 824.555, 64.020], ["M9", 824.555, 66.020], ["M9", 824.555, 68.020], ["M9", 815.180, 54.020], ["M9", 815.180, 56.020], ["M9", 815.180, 58.020], ["M9", 815.180, 60.020], ["M9", 815.180, 62.020], ["M9", 815.180, 64.020], ["M9", 815.180, 66.020], ["M9", 815.180, 68.020], ["M9", 874.555, 104.020], ["M9", 874.555, 106.020], ["M9", 874.555, 108.020], ["M9", 874.555, 110.020], ["M9", 874.555, 112.020], ["M9", 874.555, 114.020], ["M9", 874.555, 116.020], ["M9", 874.555, 118.020], ["M9", 865.180, 104.020], ["M9", 865.180, 106.020], ["M9", 865.180, 108.020], ["M9", 865.180, 110.020], ["M9", 865.180, 112.020], ["M9", 865.180, 114.020], ["M9", 865.180, 116.020], ["M9", 865.180, 118.020], ["M9", 924.555, 54.020], ["M9", 924.555, 56.020], ["M9", 924.555, 58.020], ["M9", 924.555, 60.020], ["M9", 924.555, 62.020], ["M9", 924.555, 64.020], ["M9", 924.555, 66.020], ["M9", 924.555, 68.020], ["M9", 915.180, 54.020], ["M9", 915.180, 56.020], ["M9", 915.180, 58.020], ["M9", 915.180, 60.020], ["M9", 915.180, 62.020], ["M9", 915.180, 64.020], ["M9", 915.180, 66.020], ["M9", 915.180, 68.020], ["M9", 974.555, 4.020], ["M9", 974.555, 6.020], ["M9", 974.555, 8.020], ["M9", 974.555, 10.020], ["M9", 974.555, 12.020], ["M9", 974.555, 14.020], ["M9", 974.555, 16.020], ["M9", 974.555, 18.020], ["M9", 965.180, 4.020], ["M9", 965.180, 6.020], ["M9", 965.180, 8.020], ["M9", 965.180, 10.020], ["M9", 965.180, 12.020], ["M9", 965.180, 14.020], ["M9", 965.180, 16.020], ["M9", 965.180, 18.020], ["M9", 974.555, 104.020], ["M9", 974.555, 106.020], ["M9", 974.555, 108.020], ["M9", 974.555, 110.020], ["M9", 974.555, 112.020], ["M9", 974.555, 114.020], ["M9", 974.555, 116.020], ["M9", 974.555, 118.020], ["M9", 965.180, 104.020], ["M9", 965.180, 106.020], ["M9", 965.180, 108.020], ["M9", 965.180, 110.020], ["M9", 965.180, 112.020], ["M9", 965.180, 114.020], ["M9", 965.180, 116.020], ["M9", 965.180, 118.020], ["M9", 1024.555, 54.020], ["M9", 1024.555, 56.020], ["M9", 1024.555, 58.020], ["M9", 1024.555, 60.020], ["M9", 1024.555, 62.020], ["M9", 1024.555, 64.020], ["M9", 1024.555, 66.020], ["M9", 1024.555, 68.020], ["M9", 1015.180, 54.020], ["M9", 1015.180, 56.020], ["M9", 1015.180, 58.020], ["M9", 1015.180, 60.020], ["M9", 1015.180, 62.020], ["M9", 1015.180, 64.020], ["M9", 1015.180, 66.020], ["M9", 1015.180, 68.020], ["M9", 1074.555, 4.020], ["M9", 1074.555, 6.020], ["M9", 1074.555, 8.020], ["M9", 1074.555, 10.020], ["M9", 1074.555, 12.020], ["M9", 1074.555, 14.020], ["M9", 1074.555, 16.020], ["M9", 1074.555, 18.020], ["M9", 1065.180, 4.020], ["M9", 1065.180, 6.020], ["M9", 1065.180, 8.020], ["M9", 1065.180, 10.020], ["M9", 1065.180, 12.020], ["M9", 1065.180, 14.020], ["M9", 1065.180, 16.020], ["M9", 1065.180, 18.020], ["M9", 1074.555, 104.020], ["M9", 1074.555, 106.020], ["M9", 1074.555, 108.020], ["M9", 1074.555, 110.020], ["M9", 1074.555, 112.020], ["M9", 1074.555, 114.020], ["M9", 1074.555, 116.020], ["M9", 1074.555, 118.020], ["M9", 1065.180, 104.020], ["M9", 1065.180, 106.020], ["M9", 1065.180, 108.020], ["M9", 1065.180, 110.020], ["M9", 1065.180, 112.020], ["M9", 1065.180, 114.020], ["M9", 1065.180, 116.020], ["M9", 1065.180, 118.020], ["M9", 1124.555, 54.020], ["M9", 1124.555, 56.020], ["M9", 1124.555, 58.020], ["M9", 1124.555, 60.020], ["M9", 1124.555, 62.020], ["M9", 1124.555, 64.020], ["M9", 1124.555, 66.020], ["M9", 1124.555, 68.020], ["M9", 1115.180, 54.020], ["M9", 1115.180, 56.020], ["M9", 1115.180, 58.020], ["M9", 1115.180, 60.020], ["M9", 1115.180, 62.020], ["M9", 1115.180, 64.020], ["M9", 1115.180, 66.020], ["M9", 1115.180, 68.020], ["M9", 1174.555, 104.020], ["M9", 1174.555, 106.020], ["M9", 1174.555, 108.020], ["M9", 1174.555, 110.020], ["M9", 1174.555, 112.020], ["M9", 1174.555, 114.020], ["M9", 1174.555, 116.020], ["M9", 1174.555, 118.020], ["M9", 1165.180, 104.020], ["M9", 1165.180, 106.020], ["M9", 1165.180, 108.020], ["M9", 1165.180, 110.020], ["M9", 1165.180, 112.020], ["M9", 1165.180, 114.020], ["M9", 1165.180, 116.020], ["M9", 1165.180, 118.020]]
