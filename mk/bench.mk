# Testbench runs in Verilator
#
#   make -f mk/bench.mk bench                 every run, as sign-off runs them
#   make -f mk/bench.mk bench BENCH_RUNS=queue one run
#
# The four-state runs and the power-cycle bench are in tools/bench.mk.

BENCH_DIR    ?= build/bench
BENCH_PERIOD ?= 0.909
BENCH_RUNS   ?= workload reset_core reset_ring reset_min power_cycle power_timeout \
                tokens stalls queue bypass thermal ring
BENCH_SEED   ?= 1

# Kit cells instantiated in the RTL (clamps and clock gates)
CELL_DIR     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS  := $(CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RTL    := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.v))
BENCH_TB     := tb/rtm_model.sv tb/rtm_tb.sv

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/rtm_tb

$(BENCH_DIR)/obj/rtm_tb: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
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

include $(wildcard tools/bench.mk)
