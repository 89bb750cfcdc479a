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
