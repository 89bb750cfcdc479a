# Commands of the project's own checks

# Flat timing runs in the router's timing session, which reads Verilog and SPEF as OpenSTA does and links a
# hierarchy from Liberty alone, in about half a minute for the whole die against several in sta. The
# script keeps to OpenSTA's commands, so FLAT_TIMER = sta -no_init -no_splash -exit runs it unchanged.
CHECK_THREADS = 2
FLAT_TIMER    = $(ROUTER) -no_init -threads $(CHECK_THREADS) -exit

# Four-state simulation from an unknown start: every register and memory word begins as X.
FOUR_STATE_SIMULATE = poppy sim --threads $(CHECK_THREADS)
