run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
rtm_part-trial-mitq6,2026-12-25,9897eab,rtm_part,synth,4,,,,,6550.8,23587,MITQ_DEPTH 6 given to synthesis; slack is synthesis's own estimate
rtm_part-trial-mitq24,2026-12-25,9897eab,rtm_part,synth,0,,,,,7689.4,30182,MITQ_DEPTH 24 given to synthesis; slack is synthesis's own estimate
rtm_part-trial-mitq32,2026-12-25,9897eab,rtm_part,synth,1,,,,,8184.0,33091,MITQ_DEPTH 32 given to synthesis; chosen depth
rtm_part-place-1,2026-12-25,9897eab,rtm_part,place,9.7,0,-4.2,,,9104,37533,ideal clocks; setup at slow and hold at fast before hold repair; utilization 59.9%; early sign-off PARTIAL
