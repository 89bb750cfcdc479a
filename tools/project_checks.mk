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
