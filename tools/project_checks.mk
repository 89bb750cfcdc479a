# Commands of the project's own checks

# Flat timing runs in OpenSTA, which sign-off's timing also uses. laypnr's timing session links the whole
# die from Liberty in half a minute against five in sta, but its cell delays on complex AO and OA gates
# came out up to 9 ps longer than OpenSTA's, so that one partition path had 21.7 ps of slack in laypnr
# and 44.5 ps in sta and in sign-off. The script keeps to commands that both accept, so
# FLAT_TIMER = $(ROUTER) -no_init -threads 1 -exit serves as a quick look.
CHECK_THREADS = 2
FLAT_TIMER    = sta -no_init -no_splash -exit

# Four-state simulation from an unknown start: every register and memory word begins as X. The cell
# models run without their specify blocks, whose checks would turn a race into X.
FOUR_STATE_SIMULATE = poppy sim --threads $(CHECK_THREADS) -nospecify

# Messages of laypnr that the flow gate reads
# Constraints read on the final netlist: a name that nothing has, an object or library not found, a clock
# that does not exist, and a command or group left with an empty list. Each was seen in laypnr 0.25.0.
FLOW_GATE_SDC_MESSAGES  = STA-0101 STA-0138 STA-0349 STA-0351 STA-0353 STA-0354 STA-0355 STA-0361 STA-0363 \
                          STA-0366 STA-0471 STA-0473 STA-3397
# check_setup's count line, detailed_route's count at each pass, and the head of each entry of its report
FLOW_GATE_UNCONSTRAINED = unconstrained endpoints
FLOW_GATE_DRC_COUNT     = Number of violations =
FLOW_GATE_DRC_ENTRY     = violation type:
