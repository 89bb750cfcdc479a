# Commands of the checks on a level's last netlist

EQUIVALENCE = eqcheck
EQUIVALENCE_BUDGET = 3600
comma := ,
empty :=
space := $(empty) $(empty)

# run_equivalence LEVEL NETLIST FOLDER
# The RTL is written out as the reference, with the macros and hardened blocks as boxes compared at their
# pins and the removed ports left out. The netlist's copy drops those ports too. The checker refuses paths
# through a symbolic link and inputs in its working folder, so it runs in the folder's real path with its
# inputs one folder below. With several clocks the control rule is off, so glitches and crossings go
# unchecked there. Only exit 0 passes.
define run_equivalence
	test -s $(2) || { echo "equiv-$(1): no netlist $(2)"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)/in $(3)/out
	$(SYNTHESIS) ref --top $($(1)_TOP) \
	  $(foreach lib,$(SYNTH_CELL_LIBS) $($(1)_EQ_LIBS),--lib $(lib)) \
	  $(foreach box,$($(1)_EQ_BOXES),--blackbox $(box)) \
	  $(foreach port,$($(1)_EQ_REMOVED_PORTS),--remove-port $(port)) \
	  --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(abspath $($(1)_RTL)) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	tclsh $(PROJECT_ROOT)/scripts/netlist_without_ports.tcl $(2) $(3)/in/net.v $($(1)_EQ_REMOVED_PORTS)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_CELL_LIBS) $($(1)_EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$($(1)_EQ_CLOCKS),'$(clock)'))]"; \
	  echo "constants: {$($(1)_EQ_CONSTANTS)}"; \
	  $(if $(word 2,$($(1)_EQ_CLOCKS)),echo "control_rule: off";) \
	  echo "report_json: 'out/report.json'"; \
	  echo "log_file: 'out/eqcheck.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; } > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQUIVALENCE) --config job.yaml > out/eqcheck.out 2>&1; \
	  status=$$?; grep 'Verdict' out/eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equiv-$(1): not proved (exit $$status), see $(3)/out"; exit 1; fi
endef

# Simulation
SIMULATOR = poppy
SCAN_TEST_FILES = scripts/scan_shift.sh tests/scan_shift_tb.sv

# Netlists run with ideal cells (no specify blocks) from unknown flop states. NETLIST_ZERO_START starts the
# cells' flops at 0 instead, and leaves memories and testbench variables as they were.
NETLIST_SIMULATE   = $(SIMULATOR) sim --threads $(THREADS) -nospecify
NETLIST_ZERO_START = -initreg 0

# run_scan_shift LEVEL NETLIST CHAINS FOLDER [PARTITION_NETLIST PARTITION_CHAINS]
# The top also names its partition's netlist and chain list.
define run_scan_shift
	env SCAN_SIMULATE='$(NETLIST_SIMULATE)' \
	  CELL_MODELS=$(ASAP7_DIR)/verilog/stdcell \
	  $(PROJECT_ROOT)/scripts/scan_shift.sh $(2) $(3) $(4) $(5) $(6)
endef
