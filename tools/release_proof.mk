# Commands of the release proof

RELEASE_PROOF_BUDGET = 600
RELEASE_PROOF_CPUS   = 0-2
RELEASE_PROOF_FILES  = rtm_sync rtm_reset_sync rtm_clamp rtm_pipe rtm_cmd_reg rtm_band rtm_ring_station \
                       rtm_station_core rtm_sensor rtm_powerseq rtm_tokens rtm_slice rtm_top

# release_gates TOP FOLDER GATES
# The clamps' AND cells come from the cell libraries, and the partition is a box.
define release_gates
	env RELEASE_TOP=$(1) RELEASE_FILES="$$(echo $(2)/*.sv)" RELEASE_LIBS='$(SYNTH_CELL_LIBS)' \
	  RELEASE_THREADS=$(RELEASE_PROOF_THREADS) RELEASE_GATES=$(3) \
	  taskset -c $(RELEASE_PROOF_CPUS) $(SYNTHESIS) $(PROJECT_ROOT)/tools/release_gates.tcl > $(3).log 2>&1 \
	  || { tail -20 $(3).log; echo "release-proof: no gates for $(1)"; exit 1; }
	test -s $(3) || { echo "release-proof: no gates for $(1) in $(3)"; exit 1; }
endef

# run_release_proof VARIANT FOLDER RTL_DIR
# The box file comes from the reference of release 1.1, in which the partition is a box. Registers are
# compared one to one from the first frame, so no reset is assumed. The checker refuses paths through a
# symbolic link and inputs in its working folder, so it runs in the folder's real path with its inputs one
# folder below. With two clocks the control rule is off. Only exit 0 with an EQUIVALENT verdict passes.
define run_release_proof
	rm -rf $(2)
	mkdir -p $(2)/gold $(2)/in $(2)/out
	for module in $(RELEASE_PROOF_FILES); do \
	  cp $(PROJECT_ROOT)/tests/release_1_1/$${module}_r11.sv $(2)/gold/ || exit 1; done
	cp $(PROJECT_ROOT)/rtl/rtm_part.sv $(2)/gold/
	$(PROJECT_ROOT)/scripts/release_gate.sh $(2)/gate $(1) $(3)
	$(SYNTHESIS) ref --top rtm_top_r11 $(foreach lib,$(SYNTH_CELL_LIBS),--lib $(lib)) --blackbox rtm_part \
	  --findings $(2)/in/ref_findings.txt -o $(2)/in/ref.v $(2)/gold/*.sv > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	test -s $(2)/in/ref.v.boxes || { echo "release-proof: no box file $(2)/in/ref.v.boxes"; exit 1; }
	$(call release_gates,rtm_top_r11,$(2)/gold,$(2)/in/gold.gates.v)
	$(call release_gates,rtm_top,$(2)/gate,$(2)/in/gate.gates.v)
	{ echo "input_paths:"; \
	  echo "  - ['in/gold.gates.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/gate.gates.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rtm_top_r11'"; \
	  echo "verilog_design2_top: 'rtm_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_CELL_LIBS),'$(lib)'))]"; \
	  echo "mode: strict"; \
	  echo "golden_x: free"; \
	  echo "fine_cells: both"; \
	  echo "clock: ['clk_core', 'clk_ring']"; \
	  echo "control_rule: off"; \
	  echo "report_json: 'out/report.json'"; \
	  echo "log_file: 'out/eqcheck.log'"; \
	  echo "threads: $(RELEASE_PROOF_THREADS)"; \
	  echo "budget_wall_s: $(RELEASE_PROOF_BUDGET)"; } > $(2)/job.yaml
	cd $$(realpath $(2)) || exit 1; start=$$(date +%s); \
	  taskset -c $(RELEASE_PROOF_CPUS) $(EQUIVALENCE) --config job.yaml > out/eqcheck.out 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep 'Verdict' out/eqcheck.out | sed 's/.*\] //'; \
	  if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT' out/eqcheck.out; then \
	    echo "release-proof: $(1) gate not proved (exit $$status) after $$seconds s, see $(2)/out"; exit 1; fi; \
	  echo "release-proof: $(1) gate proved equal to release 1.1 in $$seconds s"
endef
