# Testbench runs in Verilator
#
#   make -f mk/bench.mk bench                 every run, as sign-off runs them
#   make -f mk/bench.mk bench BENCH_RUNS=queue one run
#   make -f mk/bench.mk bench-starts          every run from random and all-ones start states
#
# The four-state runs and the power-cycle bench are in tools/bench.mk.

BENCH_DIR    ?= build/bench
BENCH_PERIOD ?= 0.909
BENCH_RUNS   ?= workload reset_core reset_ring reset_min power_cycle power_timeout \
                tokens stalls queue bypass thermal ring
BENCH_SEED   ?= 1

# Start states: random with seeds 1 to 3, then all ones
START_SEEDS  ?= 1 2 3

# Kit cells instantiated in the RTL (clamps and clock gates)
CELL_DIR     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS  := $(CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RTL    := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.v))
BENCH_TB     := tb/rtm_model.sv tb/rtm_tb.sv

.PHONY: bench bench-build bench-starts

# Registers of the top outside the partitions, for the four-state power-cycle runs
# The open synthesis tool flattens the top with the partition as a black box and maps the memories to
# registers. The kit's cells are read as empty boxes.
$(BENCH_DIR)/rtm_top_registers.svh: $(BENCH_RTL) scripts/rtl_registers.py
	mkdir -p $(BENCH_DIR)
	printf '(* blackbox *) module AND2x2_ASAP7_75t_R (input A, input B, output Y); endmodule\n(* blackbox *) module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK); endmodule\n' \
	  > $(BENCH_DIR)/kit_boxes.sv
	yosys -q -l $(BENCH_DIR)/rtm_top_registers.log -p "read_slang $(BENCH_DIR)/kit_boxes.sv $(BENCH_RTL) \
	  --top rtm_top --ignore-assertions --blackboxed-module rtm_part; hierarchy -top rtm_top; proc; flatten; \
	  memory_map; write_json $(BENCH_DIR)/rtm_top_registers.json"
	python3 scripts/rtl_registers.py $(BENCH_DIR)/rtm_top_registers.json $@ --scope bench.dut

bench-build: $(BENCH_DIR)/obj/rtm_tb

$(BENCH_DIR)/obj/rtm_tb: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --x-initial unique --x-assign unique \
	  --top-module rtm_tb -Mdir $(BENCH_DIR)/obj -o rtm_tb \
	  $(BENCH_RTL) $(CELL_MODELS) $(BENCH_TB)

# A run passes when it prints BENCH PASS and no BENCH FAIL or error; the
# simulator's own report follows the bench's last line.
bench: $(BENCH_DIR)/obj/rtm_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/rtm_tb +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  if grep -qx "BENCH PASS" $(BENCH_DIR)/$$run.log && \
	     ! grep -q "BENCH FAIL\|%Error" $(BENCH_DIR)/$$run.log; then \
	    result=pass; \
	  else \
	    result=FAIL; status=1; \
	  fi; \
	  printf '%-14s %-4s %6.2f s\n' $$run $$result $$(echo "$$end - $$start" | bc); \
	done; \
	exit $$status

# Registers and memories start from random values or all ones, as in the
# gate-level runs of sign-off.
bench-starts: $(BENCH_DIR)/obj/rtm_tb
	@status=0; \
	for start in $(START_SEEDS) ones; do \
	  if [ $$start = ones ]; then init="+verilator+rand+reset+1"; \
	  else init="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.start_$$start.log; \
	    $(BENCH_DIR)/obj/rtm_tb $$init +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	      > $$log 2>&1; \
	    if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	      result=pass; \
	    else \
	      result=FAIL; status=1; \
	    fi; \
	    printf '%-14s %-6s %s\n' $$run $$start $$result; \
	  done; \
	done; \
	exit $$status

include $(wildcard tools/bench.mk)
