# Supply bumps of rtm_top as feed points on M9, written by flow/rtm_top/bumps.tcl from the floorplan
[power]
sources.VDD_AO = [["M9", 21.430, 3.750], ["M9", 21.430, 5.750], ["M9", 21.430, 7.750], ["M9", 21.430, 9.750], ["M9", 21.430, 11.750], ["M9", 21.430, 13.750], ["M9", 21.430, 15.750], ["M9", 21.430, 17.750], ["M9", 171.430, 103.750], ["M9", 171.430, 105.750], ["M9", 171.430, 107.750], ["M9", 171.430, 109.750], ["M9", 171.430, 111.750], ["M9", 171.430, 113.750], ["M9", 171.430, 115.750], ["M9", 171.430, 117.750], ["M9", 321.430, 3.750], ["M9", 321.430, 5.750], ["M9", 321.430, 7.750], ["M9", 321.430, 9.750], ["M9", 321.430, 11.750], ["M9", 321.430, 13.750], ["M9", 321.430, 15.750], ["M9", 321.430, 17.750], ["M9", 471.430, 103.750], ["M9", 471.430, 105.750], ["M9", 471.430, 107.750], ["M9", 471.430, 109.750], ["M9", 471.430, 111.750], ["M9", 471.430, 113.750], ["M9", 471.430, 115.750], ["M9", 471.430, 117.750], ["M9", 621.430, 3.750], ["M9", 621.430, 5.750], ["M9", 621.430, 7.750], ["M9", 621.430, 9.750], ["M9", 621.430, 11.750], ["M9", 621.430, 13.750], ["M9", 621.430, 15.750], ["M9", 621.430, 17.750], ["M9", 721.430, 103.750], ["M9", 721.430, 105.750], ["M9", 721.430, 107.750], ["M9", 721.430, 109.750], ["M9", 721.430, 111.750], ["M9", 721.430, 113.750], ["M9", 721.430, 115.750], ["M9", 721.430, 117.750], ["M9", 871.430, 3.750], ["M9", 871.430, 5.750], ["M9", 871.430, 7.750], ["M9", 871.430, 9.750], ["M9", 871.430, 11.750], ["M9", 871.430, 13.750], ["M9", 871.430, 15.750], ["M9", 871.430, 17.750], ["M9", 1021.430, 103.750], ["M9", 1021.430, 105.750], ["M9", 1021.430, 107.750], ["M9", 1021.430, 109.750], ["M9", 1021.430, 111.750], ["M9", 1021.430, 113.750], ["M9", 1021.430, 115.750], ["M9", 1021.430, 117.750], ["M9", 1171.430, 3.750], ["M9", 1171.430, 5.750], ["M9", 1171.430, 7.750], ["M9", 1171.430, 9.750], ["M9", 1171.430, 11.750], ["M9", 1171.430, 13.750], ["M9", 1171.430, 15.750], ["M9", 1171.430, 17.750]]
sources.VDD_RM = [["M9", 27.680, 103.750], ["M9", 27.680, 105.750], ["M9", 27.680, 107.750], ["M9", 27.680, 109.750], ["M9", 27.680, 111.750], ["M9", 27.680, 113.750], ["M9", 27.680, 115.750], ["M9", 27.680, 117.750], ["M9", 18.305, 103.750], ["M9", 18.305, 105.750], ["M9", 18.305, 107.750], ["M9", 18.305, 109.750], ["M9", 18.305, 111.750], ["M9", 18.305, 113.750], ["M9", 18.305, 115.750], ["M9", 18.305, 117.750], ["M9", 77.680, 53.750], ["M9", 77.680, 55.750], ["M9", 77.680, 57.750], ["M9", 77.680, 59.750], ["M9", 77.680, 61.750], ["M9", 77.680, 63.750], ["M9", 77.680, 65.750], ["M9", 77.680, 67.750], ["M9", 68.305, 53.750], ["M9", 68.305, 55.750], ["M9", 68.305, 57.750], ["M9", 68.305, 59.750], ["M9", 68.305, 61.750], ["M9", 68.305, 63.750], ["M9", 68.305, 65.750], ["M9", 68.305, 67.750], ["M9", 127.680, 3.750], ["M9", 127.680, 5.750], ["M9", 127.680, 7.750], ["M9", 127.680, 9.750], ["M9", 127.680, 11.750], ["M9", 127.680, 13.750], ["M9", 127.680, 15.750], ["M9", 127.680, 17.750], ["M9", 118.305, 3.750], ["M9", 118.305, 5.750], ["M9", 118.305, 7.750], ["M9", 118.305, 9.750], ["M9", 118.305, 11.750], ["M9", 118.305, 13.750], ["M9", 118.305, 15.750], ["M9", 118.305, 17.750], ["M9", 127.680, 103.750], ["M9", 127.680, 105.750], ["M9", 127.680, 107.750], ["M9", 127.680, 109.750], ["M9", 127.680, 111.750], ["M9", 127.680, 113.750], ["M9", 127.680, 115.750], ["M9", 127.680, 117.750], ["M9", 118.305, 103.750], ["M9", 118.305, 105.750], ["M9", 118.305, 107.750], ["M9", 118.305, 109.750], ["M9", 118.305, 111.750], ["M9", 118.305, 113.750], ["M9", 118.305, 115.750], ["M9", 118.305, 117.750], ["M9", 177.680, 53.750], ["M9", 177.680, 55.750], ["M9", 177.680, 57.750], ["M9", 177.680, 59.750], ["M9", 177.680, 61.750], ["M9", 177.680, 63.750], ["M9", 177.680, 65.750], ["M9", 177.680, 67.750], ["M9", 168.305, 53.750], ["M9", 168.305, 55.750], ["M9", 168.305, 57.750], ["M9", 168.305, 59.750], ["M9", 168.305, 61.750], ["M9", 168.305, 63.750], ["M9", 168.305, 65.750], ["M9", 168.305, 67.750], ["M9", 227.680, 3.750], ["M9", 227.680, 5.750], ["M9", 227.680, 7.750], ["M9", 227.680, 9.750], ["M9", 227.680, 11.750], ["M9", 227.680, 13.750], ["M9", 227.680, 15.750], ["M9", 227.680, 17.750], ["M9", 218.305, 3.750], ["M9", 218.305, 5.750], ["M9", 218.305, 7.750], ["M9", 218.305, 9.750], ["M9", 218.305, 11.750], ["M9", 218.305, 13.750], ["M9", 218.305, 15.750], ["M9", 218.305, 17.750], ["M9", 227.680, 103.750], ["M9", 227.680, 105.750], ["M9", 227.680, 107.750], ["M9", 227.680, 109.750], ["M9", 227.680, 111.750], ["M9", 227.680, 113.750], ["M9", 227.680, 115.750], ["M9", 227.680, 117.750], ["M9", 218.305, 103.750], ["M9", 218.305, 105.750], ["M9", 218.305, 107.750], ["M9", 218.305, 109.750], ["M9", 218.305, 111.750], ["M9", 218.305, 113.750], ["M9", 218.305, 115.750], ["M9", 218.305, 117.750], ["M9", 277.680, 53.750], ["M9", 277.680, 55.750], ["M9", 277.680, 57.750], ["M9", 277.680, 59.750], ["M9", 277.680, 61.750], ["M9", 277.680, 63.750], ["M9", 277.680, 65.750], ["M9", 277.680, 67.750], ["M9", 268.305, 53.750], ["M9", 268.305, 55.750], ["M9", 268.305, 57.750], ["M9", 268.305, 59.750], ["M9", 268.305, 61.750], ["M9", 268.305, 63.750], ["M9", 268.305, 65.750], ["M9", 268.305, 67.750], ["M9", 327.680, 103.750], ["M9", 327.680, 105.750], ["M9", 327.680, 107.750], ["M9", 327.680, 109.750], ["M9", 327.680, 111.750], ["M9", 327.680, 113.750], ["M9", 327.680, 115.750], ["M9", 327.680, 117.750], ["M9", 318.305, 103.750], ["M9", 318.305, 105.750], ["M9", 318.305, 107.750], ["M9", 318.305, 109.750], ["M9", 318.305, 111.750], ["M9", 318.305, 113.750], ["M9", 318.305, 115.750], ["M9", 318.305, 117.750], ["M9", 377.680, 53.750], ["M9", 377.680, 55.750], ["M9", 377.680, 57.750], ["M9", 377.680, 59.750], ["M9", 377.680, 61.750], ["M9", 377.680, 63.750], ["M9", 377.680, 65.750], ["M9", 377.680, 67.750], ["M9", 368.305, 53.750], ["M9", 368.305, 55.750], ["M9", 368.305, 57.750], ["M9", 368.305, 59.750], ["M9", 368.305, 61.750], ["M9", 368.305, 63.750], ["M9", 368.305, 65.750], ["M9", 368.305, 67.750], ["M9", 427.680, 3.750], ["M9", 427.680, 5.750], ["M9", 427.680, 7.750], ["M9", 427.680, 9.750], ["M9", 427.680, 11.750], ["M9", 427.680, 13.750], ["M9", 427.680, 15.750], ["M9", 427.680, 17.750], ["M9", 418.305, 3.750], ["M9", 418.305, 5.750], ["M9", 418.305, 7.750], ["M9", 418.305, 9.750], ["M9", 418.305, 11.750], ["M9", 418.305, 13.750], ["M9", 418.305, 15.750], ["M9", 418.305, 17.750], ["M9", 427.680, 103.750], ["M9", 427.680, 105.750], ["M9", 427.680, 107.750], ["M9", 427.680, 109.750], ["M9", 427.680, 111.750], ["M9", 427.680, 113.750], ["M9", 427.680, 115.750], ["M9", 427.680, 117.750], ["M9", 418.305, 103.750], ["M9", 418.305, 105.750], ["M9", 418.305, 107.750], ["M9", 418.305, 109.750], ["M9", 418.305, 111.750], ["M9", 418.305, 113.750], ["M9", 418.305, 115.750], ["M9", 418.305, 117.750], ["M9", 477.680, 53.750], ["M9", 477.680, 55.750], ["M9", 477.680, 57.750], ["M9", 477.680, 59.750], ["M9", 477.680, 61.750], ["M9", 477.680, 63.750], ["M9", 477.680, 65.750], ["M9", 477.680, 67.750], ["M9", 468.305, 53.750], ["M9", 468.305, 55.750], ["M9", 468.305, 57.750], ["M9", 468.305, 59.750], ["M9", 468.305, 61.750], ["M9", 468.305, 63.750], ["M9", 468.305, 65.750], ["M9", 468.305, 67.750], ["M9", 527.680, 3.750], ["M9", 527.680, 5.750], ["M9", 527.680, 7.750], ["M9", 527.680, 9.750], ["M9", 527.680, 11.750], ["M9", 527.680, 13.750], ["M9", 527.680, 15.750], ["M9", 527.680, 17.750], ["M9", 518.305, 3.750], ["M9", 518.305, 5.750], ["M9", 518.305, 7.750], ["M9", 518.305, 9.750], ["M9", 518.305, 11.750], ["M9", 518.305, 13.750], ["M9", 518.305, 15.750], ["M9", 518.305, 17.750], ["M9", 527.680, 103.750], ["M9", 527.680, 105.750], ["M9", 527.680, 107.750], ["M9", 527.680, 109.750], ["M9", 527.680, 111.750], ["M9", 527.680, 113.750], ["M9", 527.680, 115.750], ["M9", 527.680, 117.750], ["M9", 518.305, 103.750], ["M9", 518.305, 105.750], ["M9", 518.305, 107.750], ["M9", 518.305, 109.750], ["M9", 518.305, 111.750], ["M9", 518.305, 113.750], ["M9", 518.305, 115.750], ["M9", 518.305, 117.750], ["M9", 577.680, 53.750], ["M9", 577.680, 55.750], ["M9", 577.680, 57.750], ["M9", 577.680, 59.750], ["M9", 577.680, 61.750], ["M9", 577.680, 63.750], ["M9", 577.680, 65.750], ["M9", 577.680, 67.750], ["M9", 568.305, 53.750], ["M9", 568.305, 55.750], ["M9", 568.305, 57.750], ["M9", 568.305, 59.750], ["M9", 568.305, 61.750], ["M9", 568.305, 63.750], ["M9", 568.305, 65.750], ["M9", 568.305, 67.750], ["M9", 627.680, 103.750], ["M9", 627.680, 105.750], ["M9", 627.680, 107.750], ["M9", 627.680, 109.750], ["M9", 627.680, 111.750], ["M9", 627.680, 113.750], ["M9", 627.680, 115.750], ["M9", 627.680, 117.750], ["M9", 618.305, 103.750], ["M9", 618.305, 105.750], ["M9", 618.305, 107.750], ["M9", 618.305, 109.750], ["M9", 618.305, 111.750], ["M9", 618.305, 113.750], ["M9", 618.305, 115.750], ["M9", 618.305, 117.750], ["M9", 677.680, 53.750], ["M9", 677.680, 55.750], ["M9", 677.680, 57.750], ["M9", 677.680, 59.750], ["M9", 677.680, 61.750], ["M9", 677.680, 63.750], ["M9", 677.680, 65.750], ["M9", 677.680, 67.750], ["M9", 668.305, 53.750], ["M9", 668.305, 55.750], ["M9", 668.305, 57.750], ["M9", 668.305, 59.750], ["M9", 668.305, 61.750], ["M9", 668.305, 63.750], ["M9", 668.305, 65.750], ["M9", 668.305, 67.750], ["M9", 727.680, 3.750], ["M9", 727.680, 5.750], ["M9", 727.680, 7.750], ["M9", 727.680, 9.750], ["M9", 727.680, 11.750], ["M9", 727.680, 13.750], ["M9", 727.680, 15.750], ["M9", 727.680, 17.750], ["M9", 718.305, 3.750], ["M9", 718.305, 5.750], ["M9", 718.305, 7.750], ["M9", 718.305, 9.750], ["M9", 718.305, 11.750], ["M9", 718.305, 13.750], ["M9", 718.305, 15.750], ["M9", 718.305, 17.750], ["M9", 777.680, 53.750], ["M9", 777.680, 55.750], ["M9", 777.680, 57.750], ["M9", 777.680, 59.750], ["M9", 777.680, 61.750], ["M9", 777.680, 63.750], ["M9", 777.680, 65.750], ["M9", 777.680, 67.750], ["M9", 768.305, 53.750], ["M9", 768.305, 55.750], ["M9", 768.305, 57.750], ["M9", 768.305, 59.750], ["M9", 768.305, 61.750], ["M9", 768.305, 63.750], ["M9", 768.305, 65.750], ["M9", 768.305, 67.750], ["M9", 827.680, 3.750], ["M9", 827.680, 5.750], ["M9", 827.680, 7.750], ["M9", 827.680, 9.750], ["M9", 827.680, 11.750], ["M9", 827.680, 13.750], ["M9", 827.680, 15.750], ["M9", 827.680, 17.750], ["M9", 818.305, 3.750], ["M9", 818.305, 5.750], ["M9", 818.305, 7.750], ["M9", 818.305, 9.750], ["M9", 818.305, 11.750], ["M9", 818.305, 13.750], ["M9", 818.305, 15.750], ["M9", 818.305, 17.750], ["M9", 827.680, 103.750], ["M9", 827.680, 105.750], ["M9", 827.680, 107.750], ["M9", 827.680, 109.750], ["M9", 827.680, 111.750], ["M9", 827.680, 113.750], ["M9", 827.680, 115.750], ["M9", 827.680, 117.750], ["M9", 818.305, 103.750], ["M9", 818.305, 105.750], ["M9", 818.305, 107.750], ["M9", 818.305, 109.750], ["M9", 818.305, 111.750], ["M9", 818.305, 113.750], ["M9", 818.305, 115.750], ["M9", 818.305, 117.750], ["M9", 877.680, 53.750], ["M9", 877.680, 55.750], ["M9", 877.680, 57.750], ["M9", 877.680, 59.750], ["M9", 877.680, 61.750], ["M9", 877.680, 63.750], ["M9", 877.680, 65.750], ["M9", 877.680, 67.750], ["M9", 868.305, 53.750], ["M9", 868.305, 55.750], ["M9", 868.305, 57.750], ["M9", 868.305, 59.750], ["M9", 868.305, 61.750], ["M9", 868.305, 63.750], ["M9", 868.305, 65.750], ["M9", 868.305, 67.750], ["M9", 927.680, 3.750], ["M9", 927.680, 5.750], ["M9", 927.680, 7.750], ["M9", 927.680, 9.750], ["M9", 927.680, 11.750], ["M9", 927.680, 13.750], ["M9", 927.680, 15.750], ["M9", 927.680, 17.750], ["M9", 918.305, 3.750], ["M9", 918.305, 5.750], ["M9", 918.305, 7.750], ["M9", 918.305, 9.750], ["M9", 918.305, 11.750], ["M9", 918.305, 13.750], ["M9", 918.305, 15.750], ["M9", 918.305, 17.750], ["M9", 927.680, 103.750], ["M9", 927.680, 105.750], ["M9", 927.680, 107.750], ["M9", 927.680, 109.750], ["M9", 927.680, 111.750], ["M9", 927.680, 113.750], ["M9", 927.680, 115.750], ["M9", 927.680, 117.750], ["M9", 918.305, 103.750], ["M9", 918.305, 105.750], ["M9", 918.305, 107.750], ["M9", 918.305, 109.750], ["M9", 918.305, 111.750], ["M9", 918.305, 113.750], ["M9", 918.305, 115.750], ["M9", 918.305, 117.750], ["M9", 977.680, 53.750], ["M9", 977.680, 55.750], ["M9", 977.680, 57.750], ["M9", 977.680, 59.750], ["M9", 977.680, 61.750], ["M9", 977.680, 63.750], ["M9", 977.680, 65.750], ["M9", 977.680, 67.750], ["M9", 968.305, 53.750], ["M9", 968.305, 55.750], ["M9", 968.305, 57.750], ["M9", 968.305, 59.750], ["M9", 968.305, 61.750], ["M9", 968.305, 63.750], ["M9", 968.305, 65.750], ["M9", 968.305, 67.750], ["M9", 1027.680, 3.750], ["M9", 1027.680, 5.750], ["M9", 1027.680, 7.750], ["M9", 1027.680, 9.750], ["M9", 1027.680, 11.750], ["M9", 1027.680, 13.750], ["M9", 1027.680, 15.750], ["M9", 1027.680, 17.750], ["M9", 1018.305, 3.750], ["M9", 1018.305, 5.750], ["M9", 1018.305, 7.750], ["M9", 1018.305, 9.750], ["M9", 1018.305, 11.750], ["M9", 1018.305, 13.750], ["M9", 1018.305, 15.750], ["M9", 1018.305, 17.750], ["M9", 1077.680, 53.750], ["M9", 1077.680, 55.750], ["M9", 1077.680, 57.750], ["M9", 1077.680, 59.750], ["M9", 1077.680, 61.750], ["M9", 1077.680, 63.750], ["M9", 1077.680, 65.750], ["M9", 1077.680, 67.750], ["M9", 1068.305, 53.750], ["M9", 1068.305, 55.750], ["M9", 1068.305, 57.750], ["M9", 1068.305, 59.750], ["M9", 1068.305, 61.750], ["M9", 1068.305, 63.750], ["M9", 1068.305, 65.750], ["M9", 1068.305, 67.750], ["M9", 1127.680, 3.750], ["M9", 1127.680, 5.750], ["M9", 1127.680, 7.750], ["M9", 1127.680, 9.750], ["M9", 1127.680, 11.750], ["M9", 1127.680, 13.750], ["M9", 1127.680, 15.750], ["M9", 1127.680, 17.750], ["M9", 1118.305, 3.750], ["M9", 1118.305, 5.750], ["M9", 1118.305, 7.750], ["M9", 1118.305, 9.750], ["M9", 1118.305, 11.750], ["M9", 1118.305, 13.750], ["M9", 1118.305, 15.750], ["M9", 1118.305, 17.750], ["M9", 1127.680, 103.750], ["M9", 1127.680, 105.750], ["M9", 1127.680, 107.750], ["M9", 1127.680, 109.750], ["M9", 1127.680, 111.750], ["M9", 1127.680, 113.750], ["M9", 1127.680, 115.750], ["M9", 1127.680, 117.750], ["M9", 1118.305, 103.750], ["M9", 1118.305, 105.750], ["M9", 1118.305, 107.750], ["M9", 1118.305, 109.750], ["M9", 1118.305, 111.750], ["M9", 1118.305, 113.750], ["M9", 1118.305, 115.750], ["M9", 1118.305, 117.750], ["M9", 1177.680, 53.750], ["M9", 1177.680, 55.750], ["M9", 1177.680, 57.750], ["M9", 1177.680, 59.750], ["M9", 1177.680, 61.750], ["M9", 1177.680, 63.750], ["M9", 1177.680, 65.750], ["M9", 1177.680, 67.750], ["M9", 1168.305, 53.750], ["M9", 1168.305, 55.750], ["M9", 1168.305, 57.750], ["M9", 1168.305, 59.750], ["M9", 1168.305, 61.750], ["M9", 1168.305, 63.750], ["M9", 1168.305, 65.750], ["M9", 1168.305, 67.750]]
sources.VSS = [["M9", 24.555, 53.750], ["M9", 24.555, 55.750], ["M9", 24.555, 57.750], ["M9", 24.555, 59.750], ["M9", 24.555, 61.750], ["M9", 24.555, 63.750], ["M9", 24.555, 65.750], ["M9", 24.555, 67.750], ["M9", 15.180, 53.750], ["M9", 15.180, 55.750], ["M9", 15.180, 57.750], ["M9", 15.180, 59.750], ["M9", 15.180, 61.750], ["M9", 15.180, 63.750], ["M9", 15.180, 65.750], ["M9", 15.180, 67.750], ["M9", 74.555, 3.750], ["M9", 74.555, 5.750], ["M9", 74.555, 7.750], ["M9", 74.555, 9.750], ["M9", 74.555, 11.750], ["M9", 74.555, 13.750], ["M9", 74.555, 15.750], ["M9", 74.555, 17.750], ["M9", 65.180, 3.750], ["M9", 65.180, 5.750], ["M9", 65.180, 7.750], ["M9", 65.180, 9.750], ["M9", 65.180, 11.750], ["M9", 65.180, 13.750], ["M9", 65.180, 15.750], ["M9", 65.180, 17.750], ["M9", 74.555, 103.750], ["M9", 74.555, 105.750], ["M9", 74.555, 107.750], ["M9", 74.555, 109.750], ["M9", 74.555, 111.750], ["M9", 74.555, 113.750], ["M9", 74.555, 115.750], ["M9", 74.555, 117.750], ["M9", 65.180, 103.750], ["M9", 65.180, 105.750], ["M9", 65.180, 107.750], ["M9", 65.180, 109.750], ["M9", 65.180, 111.750], ["M9", 65.180, 113.750], ["M9", 65.180, 115.750], ["M9", 65.180, 117.750], ["M9", 124.555, 53.750], ["M9", 124.555, 55.750], ["M9", 124.555, 57.750], ["M9", 124.555, 59.750], ["M9", 124.555, 61.750], ["M9", 124.555, 63.750], ["M9", 124.555, 65.750], ["M9", 124.555, 67.750], ["M9", 115.180, 53.750], ["M9", 115.180, 55.750], ["M9", 115.180, 57.750], ["M9", 115.180, 59.750], ["M9", 115.180, 61.750], ["M9", 115.180, 63.750], ["M9", 115.180, 65.750], ["M9", 115.180, 67.750], ["M9", 174.555, 3.750], ["M9", 174.555, 5.750], ["M9", 174.555, 7.750], ["M9", 174.555, 9.750], ["M9", 174.555, 11.750], ["M9", 174.555, 13.750], ["M9", 174.555, 15.750], ["M9", 174.555, 17.750], ["M9", 165.180, 3.750], ["M9", 165.180, 5.750], ["M9", 165.180, 7.750], ["M9", 165.180, 9.750], ["M9", 165.180, 11.750], ["M9", 165.180, 13.750], ["M9", 165.180, 15.750], ["M9", 165.180, 17.750], ["M9", 224.555, 53.750], ["M9", 224.555, 55.750], ["M9", 224.555, 57.750], ["M9", 224.555, 59.750], ["M9", 224.555, 61.750], ["M9", 224.555, 63.750], ["M9", 224.555, 65.750], ["M9", 224.555, 67.750], ["M9", 215.180, 53.750], ["M9", 215.180, 55.750], ["M9", 215.180, 57.750], ["M9", 215.180, 59.750], ["M9", 215.180, 61.750], ["M9", 215.180, 63.750], ["M9", 215.180, 65.750], ["M9", 215.180, 67.750], ["M9", 274.555, 3.750], ["M9", 274.555, 5.750], ["M9", 274.555, 7.750], ["M9", 274.555, 9.750], ["M9", 274.555, 11.750], ["M9", 274.555, 13.750], ["M9", 274.555, 15.750], ["M9", 274.555, 17.750], ["M9", 265.180, 3.750], ["M9", 265.180, 5.750], ["M9", 265.180, 7.750], ["M9", 265.180, 9.750], ["M9", 265.180, 11.750], ["M9", 265.180, 13.750], ["M9", 265.180, 15.750], ["M9", 265.180, 17.750], ["M9", 274.555, 103.750], ["M9", 274.555, 105.750], ["M9", 274.555, 107.750], ["M9", 274.555, 109.750], ["M9", 274.555, 111.750], ["M9", 274.555, 113.750], ["M9", 274.555, 115.750], ["M9", 274.555, 117.750], ["M9", 265.180, 103.750], ["M9", 265.180, 105.750], ["M9", 265.180, 107.750], ["M9", 265.180, 109.750], ["M9", 265.180, 111.750], ["M9", 265.180, 113.750], ["M9", 265.180, 115.750], ["M9", 265.180, 117.750], ["M9", 324.555, 53.750], ["M9", 324.555, 55.750], ["M9", 324.555, 57.750], ["M9", 324.555, 59.750], ["M9", 324.555, 61.750], ["M9", 324.555, 63.750], ["M9", 324.555, 65.750], ["M9", 324.555, 67.750], ["M9", 315.180, 53.750], ["M9", 315.180, 55.750], ["M9", 315.180, 57.750], ["M9", 315.180, 59.750], ["M9", 315.180, 61.750], ["M9", 315.180, 63.750], ["M9", 315.180, 65.750], ["M9", 315.180, 67.750], ["M9", 374.555, 3.750], ["M9", 374.555, 5.750], ["M9", 374.555, 7.750], ["M9", 374.555, 9.750], ["M9", 374.555, 11.750], ["M9", 374.555, 13.750], ["M9", 374.555, 15.750], ["M9", 374.555, 17.750], ["M9", 365.180, 3.750], ["M9", 365.180, 5.750], ["M9", 365.180, 7.750], ["M9", 365.180, 9.750], ["M9", 365.180, 11.750], ["M9", 365.180, 13.750], ["M9", 365.180, 15.750], ["M9", 365.180, 17.750], ["M9", 374.555, 103.750], ["M9", 374.555, 105.750], ["M9", 374.555, 107.750], ["M9", 374.555, 109.750], ["M9", 374.555, 111.750], ["M9", 374.555, 113.750], ["M9", 374.555, 115.750], ["M9", 374.555, 117.750], ["M9", 365.180, 103.750], ["M9", 365.180, 105.750], ["M9", 365.180, 107.750], ["M9", 365.180, 109.750], ["M9", 365.180, 111.750], ["M9", 365.180, 113.750], ["M9", 365.180, 115.750], ["M9", 365.180, 117.750], ["M9", 424.555, 53.750], ["M9", 424.555, 55.750], ["M9", 424.555, 57.750], ["M9", 424.555, 59.750], ["M9", 424.555, 61.750], ["M9", 424.555, 63.750], ["M9", 424.555, 65.750], ["M9", 424.555, 67.750], ["M9", 415.180, 53.750], ["M9", 415.180, 55.750], ["M9", 415.180, 57.750], ["M9", 415.180, 59.750], ["M9", 415.180, 61.750], ["M9", 415.180, 63.750], ["M9", 415.180, 65.750], ["M9", 415.180, 67.750], ["M9", 474.555, 3.750], ["M9", 474.555, 5.750], ["M9", 474.555, 7.750], ["M9", 474.555, 9.750], ["M9", 474.555, 11.750], ["M9", 474.555, 13.750], ["M9", 474.555, 15.750], ["M9", 474.555, 17.750], ["M9", 465.180, 3.750], ["M9", 465.180, 5.750], ["M9", 465.180, 7.750], ["M9", 465.180, 9.750], ["M9", 465.180, 11.750], ["M9", 465.180, 13.750], ["M9", 465.180, 15.750], ["M9", 465.180, 17.750], ["M9", 524.555, 53.750], ["M9", 524.555, 55.750], ["M9", 524.555, 57.750], ["M9", 524.555, 59.750], ["M9", 524.555, 61.750], ["M9", 524.555, 63.750], ["M9", 524.555, 65.750], ["M9", 524.555, 67.750], ["M9", 515.180, 53.750], ["M9", 515.180, 55.750], ["M9", 515.180, 57.750], ["M9", 515.180, 59.750], ["M9", 515.180, 61.750], ["M9", 515.180, 63.750], ["M9", 515.180, 65.750], ["M9", 515.180, 67.750], ["M9", 574.555, 3.750], ["M9", 574.555, 5.750], ["M9", 574.555, 7.750], ["M9", 574.555, 9.750], ["M9", 574.555, 11.750], ["M9", 574.555, 13.750], ["M9", 574.555, 15.750], ["M9", 574.555, 17.750], ["M9", 565.180, 3.750], ["M9", 565.180, 5.750], ["M9", 565.180, 7.750], ["M9", 565.180, 9.750], ["M9", 565.180, 11.750], ["M9", 565.180, 13.750], ["M9", 565.180, 15.750], ["M9", 565.180, 17.750], ["M9", 574.555, 103.750], ["M9", 574.555, 105.750], ["M9", 574.555, 107.750], ["M9", 574.555, 109.750], ["M9", 574.555, 111.750], ["M9", 574.555, 113.750], ["M9", 574.555, 115.750], ["M9", 574.555, 117.750], ["M9", 565.180, 103.750], ["M9", 565.180, 105.750], ["M9", 565.180, 107.750], ["M9", 565.180, 109.750], ["M9", 565.180, 111.750], ["M9", 565.180, 113.750], ["M9", 565.180, 115.750], ["M9", 565.180, 117.750], ["M9", 624.555, 53.750], ["M9", 624.555, 55.750], ["M9", 624.555, 57.750], ["M9", 624.555, 59.750], ["M9", 624.555, 61.750], ["M9", 624.555, 63.750], ["M9", 624.555, 65.750], ["M9", 624.555, 67.750], ["M9", 615.180, 53.750], ["M9", 615.180, 55.750], ["M9", 615.180, 57.750], ["M9", 615.180, 59.750], ["M9", 615.180, 61.750], ["M9", 615.180, 63.750], ["M9", 615.180, 65.750], ["M9", 615.180, 67.750], ["M9", 674.555, 3.750], ["M9", 674.555, 5.750], ["M9", 674.555, 7.750], ["M9", 674.555, 9.750], ["M9", 674.555, 11.750], ["M9", 674.555, 13.750], ["M9", 674.555, 15.750], ["M9", 674.555, 17.750], ["M9", 665.180, 3.750], ["M9", 665.180, 5.750], ["M9", 665.180, 7.750], ["M9", 665.180, 9.750], ["M9", 665.180, 11.750], ["M9", 665.180, 13.750], ["M9", 665.180, 15.750], ["M9", 665.180, 17.750], ["M9", 674.555, 103.750], ["M9", 674.555, 105.750], ["M9", 674.555, 107.750], ["M9", 674.555, 109.750], ["M9", 674.555, 111.750], ["M9", 674.555, 113.750], ["M9", 674.555, 115.750], ["M9", 674.555, 117.750], ["M9", 665.180, 103.750], ["M9", 665.180, 105.750], ["M9", 665.180, 107.750], ["M9", 665.180, 109.750], ["M9", 665.180, 111.750], ["M9", 665.180, 113.750], ["M9", 665.180, 115.750], ["M9", 665.180, 117.750], ["M9", 724.555, 53.750], ["M9", 724.555, 55.750], ["M9", 724.555, 57.750], ["M9", 724.555, 59.750], ["M9", 724.555, 61.750], ["M9", 724.555, 63.750], ["M9", 724.555, 65.750], ["M9", 724.555, 67.750], ["M9", 715.180, 53.750], ["M9", 715.180, 55.750], ["M9", 715.180, 57.750], ["M9", 715.180, 59.750], ["M9", 715.180, 61.750], ["M9", 715.180, 63.750], ["M9", 715.180, 65.750], ["M9", 715.180, 67.750], ["M9", 774.555, 3.750], ["M9", 774.555, 5.750], ["M9", 774.555, 7.750], ["M9", 774.555, 9.750], ["M9", 774.555, 11.750], ["M9", 774.555, 13.750], ["M9", 774.555, 15.750], ["M9", 774.555, 17.750], ["M9", 765.180, 3.750], ["M9", 765.180, 5.750], ["M9", 765.180, 7.750], ["M9", 765.180, 9.750], ["M9", 765.180, 11.750], ["M9", 765.180, 13.750], ["M9", 765.180, 15.750], ["M9", 765.180, 17.750], ["M9", 774.555, 103.750], ["M9", 774.555, 105.750], ["M9", 774.555, 107.750], ["M9", 774.555, 109.750], ["M9", 774.555, 111.750], ["M9", 774.555, 113.750], ["M9", 774.555, 115.750], ["M9", 774.555, 117.750], ["M9", 765.180, 103.750], ["M9", 765.180, 105.750], ["M9", 765.180, 107.750], ["M9", 765.180, 109.750], ["M9", 765.180, 111.750], ["M9", 765.180, 113.750], ["M9", 765.180, 115.750], ["M9", 765.180, 117.750], ["M9", 824.555, 53.750], ["M9", 824.555, 55.750], ["M9", 824.555, 57.750], ["M9", 824.555, 59.750], ["M9", 824.555, 61.750], ["M9", 824.555, 63.750], ["M9", 824.555, 65.750], ["M9", 824.555, 67.750], ["M9", 815.180, 53.750], ["M9", 815.180, 55.750], ["M9", 815.180, 57.750], ["M9", 815.180, 59.750], ["M9", 815.180, 61.750], ["M9", 815.180, 63.750], ["M9", 815.180, 65.750], ["M9", 815.180, 67.750], ["M9", 874.555, 103.750], ["M9", 874.555, 105.750], ["M9", 874.555, 107.750], ["M9", 874.555, 109.750], ["M9", 874.555, 111.750], ["M9", 874.555, 113.750], ["M9", 874.555, 115.750], ["M9", 874.555, 117.750], ["M9", 865.180, 103.750], ["M9", 865.180, 105.750], ["M9", 865.180, 107.750], ["M9", 865.180, 109.750], ["M9", 865.180, 111.750], ["M9", 865.180, 113.750], ["M9", 865.180, 115.750], ["M9", 865.180, 117.750], ["M9", 924.555, 53.750], ["M9", 924.555, 55.750], ["M9", 924.555, 57.750], ["M9", 924.555, 59.750], ["M9", 924.555, 61.750], ["M9", 924.555, 63.750], ["M9", 924.555, 65.750], ["M9", 924.555, 67.750], ["M9", 915.180, 53.750], ["M9", 915.180, 55.750], ["M9", 915.180, 57.750], ["M9", 915.180, 59.750], ["M9", 915.180, 61.750], ["M9", 915.180, 63.750], ["M9", 915.180, 65.750], ["M9", 915.180, 67.750], ["M9", 974.555, 3.750], ["M9", 974.555, 5.750], ["M9", 974.555, 7.750], ["M9", 974.555, 9.750], ["M9", 974.555, 11.750], ["M9", 974.555, 13.750], ["M9", 974.555, 15.750], ["M9", 974.555, 17.750], ["M9", 965.180, 3.750], ["M9", 965.180, 5.750], ["M9", 965.180, 7.750], ["M9", 965.180, 9.750], ["M9", 965.180, 11.750], ["M9", 965.180, 13.750], ["M9", 965.180, 15.750], ["M9", 965.180, 17.750], ["M9", 974.555, 103.750], ["M9", 974.555, 105.750], ["M9", 974.555, 107.750], ["M9", 974.555, 109.750], ["M9", 974.555, 111.750], ["M9", 974.555, 113.750], ["M9", 974.555, 115.750], ["M9", 974.555, 117.750], ["M9", 965.180, 103.750], ["M9", 965.180, 105.750], ["M9", 965.180, 107.750], ["M9", 965.180, 109.750], ["M9", 965.180, 111.750], ["M9", 965.180, 113.750], ["M9", 965.180, 115.750], ["M9", 965.180, 117.750], ["M9", 1024.555, 53.750], ["M9", 1024.555, 55.750], ["M9", 1024.555, 57.750], ["M9", 1024.555, 59.750], ["M9", 1024.555, 61.750], ["M9", 1024.555, 63.750], ["M9", 1024.555, 65.750], ["M9", 1024.555, 67.750], ["M9", 1015.180, 53.750], ["M9", 1015.180, 55.750], ["M9", 1015.180, 57.750], ["M9", 1015.180, 59.750], ["M9", 1015.180, 61.750], ["M9", 1015.180, 63.750], ["M9", 1015.180, 65.750], ["M9", 1015.180, 67.750], ["M9", 1074.555, 3.750], ["M9", 1074.555, 5.750], ["M9", 1074.555, 7.750], ["M9", 1074.555, 9.750], ["M9", 1074.555, 11.750], ["M9", 1074.555, 13.750], ["M9", 1074.555, 15.750], ["M9", 1074.555, 17.750], ["M9", 1065.180, 3.750], ["M9", 1065.180, 5.750], ["M9", 1065.180, 7.750], ["M9", 1065.180, 9.750], ["M9", 1065.180, 11.750], ["M9", 1065.180, 13.750], ["M9", 1065.180, 15.750], ["M9", 1065.180, 17.750], ["M9", 1074.555, 103.750], ["M9", 1074.555, 105.750], ["M9", 1074.555, 107.750], ["M9", 1074.555, 109.750], ["M9", 1074.555, 111.750], ["M9", 1074.555, 113.750], ["M9", 1074.555, 115.750], ["M9", 1074.555, 117.750], ["M9", 1065.180, 103.750], ["M9", 1065.180, 105.750], ["M9", 1065.180, 107.750], ["M9", 1065.180, 109.750], ["M9", 1065.180, 111.750], ["M9", 1065.180, 113.750], ["M9", 1065.180, 115.750], ["M9", 1065.180, 117.750], ["M9", 1124.555, 53.750], ["M9", 1124.555, 55.750], ["M9", 1124.555, 57.750], ["M9", 1124.555, 59.750], ["M9", 1124.555, 61.750], ["M9", 1124.555, 63.750], ["M9", 1124.555, 65.750], ["M9", 1124.555, 67.750], ["M9", 1115.180, 53.750], ["M9", 1115.180, 55.750], ["M9", 1115.180, 57.750], ["M9", 1115.180, 59.750], ["M9", 1115.180, 61.750], ["M9", 1115.180, 63.750], ["M9", 1115.180, 65.750], ["M9", 1115.180, 67.750], ["M9", 1174.555, 103.750], ["M9", 1174.555, 105.750], ["M9", 1174.555, 107.750], ["M9", 1174.555, 109.750], ["M9", 1174.555, 111.750], ["M9", 1174.555, 113.750], ["M9", 1174.555, 115.750], ["M9", 1174.555, 117.750], ["M9", 1165.180, 103.750], ["M9", 1165.180, 105.750], ["M9", 1165.180, 107.750], ["M9", 1165.180, 109.750], ["M9", 1165.180, 111.750], ["M9", 1165.180, 113.750], ["M9", 1165.180, 115.750], ["M9", 1165.180, 117.750]]
