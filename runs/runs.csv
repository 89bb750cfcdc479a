run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
rtm_part-trial-mitq6,2026-12-25,9897eab,rtm_part,synth,4,,,,,6550.8,23587,MITQ_DEPTH 6 given to synthesis; slack is synthesis's own estimate
rtm_part-trial-mitq24,2026-12-25,9897eab,rtm_part,synth,0,,,,,7689.4,30182,MITQ_DEPTH 24 given to synthesis; slack is synthesis's own estimate
rtm_part-trial-mitq32,2026-12-25,9897eab,rtm_part,synth,1,,,,,8184.0,33091,MITQ_DEPTH 32 given to synthesis; chosen depth
rtm_part-place-1,2026-12-25,9897eab,rtm_part,place,9.7,0,-4.2,,,9104,37533,ideal clocks; setup at slow and hold at fast before hold repair; utilization 59.9%; early sign-off PARTIAL
rtm_top-prelim-place,2026-12-25,6e5ea92,rtm_top,place,61.4,0,5.7,,,5998,39152,"preliminary partition views rescaled by hand (estimate); -104.4 ps and TNS -254.5 ps before the repair round; flow files not yet committed"
rtm_top-synth-1,2026-12-25,46ab16d,rtm_top,synth,5,,,,,4905.5,31876,"partition hardened from its own placed views; slack is synthesis's own estimate; area and cells of the top's own logic"
rtm_top-place-1,2026-12-25,46ab16d,rtm_top,place,76.3,0,3.6,,,6068,40871,"ideal clocks; -112.6 ps and TNS -6157 ps before the repair round; hold at fast before hold repair; utilization 66.8% over bands and ends; floorplan check 12 of 12; early sign-off PARTIAL"
rtm_top-place-scanfree,2026-12-25,a7f6e03,rtm_top,place,-1335.0,-2988350.5,2.6,,,,,"routed partition views; scan_en and test_mode left free in the functional mode (local change, dropped); -1617.0 ps before the repair round"
rtm_top-place-2,2026-12-25,6531ea1,rtm_top,place,91.3,0,5.7,,,5933,39262,"routed partition views; scan inputs held at 0 outside shift; -68.6 ps and TNS -968 ps before the repair round; utilization 65.3% over bands and ends; floorplan check 12 of 12; early sign-off PARTIAL"
rtm_part-cts-1,2026-12-25,acdfd5e,rtm_part,cts,23.1,0,10.0,,,9429,,memory clock pins on register leaf nets; zero minimum input delay; 3106 hold buffers; utilization 62%; scripts committed later in cccc0d7
rtm_part-cts-2,2026-12-25,cccc0d7,rtm_part,cts,17.5,0,10.1,,,9348,38185,one clock buffer per memory pin at the pin; functional inputs' minimum delay 25 ps; 1420 hold buffers
rtm_part-route-1,2026-12-25,cccc0d7,rtm_part,route,16.1,0,10.2,0,829,9437,38832,829 router violations on M4 beside the mirrored inner west memories; WNS and hold at global route
rtm_part-final-1,2026-12-25,e4a4561,rtm_part,final,15.0,0,7.9,0,0,9437,38832,tracker pair pitch 12.096 um; sign-off 1 FAIL (ir 0.75% and 0.91%; gatesim; mutants; record); sign-off setup +34.0 ps and hold +8.6 ps
rtm_part-grt-3,2026-12-25,02a8074,rtm_part,grt,15.0,0,10.6,1,,9353,,M5 straps every 2.16 um and M6 every 2.7 um; outer memories' clock buffers fell on the inner memories' row ends; one M2 overflow at (24.5 91.8); scripts before a843b74
rtm_part-final-4,2026-12-25,a843b74,rtm_part,final,11.3,0,10.0,0,0,9365,38028,memory clock buffers 4 um into the rows past any macro; flow's drop estimate 0.29% and 0.30%
rtm_part-signoff-2,2026-12-25,a843b74,rtm_part,signoff,26.6,0,9.2,0,0,9365,38018,sign-off FAIL (ir 0.557% and 0.517% at the thermal map's memory; gatesim; mutants); skew 20.6 ps; typical clock slew 42.2 ps; utilization 61.6%; first row in runs/signoff.csv
rtm_part-final-5,2026-12-25,5cbb981,rtm_part,final,9.9,0,9.0,0,0,9439,39198,M5 straps every 1.08 um over the thermal map's memory; 1993 hold buffers after the tree; flow's drop estimate 0.25% and 0.24%
rtm_part-signoff-3,2026-12-25,5cbb981,rtm_part,signoff,23.7,0,9.4,0,0,9439,39188,sign-off FAIL on bench; coverage; gatesim and mutants only (the RTL's own workload run fails at cycle 8714); ir passes at 0.36%; skew 24.4 ps; typical clock slew 38.7 ps; utilization 62.1%; figures recorded in runs/signoff.csv
rtm_top-place-3,2026-12-25,4970b50,rtm_top,place,78.7,0,3.7,,,6053,38614,"ideal clocks; scan stitched after global placement; bands of 14 rows at density 0.64; -125.6 ps and TNS -584 ps before the repair round; area and cells without partitions and taps"
rtm_top-cts-1,2026-12-25,4970b50,rtm_top,cts,5.8,0,10.1,,,6489,42515,"own clk_core trunk, taps and delay chains, clk_ring tree; hold at both corners after the constraints were read again on the tree; placement estimates"
rtm_top-grt-1,2026-12-25,4970b50,rtm_top,grt,26.7,0,10.4,0,,7228,51023,"taps balanced again on the global routes; every track counted"
rtm_top-route-1,2026-12-25,4970b50,rtm_top,route,33.8,0,10.2,0,0,7228,51025,"extracted after one routed repair; 70.6% of the band and end rows; partition pins within 10.4 ps and taps within 16.7 ps at the slow corner"
rtm_part-signoff-4,2026-12-25,b741c9b,rtm_part,signoff,23.7,0,9.4,0,0,,39188,"sign-off trial with the testbench being edited: FAIL on mutants (the bench failed on the RTL as read for mutants), the gatesim pending row (every run passes now) and record (no --record); every layout, timing, drc and ir check passed; 89.2 mW"
rtm_top-route-2,2026-12-25,df7a1d4,rtm_top,route,,,,0,85,,,"bands' M7 pairs every 3.24 um: 85 router violations left after the routed repair, so the pitch was dropped"
rtm_top-final-2,2026-12-25,df7a1d4,rtm_top,final,23.7,0,10.6,0,0,,,"new grid with bands' M7 pairs every 10.8 um and two more in each end column; sign-off --only ir: VDD_AO 2.15%, VDD_RM 2.51%, VSS 2.49%"
rtm_top-final-3,2026-12-25,518f14d,rtm_top,final,21.4,0,10.6,0,0,,,"bands' M7 pairs every 5.4 um: 4,176 hold buffers and 72.1% of the band and end rows, over the 68% target's 4 points (CI's floorplan check failed)"
rtm_top-final-4,2026-12-25,d54035d,rtm_top,final,34.3,0,11.0,0,0,,52539,"bands' M7 pairs every 7.2 um: 4,132 hold buffers, 71.4% of the rows; sign-off --only ir: VDD_AO 1.93%, VDD_RM 2.57%, VSS 2.54%; flow gate 8 of 8"
rtm_part-signoff-5,2026-12-25,35ba616,rtm_part,signoff,23.7,0,9.4,0,0,6196.8,39188,"SIGNOFF PASS: 27 passed; mutants 27 of 30 and 18 of 20; coverage 100% lines and branches; skew 24.4 ps; typical clock slew 38.7 ps; utilization 62.1%; drop 0.36%; 89.2 mW; figures recorded in runs/signoff.csv"
rtm_top-signoff-2,2026-12-25,ddaae87,rtm_top,signoff,23.3,0,10.9,0,0,7318.2,52549,"SIGNOFF FAIL on levels alone (the partition's report was not named; --only levels passes since), ir open on VDD_RM 2.57% and VSS 2.54%; VDD_AO 1.93%; drc and every timing mode pass; mutants 27 of 30 and 14 of 20; 729.9 mW"
rtm_part-signoff-6,2026-12-25,23ab37f,rtm_part,signoff,23.7,0,9.4,0,0,6196.8,39188,"SIGNOFF PASS under the new limits: memories counted once, 70.9 mW, drop 0.32%, die 15,738 um2"
rtm_top-ir-c0,2026-12-25,23ab37f,rtm_top,signoff,,,,,,,,"--only ir on the ddaae87 layout with 70.9 mW partitions: VDD_AO 1.93%, VDD_RM 2.05%, VSS 2.03%"
rtm_top-ir-c1,2026-12-25,f2dea14,rtm_top,signoff,,,,,,,,"scratch: 15 rows, M9's VDD_AO strap between columns given to VDD_RM and VSS; --only ir: VDD_AO 2.22%, VDD_RM 2.05%, VSS 2.01%; rejected"
rtm_top-E1,2026-12-25,91ce284,rtm_top,final,,,,0,0,7574,,"scratch: 15 rows a band; 9,932 hold and 6,253 load_slew buffers; 68.8% of rows"
rtm_top-E3,2026-12-25,91ce284,rtm_top,final,,,,0,0,6933,,"scratch: 14 rows, the router's crosstalk buffering off; 8,796 hold and 222 load_slew buffers; 66.9%"
rtm_top-E4,2026-12-25,91ce284,rtm_top,final,,,,0,0,6703,,"scratch: hold margin -0.1 ps before routing; 6,221 hold buffers; 64.6%"
rtm_top-E5,2026-12-25,b5e67c8,rtm_top,final,13.1,0,8.5,0,0,6760,,"scratch: 13 rows, clamps kept, regulator time-out RTL; 69.5%; routed repair figures"
rtm_top-E6,2026-12-25,b5e67c8,rtm_top,final,16.3,0,7.2,0,0,6780,,"scratch: 7 um ends; 67.8%"
rtm_top-E7,2026-12-25,b5e67c8,rtm_top,final,,,,0,0,6668,,"scratch: M8 VDD_AO in every twelfth place; --only ir: VDD_AO 3.40%, VDD_RM 4.13%, VSS 3.46%; rejected"
rtm_top-E8,2026-12-25,b5e67c8,rtm_top,final,,,,0,0,6623,,"scratch: scan clamps kept too; 66.2%; --only ir passes (VDD_RM 1.97%); electrical fails on 11 pins (INVx1 at 347 ps)"
rtm_top-E9,2026-12-25,b5e67c8,rtm_top,final,15.2,0,5.3,0,0,6644,,"scratch: 6 um ends; 68.3%"
rtm_top-E10,2026-12-25,b5e67c8,rtm_top,final,17.1,0,5.1,0,0,6617,,"scratch: a tenth of each slew and load limit in hand; 68.0%; electrical fails on clamp inputs (904 ps)"
rtm_top-E11,2026-12-25,b5e67c8,rtm_top,final,12.5,0,5.3,0,0,6663,,"scratch: lane clamps fixed beside their pins; 68.5%; electrical fails on 27 pins of the scan enable tree"
rtm_top-E12,2026-12-25,b5e67c8,rtm_top,final,17.0,0,5.3,0,0,6627,,"scratch: INVx1 barred; 68.1%; --only ir: VDD_AO 1.93%, VDD_RM 1.98%, VSS 1.90%; electrical fails on 11 pins"
rtm_top-E13,2026-12-25,b5e67c8,rtm_top,final,19.8,0,5.1,0,0,6626,,"scratch: scan enable and test mode trees repaired after global routing; 68.1%; electrical fails on 2 pins"
rtm_top-E14,2026-12-25,b5e67c8,rtm_top,final,17.1,0,5.2,0,0,6628,,"scratch: those trees with a quarter in hand; 68.2%; electrical fails on 3 pins (445 ps)"
rtm_top-E15,2026-12-25,b5e67c8,rtm_top,final,17.1,0,5.2,0,0,6628,,"scratch: and again on the extracted routes; 68.2%; electrical passes 19 of 19"
rtm_top-E17,2026-12-26,611c26c,rtm_top,final,9.8,0,5.7,0,0,,,"scratch: release run's routed top with the hold ECO stage; one HB1xp67 before the clk_ring scan link; sign-off --only slack,electrical passes"
rtm_part-release-1.0,2026-12-26,d65e4d9,rtm_part,signoff,23.7,0,9.4,0,0,6196.8,39188,"release run of make signoff from an empty build: SIGNOFF PASS, 28 passed; 70.9 mW, drop 0.32%"
rtm_top-release-1.0,2026-12-26,d65e4d9,rtm_top,signoff,9.8,0,5.7,0,0,6542.1,43176,"release run of make signoff from an empty build: SIGNOFF OPEN, 28 passed, control mutants 13 of 20 open; one ECO hold cell; 583.2 mW; drop 1.93/1.98/1.90%; every own check passed"
rtm_part-synth-1.1,2026-12-26,39eef17,rtm_part,synth,4,,,,,8189.2,33121,"release 1.1 RTL, port credits removed; release 1.0 gave 33,227 cells and 8200.8; slack is synthesis's own estimate"
rtm_top-synth-1.1,2026-12-26,39eef17,rtm_top,synth,4,,,,,77902.4,23849,"release 1.1 RTL, one-entry command registers; release 1.0 gave 31,248 cells (10,029 registers, now 7,437) and 79449.0; slack is synthesis's own estimate"
rtm_top-E18,2026-12-26,39eef17,rtm_top,final,31.1,0,5.6,0,0,5097,,"scratch: 10 rows a band, 6 um ends; 65.4% of the rows; figures are the router's on its extraction"
rtm_top-E19,2026-12-26,39eef17,rtm_top,grt,,,,344,,,,"scratch: 10 south and 9 north rows; global routing overflowed in the edge gcell rows"
rtm_top-E20,2026-12-26,39eef17,rtm_top,final,52.6,0,6.9,0,0,5347,,"scratch: 10 and 9 rows, core 0.81 um in; 71.4%; tap under u_part_0 about 50 ps late, 3,864 hold buffers"
rtm_top-E21,2026-12-26,39eef17,rtm_top,route,,,,,,,,"scratch: 10 and 10 rows, core 0.81 um in; stopped with the same late tap and 3,538 hold buffers"
rtm_top-E22,2026-12-26,39eef17,rtm_top,grt,,,,1,,,,"scratch: 10 and 9 rows, core 0.81 um in, density 0.70; global routing overflowed"
rtm_top-E23,2026-12-26,39eef17,rtm_top,final,14.9,0,4.1,0,0,5159,,"scratch: 10 rows a band, 5 um ends; 68.1%; sign-off --only slack,electrical passes"
rtm_top-E24,2026-12-26,39eef17,rtm_top,grt,,,,1,,,,"scratch: 10 rows a band, 4.8 um ends; global routing overflowed"
rtm_top-E25,2026-12-26,182bd39,rtm_top,final,25.3,0,5.2,0,0,5149,,"E23's settings over views written on OpenRCX's parasitics; 68.0%; figures are the router's"
rtm_part-P1,2026-12-26,462b835,rtm_part,final,,,,0,,,,"scratch: no buffer removal in repair; 105 of 283 data inputs still had their first gate over 10 um from the pin"
rtm_part-P2,2026-12-26,32784af,rtm_part,final,15.8,0,10.3,0,0,,,"input buffers at their pins from an empty build; 52 inputs beside the memories keep about 22 um to the first legal row; figures are the router's"
rtm_top-E26,2026-12-26,6314cec,rtm_top,final,41.1,0,5.5,0,0,5146,,"scratch: halo of five rows over the partition with input buffers at its pins; 67.9%; figures are the router's"
rtm_top-E27,2026-12-26,6314cec,rtm_top,final,24.5,0,7.3,0,0,5257,,"scratch: halo of six rows; 69.3%; figures are the router's"
rtm_part-release-1.1-first,2026-12-26,3c34b46,rtm_part,signoff,21.3,0,10.1,0,0,6222.9,39303,"release 1.1 run of make signoff from an empty build: SIGNOFF PASS, 28 passed; signoff run --release PASS, 29 passed; 71.3 mW, drop 0.32%"
rtm_top-release-1.1-first,2026-12-26,3c34b46,rtm_top,signoff,45.4,0,3.1,0,0,5068.1,35580,"release 1.1 run of make signoff from an empty build: SIGNOFF FAIL, 28 passed, ir failed on VDD_RM 2.06% at u_part_7 (VDD_AO 1.69%, VSS 1.97%); 582.9 mW; 23,877 synthesized cells; die 143,417 um2; view-correlation failed on seven outputs"
rtm_top-E28,2026-12-26,72211e6,rtm_top,signoff,,,,0,,,,"scratch: the release 1.1 settings and partition with M9 straps of 2.124 um, laid out again; signoff --only power,ir: VDD_RM 2.04%, VDD_AO 1.80%"
rtm_top-E29,2026-12-26,11bfb3a,rtm_top,signoff,,,,0,,,,"scratch: every M8 place filled, VDD_RM and VSS by turns under the bump rows, VDD_AO one place in six between them; signoff --only power,ir: VDD_AO 1.74%, VDD_RM 1.93%, VSS 1.76%"
rtm_top-E30,2026-12-26,11bfb3a,rtm_top,signoff,,,,0,,,,"scratch: E29 with M9 straps of 2.124 um; signoff --only power,ir: VDD_AO 1.84%, VDD_RM 1.90%, VSS 1.74%"
rtm_top-E31,2026-12-26,11bfb3a,rtm_top,signoff,,,,0,,,,"scratch: E30 with M8 over the partition row in 0.996 um straps 0.5 um apart; signoff --only power,ir: VDD_AO 1.69%, VDD_RM 1.82%, VSS 1.72%; grid and routing passed, drc found M8.S.8 between the narrow straps (stopped after 79 of 312 windows)"
rtm_top-E32,2026-12-26,d68e800,rtm_top,final,,,,0,,,,"make ci in a clean clone over the partition with output buffers at its pins: the routed repair at a 5 ps hold margin padded 2,121 ends with 3,371 hold buffers; rows 70.0%, floorplan check failed"
rtm_top-E33,2026-12-26,d68e800,rtm_top,final,,,,0,,,,"the same clone from the routed stage with a routed hold margin of -0.1 ps: no padding, the hold ECO added 5 cells; rows 67.5%"
rtm_part-release-1.1,2026-12-26,d68e800,rtm_part,signoff,21.9,0,10.1,0,0,6223.1,39305,"release 1.1 run of make signoff from an empty build: SIGNOFF PASS, 28 passed; signoff run --release PASS, 29 passed; 71.3 mW, drop 0.32%"
rtm_top-release-1.1,2026-12-26,24484c7,rtm_top,signoff,36.9,0,2.8,0,0,5036.9,35696,"release 1.1 run of make signoff, top part after git pull over the partition of d68e800: SIGNOFF PASS, 29 passed; drop VDD_AO 1.92%, VDD_RM 1.90%, VSS 1.74%; 582.3 mW; 23,824 synthesized cells; die 143,417 um2; signoff run --release PASS"
rtm_part-release-1.1-final,2026-12-27,4a92627,rtm_part,signoff,21.9,0,10.1,0,0,6223.1,39305,"release 1.1 run of make signoff in one pass from an empty build: SIGNOFF PASS, 27 passed (lock not applicable in the clone); signoff run --release PASS, 29 passed; 71.3 mW, drop 0.32%"
rtm_top-release-1.1-final,2026-12-27,4a92627,rtm_top,signoff,30.3,0,4.6,0,0,5028.4,35237,"release 1.1 run of make signoff in one pass from an empty build: SIGNOFF PASS, 28 passed (lock not applicable in the clone); signoff run --release PASS, 30 passed; drop VDD_AO 1.74%, VDD_RM 1.90%, VSS 1.74%; 582.6 mW; hold ECO 3 cells; view-correlation 1 finding (u_part_5/tok_req pin slack at SS); lost-rail netlist run failed"
rtm_top-1.2-trial-review,2026-12-27,45cf897,rtm_top,final,15.6,0,0.8,0,0,,,"working tree over 45cf897, RTL before the review's sequencer changes; router's parasitics; hold ECO 2 cells"
rtm_top-1.2-trial-committed,2026-12-27,e675ac2,rtm_top,final,32.0,0,4.5,0,0,,,"flow gate setup +34.9 ps, hold +1.2 ps; sign-off power and ir: VDD_AO 2.006% at clk_core_tap_east (limit 2.0%)"
rtm_top-1.2-trial-trunk-pad,2026-12-27,e675ac2,rtm_top,final,39.7,0,4.9,0,0,,,"working tree over e675ac2 with the trunk padding of 430df03 before its commit: trunk buffers padded 10 sites, delay cells 4, both fixed: VDD_AO 1.82%, VDD_RM 1.90%, VSS 1.74%; flow gate hold -1.7 ps at five dmd_level inputs of u_part_7"
rtm_top-1.2-trial-eco-sdc,2026-12-27,430df03,rtm_top,final,39.6,0,4.9,0,0,,,"hold ECO reads the constraints again on its parasitics: 23 hold cells; flow gate setup +41.4 ps, hold +3.1 ps"
rtm_part-release-1.2,2026-12-27,f02f87d,rtm_part,signoff,21.9,0,10.1,0,0,6223.1,39305,"release 1.2 run of make signoff in one pass from an empty build: SIGNOFF PASS, 28 passed; signoff run --release PASS, 29 passed; netlist, DEF, views the same as release 1.1 byte for byte, GDS and SPEF but for time stamps"
rtm_top-release-1.2,2026-12-27,f02f87d,rtm_top,signoff,43.5,0,5.2,0,0,5043.6,35580,"release 1.2 run of make signoff in one pass from an empty build, exit 0: SIGNOFF PASS, 29 passed; signoff run --release PASS, 30 passed; drop VDD_AO 1.82%, VDD_RM 1.90%, VSS 1.74%; 582.8 mW; hold ECO 23 cells; every own check passed"
rtm_part-1.3-trial-first-order,2026-12-27,c36b691,rtm_part,final,25.3,0,9.4,0,0,,41591,"first version of the port change (periodic first while behind, alternation at 15, shared pointer); slack and electrical checks only; replaced after review S12.1 to S12.3"
rtm_top-1.3-trial-first-order,2026-12-27,c36b691,rtm_top,final,34.8,0,4.9,0,0,,,"first version of the port change; slack and electrical checks only; hold ECO 1 cell"
rtm_part-1.3-trial-404-rows,2026-12-27,a946031,rtm_part,final,28.8,0,8.3,0,0,,39611,"seven-to-one order and per-port pointer on the 404-row core: 9,313 um2 with macros, 61.3%, floorplan check FAIL in a make ci trial at d8a2243"
rtm_top-1.3-trial-404-rows,2026-12-27,a946031,rtm_top,final,23.2,0,3.2,0,0,,,"hold ECO stopped on scan_out[7] at 2.76 ps before a946031 let it buffer output ports; slack and electrical checks only"
rtm_part-release-1.3,2026-12-27,e4fcd16,rtm_part,signoff,16.7,0,10.4,0,0,6167.5,38530,"release 1.3 run on the 393-row core: SIGNOFF PASS, 28 passed; utilization 63.6%; mutants 27 of 30 (three new survivors in the port change), 18 of 20"
rtm_top-release-1.3,2026-12-27,e4fcd16,rtm_top,signoff,47.9,0,3.1,0,0,,,"release 1.3 run, not ended: ir FAIL on the VDD_RM drop, 2.03% at u_part_7 against 2.0% (1.90% in release 1.2); VDD_AO 1.63%, VSS 1.95%; hold ECO 0 cells; drc and mutants had not ended"
rtm_part-1.3-trial-m6-416-2.7,2026-12-28,9a59f91,rtm_part,grt,,,,16,,,,"grid edited in a scratch tree, M6 supply straps 0.416 um every 2.7 um: global routing 16 tracks short on M6 (one gcell row at the east pins); stopped"
rtm_part-1.3-trial-m6-416-3.24,2026-12-28,9a59f91,rtm_part,grt,,,,0,,,,"grid edited in a scratch tree, M6 supply straps 0.416 um every 3.24 um: routed globally with no overflow; not taken further"
rtm_part-1.3-trial-m6-416-2.97,2026-12-28,9a59f91,rtm_part,grt,23.8,0,10.9,0,,,,"grid of 590f666 in a scratch tree, M6 supply straps 0.416 um every 2.97 um, the flow's own slack at global routing; taken"
rtm_top-1.3-trial-m6-416-2.97,2026-12-28,9a59f91,rtm_top,final,54.1,0,6.1,0,,,,"top over the trial partition: the flow's own slack; VDD_RM 1.77% and VSS 1.71% in a scratch analysis, VDD_AO 1.53% in sign-off's ir check"
rtm_part-release-1.3-run2,2026-12-28,d070e53,rtm_part,signoff,39.5,0,9.5,0,0,6074.6,37437,"release 1.3 second run, M6 straps 0.416 um every 2.97 um: SIGNOFF PASS, 28 passed; drop 0.34%; mutants 29 of 30, 17 of 20"
rtm_top-release-1.3-run2,2026-12-28,d070e53,rtm_top,signoff,47.0,0,5.7,0,0,5061.6,35537,"release 1.3 second run: SIGNOFF PASS, 29 passed; VDD_AO 1.53%, VDD_RM 1.76%, VSS 1.71%; hold ECO 0 cells; mutants 28 of 30, 14 of 20"
rtm_part-1.5-grt-02f0748,2026-12-28,02f0748,rtm_part,grt,20.6,0,10.9,1,,,,"release run start at 02f0748, PLACE_DENSITY 0.68: the flow's own slack at global routing; stopped on one track of M2 overflow west of lane 1's inner macro"
rtm_part-1.5-trial-corner-blockage,2026-12-28,02f0748,rtm_part,grt,9.9,0,10.2,4,,,,"scratch trial: partial placement blockage (50%) in the corner of lane 1's inner macro; the tight spot moved down the macro's side; dropped"
rtm_part-1.5-trial-pin-last,2026-12-28,02f0748,rtm_part,grt,,,,4,,,,"scratch trial: tok_behind at the end of the north pin list; dropped"
rtm_part-1.5-trial-density-0.66,2026-12-28,bea27a8,rtm_part,grt,9.9,0,10.1,0,,,,"PLACE_DENSITY 0.66 on the final RTL: the flow's own slack at global routing; taken (90624a1)"
rtm_part-release-1.4-run2,2026-12-28,08c5cfc,rtm_part,signoff,29.7,0,9.3,0,0,,38636,"release 1.4 second run: SIGNOFF PASS, 28 passed, release bars 29 passed; drop 0.34%; mutants 29 of 30, 17 of 20; top stopped during its sign-off"
rtm_part-1.5-first-run,2026-12-28,842667b,rtm_part,signoff,22.4,0,10.7,0,0,,39752,"first release 1.5 run, before the scheduler's pay-back rule for a port that is behind; build lost with the machine before the project's checks ended: SIGNOFF PASS, 28 passed, release bars 29 passed; drop 0.34%; power 71.0 mW; mutants 29 of 30, 17 of 20"
rtm_top-1.5-first-run,2026-12-28,842667b,rtm_top,signoff,46.0,0,4.3,0,0,,35656,"first release 1.5 run, before the scheduler's pay-back rule; build lost: SIGNOFF PASS, 29 passed; VDD_AO 1.69%, VDD_RM 1.76%, VSS 1.55%; hold ECO 1 cell; mutants 28 of 30, 15 of 20"
rtm_part-1.5-grt-a8413cf,2026-12-29,a8413cf,rtm_part,grt,9.6,0,,2,,,,"PLACE_DENSITY 0.66 with the scheduler's pay-back gate: the flow's own slack at global routing; two M6 edges one track over the adjusted capacity west of lane 3's inner macro"
rtm_part-1.5-trial-density-0.64,2026-12-29,a8413cf,rtm_part,grt,14.1,0,10.2,0,,,,"scratch trial: PLACE_DENSITY 0.64, the flow's own slack at global routing; taken (bb00163)"
rtm_part-1.5-trial-density-0.62,2026-12-29,a8413cf,rtm_part,grt,9.9,0,10.1,0,,,,"scratch trial: PLACE_DENSITY 0.62; routed, not taken"
rtm_part-1.5-final-bb00163,2026-12-29,bb00163,rtm_part,final,21.9,0,9.4,0,0,,,"working build: the flow's own slack on the final database"
rtm_top-1.5-grt-3936d7f,2026-12-29,3936d7f,rtm_top,grt,,,,20,,,,"PLACE_DENSITY 0.64 over the partition of bb00163: 20 tracks short on M2, M4 and M6 in the north band near x = 880 um after the repair rebuilt 299 cones of the allocator"
rtm_top-1.5-trial-density-0.62,2026-12-29,3936d7f,rtm_top,grt,-3.4,-9.6,5.0,0,0,,,"scratch trial: PLACE_DENSITY 0.62, the flow's own slack at global routing; detailed routing clean; not taken"
rtm_top-1.5-trial-density-0.60,2026-12-29,3936d7f,rtm_top,grt,8.5,0,4.8,0,0,,,"scratch trial: PLACE_DENSITY 0.60, the flow's own slack at global routing; detailed routing clean; taken (b23302a)"
rtm_top-1.5-trial-skip-pin-swap,2026-12-29,3936d7f,rtm_top,grt,-921.5,-77803.4,5.5,0,0,,,"scratch trial: PLACE_DENSITY 0.64 with the repair's pin swaps and cone rebuilds off; dropped"
rtm_top-1.5-final-b23302a,2026-12-29,b23302a,rtm_top,final,39.9,0,5.1,0,0,,,"working build: the flow's own slack on the final database; hold ECO 0 cells"
rtm_part-release-1.5,2026-12-30,54d8cc1,rtm_part,signoff,30.1,0,9.7,0,0,6328.2,38716,"release 1.5 run: SIGNOFF PASS, 27 passed (lock not applicable, no ../shared at the start); drop 0.34%; power 70.8 mW; mutants 29 of 30, 17 of 20"
rtm_top-release-1.5,2026-12-30,54d8cc1,rtm_top,signoff,49.3,0,3.4,0,0,5054.3,35445,"release 1.5 run: SIGNOFF PASS, 28 passed; VDD_AO 1.84%, VDD_RM 1.68%, VSS 1.51%, both levels 2.02%; hold ECO 0 cells; mutants 28 of 30, 15 of 20"
