# Four-state testbench runs in Poppy
#
#   make -f mk/bench.mk bench-4state      every run of rtm_tb in four states
#   make -f mk/bench.mk power-cycle       rtm_power_tb, partition outputs unknown while VDD_RM is off
#   make -f mk/bench.mk power-lost-rail   rtm_power_tb on lost_rail, every top register known after each flush
#   make -f mk/bench.mk bench-netlist     sign-off bench runs on the top and partition netlists
#   make -f mk/bench.mk bench-4state-starts   every run with rtm_top started from random values and all ones
#   make -f mk/bench.mk bench-payback     payback_a to payback_g at every shift in PAYBACK_SHIFTS, failing
#                                         if any run fails
#
# POWER_NETLIST replaces the RTL with a netlist and its cell models for the
# power-cycle simulation on the final netlists, with the power bench's RTL
# checks and register list left out.

POPPY        ?= poppy
POPPY_SEED   ?= 1
POWER_NETLIST ?=

.PHONY: bench-4state bench-4state-starts power-cycle power-lost-rail

$(BENCH_DIR)/rtl.f: $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_RTL) $(CELL_MODELS) > $@

bench-4state: $(BENCH_DIR)/rtl.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(POPPY) sim -f $(BENCH_DIR)/rtl.f $(BENCH_TB) --top rtm_tb --threads 2 --seed $(POPPY_SEED) \
	    +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.4state.log 2>&1 \
	    && grep -qx "BENCH PASS" $(BENCH_DIR)/$$run.4state.log \
	    && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.4state.log \
	    && echo "$$run pass" || { echo "$$run FAIL"; status=1; }; \
	done; \
	exit $$status

# Poppy draws the start state of every rtm_top register and memory and checks
# the run against its four-state one; it runs at plain pace, about 50 s a run.
bench-4state-starts: $(BENCH_DIR)/rtl.f
	@status=0; \
	for start in $(addprefix random:,$(START_SEEDS)) 1; do \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.4state_$$(echo $$start | tr : _).log; \
	    $(POPPY) sim -f $(BENCH_DIR)/rtl.f $(BENCH_TB) --top rtm_tb --threads 2 --seed $(POPPY_SEED) \
	      --two-state=$$start --two-state-module rtm_top \
	      +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	      && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
	      && echo "$$run $$start pass" || { echo "$$run $$start FAIL"; status=1; }; \
	  done; \
	done; \
	exit $$status

power-cycle: $(BENCH_DIR)/rtl.f $(BENCH_DIR)/rtm_top_registers.svh
	$(POPPY) sim $(if $(POWER_NETLIST),$(POWER_NETLIST) $(CELL_MODELS) models/*.v -nospecify +define+RTM_POWER_NETLIST,-f $(BENCH_DIR)/rtl.f) \
	  +incdir+$(BENCH_DIR) $(BENCH_TB) tb/rtm_power_tb.sv --top rtm_power_tb --threads 2 --seed $(POPPY_SEED) \
	  +test=power_cycle +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/power_cycle.power.log 2>&1
	grep -qx "BENCH PASS" $(BENCH_DIR)/power_cycle.power.log
	! grep -q "BENCH FAIL" $(BENCH_DIR)/power_cycle.power.log

# The lost rail in every sequencer state, with the partition outputs unknown while the rail is off, in the
# runs lost_rail and lost_rail_up. Seen to fail on the release 1.1 RTL, whose allocator pointer and refusal
# counts stay unknown after the loss. The power bench also confirms each step's state and edge inside the top,
# and drain_stall's drain timing.
LOST_RAIL_RUNS ?= lost_rail lost_rail_up drain_stall

power-lost-rail: $(BENCH_DIR)/rtl.f $(BENCH_DIR)/rtm_top_registers.svh
	@status=0; \
	for run in $(LOST_RAIL_RUNS); do \
	  $(POPPY) sim -f $(BENCH_DIR)/rtl.f +incdir+$(BENCH_DIR) $(BENCH_TB) tb/rtm_power_tb.sv --top rtm_power_tb \
	    --threads 2 --seed $(POPPY_SEED) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$run.power.log 2>&1 \
	  && grep -qx "BENCH PASS" $(BENCH_DIR)/$$run.power.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.power.log \
	    && echo "$$run pass" || { echo "$$run FAIL"; status=1; }; \
	done; \
	exit $$status

# The sign-off bench alone on netlists, four-state, with the kit's cell models as the power-cycle netlist run
# takes them. The synthesized top can stand in for the final one.
BENCH_TOP_NETLIST  ?= build/rtm_top/rtm_top_final.v
BENCH_PART_NETLIST ?= build/rtm_part/rtm_part_final.v
NETLIST_RUNS       ?= lost_rail lost_rail_up drain_stall

.PHONY: bench-netlist
bench-netlist:
	@status=0; \
	for run in $(NETLIST_RUNS); do \
	  POWER_SIMULATE='$(POPPY) sim --threads 2 -nospecify' CELL_MODELS=$(CELL_DIR) POWER_TEST=$$run \
	    POWER_BENCH_ONLY=1 scripts/power_netlist.sh $(BENCH_TOP_NETLIST) $(BENCH_PART_NETLIST) \
	    $(BENCH_DIR)/netlist_$$run > $(BENCH_DIR)/netlist_$$run.log 2>&1 \
	  && echo "$$run pass" || { echo "$$run FAIL"; status=1; }; \
	done; \
	exit $$status

# Lane 0 pays back full credits while every other channel refreshes once a visit, with partition 0's
# timers shifted against the others' by +payback_shift. In payback_d to payback_f the token cap stays
# at 255, in payback_e all four lanes of partition 0 pay back, and in payback_f one lane of each other
# partition as well. payback_g pays back on the lanes of payback_f at the reset values through four stalls
# of ref_ready on every port, and its shift moves the stalls against the timers. Each run takes 10 to 20 s.
# Of these, only payback_g at shift 0 is in the sign-off bench, as the second part of bypass.
PAYBACK_RUNS   ?= payback_a payback_b payback_c payback_d payback_e payback_f payback_g
PAYBACK_SHIFTS ?= 0 128 256 384

.PHONY: bench-payback
bench-payback: $(BENCH_DIR)/rtl.f
	@status=0; \
	for run in $(PAYBACK_RUNS); do \
	  for shift in $(PAYBACK_SHIFTS); do \
	    log=$(BENCH_DIR)/$$run.shift_$$shift.log; \
	    start=$$(date +%s.%N); \
	    $(POPPY) sim -f $(BENCH_DIR)/rtl.f $(BENCH_TB) --top rtm_tb --threads 2 --build-threads 2 \
	      --seed $(POPPY_SEED) +test=$$run +payback_shift=$$shift +seed=$(BENCH_SEED) \
	      +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    end=$$(date +%s.%N); \
	    if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	      result=pass; \
	    else \
	      result=FAIL; status=1; \
	    fi; \
	    printf '%-10s shift %-4s %-4s %5.1f s  %s\n' $$run $$shift $$result $$(echo "$$end - $$start" | bc) \
	      "$$(sed -n 's/.* shift [0-9]*: //p' $$log)"; \
	  done; \
	done; \
	exit $$status
