# Mandovi-RTM

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        := $(PROJECT_ROOT)/build
LEVEL        ?= rtm_part
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
LEVELS       :=

# Levels
# Each level's .mk adds its name to LEVELS and sets, for that NAME:
#   NAME_TOP         top module
#   NAME_RTL         RTL files that synthesis reads
#   NAME_SDC         constraints for synthesis and the flow
#   NAME_MACROS      macro cells, whose LEF and Liberty come from the platform unless the next two are set
#   NAME_MACRO_LIBS  Liberty of the macros and hardened blocks, read last by synthesis (optional)
#   NAME_MACRO_LEFS  LEF of the macros and hardened blocks, for pictures and checks (optional)
#   NAME_CONFIG      the flow's settings
#   NAME_FLOW        every other file that floorplan and placement read (hooks, floorplan, pins, grid)
#   NAME_CTS_FLOW    files that the clock tree and its repair read (optional)
#   NAME_ROUTE_FLOW  files that routing reads (optional)
#   NAME_FINAL_FLOW  files that the final report, the GDS and the views read (optional)
#   NAME_SIGNOFF     sign-off configuration
#   NAME_PARAMETERS  top parameters as name=value, for trial synthesis only (empty: the RTL's defaults)
#   NAME_SYNTH_DIR   folder of the synthesized netlist (default build/NAME/synth)
# and, for the equivalence check, optionally:
#   NAME_EQ_NETLIST, NAME_EQ_LIBS, NAME_EQ_BOXES, NAME_EQ_CLOCKS, NAME_EQ_CONSTANTS, NAME_EQ_REMOVED_PORTS
include tools/flow.mk
include tools/stages.mk
include tools/checks.mk
include mk/rcx.mk
include flow/rtm_part/part.mk
include $(wildcard flow/rtm_top/top.mk)
include mk/checks.mk
include mk/sim_checks.mk
include mk/flow_gate.mk
include mk/upf.mk
include mk/handoff.mk
include mk/mutant_proofs.mk
include mk/pin_proofs.mk
include mk/release_proof.mk

# Whole sign-off
SIGNOFF_JOBS      = 4
SIGNOFF_MEMORY_GB = 30
SIGNOFF_FLAGS    ?=

# Content hashes
# A stage runs again when the content of its inputs changes, whatever their dates, because build/ outlives
# the checkout. Each stage leaves a stamp named by the hash of its inputs, its settings and the tools.
content_hash = $(firstword $(shell { cat $(1); echo '$(strip $(2))'; } | sha256sum))

# clear_stamps LEVEL STAGES
clear_stamps = rm -f $(foreach stage,$(2),$($(1)_STAMPS)/$(stage).*.stamp)

define level_rules
$(1)_SYNTH_DIR ?= $(BUILD)/$(1)/synth
$(1)_NETLIST   := $$($(1)_SYNTH_DIR)/$(1).v
$(1)_STAMPS    := $(BUILD)/$(1)/stamps
$(1)_PLACED    := $(BUILD)/$(1)/$(1)_placed.def

$(1)_SYNTH_HASH := $$(call content_hash,$$($(1)_RTL) $$($(1)_SDC) $$(call macro_libs,$(1)) tools/synth.tcl tools/flow.mk,\
  $$($(1)_TOP) $$($(1)_PARAMETERS) $$($(1)_MACROS) $$(SYNTH_OPTIONS) $$(TOOL_VERSIONS))
$(1)_PLACE_HASH := $$(call content_hash,$$($(1)_CONFIG) $$($(1)_FLOW) $$($(1)_SDC) $$(call macro_lefs,$(1)) tools/flow.mk,\
  $$($(1)_SYNTH_HASH) $$(FLOW_OPTIONS) $$(TOOL_VERSIONS))
$(1)_CTS_HASH   := $$(call content_hash,$$($(1)_CTS_FLOW) tools/stages.mk,$$($(1)_PLACE_HASH))
$(1)_GRT_HASH   := $$(call content_hash,$$($(1)_ROUTE_FLOW) tools/stages.mk,$$($(1)_CTS_HASH))
$(1)_ROUTE_HASH := $$(call content_hash,tools/stages.mk,$$($(1)_GRT_HASH))
$(1)_FINAL_HASH := $$(call content_hash,$$($(1)_FINAL_FLOW) tools/stages.mk,$$($(1)_ROUTE_HASH))
$(1)_VIEWS_HASH := $$(call content_hash,flow/common/write_views.tcl flow/common/extract_rcx.tcl mk/rcx.mk,$$($(1)_FINAL_HASH))
$(1)_PLACED_VIEWS_HASH := $$(call content_hash,flow/common/write_views.tcl,$$($(1)_PLACE_HASH))
$(1)_SCAN_HASH  := $$(call content_hash,$$(SCAN_TEST_FILES) tools/checks.mk,$$($(1)_FINAL_HASH))
$(1)_SIGNOFF_HASH := $$(call content_hash,$$($(1)_SIGNOFF) $$(wildcard signoff/$(1).limits.toml signoff/pending) \
  $$(wildcard designs/$(1).json) $$(wildcard constraints/$(1)_*.sdc),$$($(1)_FINAL_HASH))
$(1)_EARLY_HASH := $$(call content_hash,$$($(1)_SIGNOFF) $$(wildcard signoff/$(1).limits.toml) \
  $$(wildcard designs/$(1).json) $$(wildcard constraints/$(1)_*.sdc),$$($(1)_PLACE_HASH))

.PHONY: synth-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) views-$(1) placed-views-$(1)
.PHONY: scan-$(1) signoff-$(1) early-$(1) floorplan-$(1) bench-$(1)
synth-$(1): $$($(1)_SYNTH_DIR)/synth.$$($(1)_SYNTH_HASH).stamp
place-$(1): $$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH).stamp
cts-$(1): $$($(1)_STAMPS)/cts.$$($(1)_CTS_HASH).stamp
grt-$(1): $$($(1)_STAMPS)/grt.$$($(1)_GRT_HASH).stamp
route-$(1): $$($(1)_STAMPS)/route.$$($(1)_ROUTE_HASH).stamp
final-$(1): $$($(1)_STAMPS)/final.$$($(1)_FINAL_HASH).stamp
views-$(1): $$($(1)_STAMPS)/views.$$($(1)_VIEWS_HASH).stamp
placed-views-$(1): $$($(1)_STAMPS)/placed_views.$$($(1)_PLACED_VIEWS_HASH).stamp
scan-$(1): $$($(1)_STAMPS)/scan.$$($(1)_SCAN_HASH).stamp
signoff-$(1): $$($(1)_STAMPS)/signoff.$$($(1)_SIGNOFF_HASH).stamp
early-$(1): $$($(1)_STAMPS)/early.$$($(1)_EARLY_HASH).stamp

# Synthesize
$$($(1)_SYNTH_DIR)/synth.$$($(1)_SYNTH_HASH).stamp:
	@echo "synth-$(1): synthesizing $$($(1)_TOP) $$($(1)_PARAMETERS)"
	rm -f $$($(1)_SYNTH_DIR)/synth.*.stamp
	$$(call run_synthesis,$(1),$$($(1)_SYNTH_DIR))
	touch $$@

# Place
# The flow saves a database after every stage. The placed DEF is for sign-off and the picture.
$$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH).stamp: $$($(1)_SYNTH_DIR)/synth.$$($(1)_SYNTH_HASH).stamp
	@echo "place-$(1): floorplan and placement"
	rm -f $$($(1)_STAMPS)/*.stamp
	$$(call run_place,$(1))
	$$(call run_stage_def,$(1),3_place)
	cp $$(call flow_results,$(1))/3_place.odb.def $$($(1)_PLACED)
	$$(call run_report,$(1),3_place)
	$$(call run_image,$(1),$$($(1)_PLACED),$(BUILD)/$(1)/$(1)_placed.png)
	mkdir -p $$($(1)_STAMPS)
	touch $$@

# Build the clock tree and repair on it
$$($(1)_STAMPS)/cts.$$($(1)_CTS_HASH).stamp: $$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH).stamp
	@echo "cts-$(1): clock tree, setup and hold repair"
	$$(call clear_stamps,$(1),cts grt route final views scan equiv signoff)
	$$(call run_stages,$(1),do-cts)
	$$(call run_stage_report,$(1),4_cts)
	touch $$@

# Route globally and repair on the routes
# A route with overflow stops here, with the congestion map in the reports.
$$($(1)_STAMPS)/grt.$$($(1)_GRT_HASH).stamp: $$($(1)_STAMPS)/cts.$$($(1)_CTS_HASH).stamp
	@echo "grt-$(1): global routing"
	$$(call clear_stamps,$(1),grt route final views scan equiv signoff)
	$$(call run_stages,$(1),do-5_1_grt)
	$$(call run_stage_report,$(1),5_1_grt)
	$$(call check_overflow,$(1))
	touch $$@

# Route in detail and place the filler cells
# A route with violations stops here, with their places in the reports.
$$($(1)_STAMPS)/route.$$($(1)_ROUTE_HASH).stamp: $$($(1)_STAMPS)/grt.$$($(1)_GRT_HASH).stamp
	@echo "route-$(1): detailed routing and filler cells"
	$$(call clear_stamps,$(1),route final views scan equiv signoff)
	$$(call run_stages,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$$(call check_router_drc,$(1))
	touch $$@

# Write the final database, DEF, netlist and GDS, and report on extracted wires
# The DEF is written by the router before extraction. The GDS is merged with the platform's layer map.
$$($(1)_STAMPS)/final.$$($(1)_FINAL_HASH).stamp: $$($(1)_STAMPS)/route.$$($(1)_ROUTE_HASH).stamp
	@echo "final-$(1): final database, DEF, GDS and reports"
	$$(call clear_stamps,$(1),final views scan equiv signoff)
	$$(call run_stages,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$$(call run_stages,$(1),do-gds)
	cp $$(call flow_results,$(1))/6_final.def $(BUILD)/$(1)/$(1)_final.def
	cp $$(call flow_results,$(1))/6_final.gds $(BUILD)/$(1)/$(1)_final.gds
	cp $$(call flow_results,$(1))/6_final.v $(BUILD)/$(1)/$(1)_final.v
	cp $$(call flow_results,$(1))/scan_chains.txt $(BUILD)/$(1)/$(1)_final_chains.txt
	$$(call run_stage_report,$(1),6_final)
	$$(call run_image,$(1),$(BUILD)/$(1)/$(1)_final.def,$(BUILD)/$(1)/$(1)_routed.png)
	touch $$@

# Write the views of the routed design for the top
# LEF abstract, slow and fast Liberty, each corner in a session of its own, GDS and netlist. The timing views
# read the final layout extracted as sign-off extracts it, since on the router's own parasitics the partition's
# views were up to 14 ps optimistic in setup and 47 ps in hold against flat timing.
$$($(1)_STAMPS)/views.$$($(1)_VIEWS_HASH).stamp: export VIEW_SPEF = $(BUILD)/$(1)/views_rcx.spef
$$($(1)_STAMPS)/views.$$($(1)_VIEWS_HASH).stamp: $$($(1)_STAMPS)/final.$$($(1)_FINAL_HASH).stamp
	@echo "views-$(1): abstract, timing views, GDS and netlist of the routed design"
	rm -f $$($(1)_STAMPS)/views.*.stamp
	$$(call rcx_extract,$$(call flow_results,$(1))/6_final.def,$$(if $$(filter rtm_top,$(1)),$$(PARTITION_VIEWS)/rtm_part.lef,$$(call macro_lefs,$(1))),$$(VIEW_SPEF)) \
	  > $(BUILD)/$(1)/views_rcx.log 2>&1 || { tail -5 $(BUILD)/$(1)/views_rcx.log; exit 1; }
	$$(call run_views,$(1),6_final,$(BUILD)/$(1)/views)
	cp $(BUILD)/$(1)/$(1)_final.gds $(BUILD)/$(1)/views/$(1).gds
	cp $(BUILD)/$(1)/$(1)_final.v $(BUILD)/$(1)/views/$(1).v
	touch $$@

# Write the abstract and the slow and fast timing views of the placed design
# These let the top start its floorplan before the partition is routed. They have no clock tree, so the top
# must not balance to them.
$$($(1)_STAMPS)/placed_views.$$($(1)_PLACED_VIEWS_HASH).stamp: $$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH).stamp
	@echo "placed-views-$(1): abstract and timing views of the placed design"
	rm -f $$($(1)_STAMPS)/placed_views.*.stamp
	$$(call run_views,$(1),3_place,$(BUILD)/$(1)/views_placed)
	touch $$@

# Shift a pattern through every scan chain of the final netlist
$$($(1)_STAMPS)/scan.$$($(1)_SCAN_HASH).stamp: $$($(1)_STAMPS)/final.$$($(1)_FINAL_HASH).stamp
	@echo "scan-$(1): scan shift through every chain of $(1)_final.v"
	rm -f $$($(1)_STAMPS)/scan.*.stamp
	$$(call run_scan_shift,$(1),$(BUILD)/$(1)/$(1)_final.v,$(BUILD)/$(1)/$(1)_final_chains.txt,$(BUILD)/$(1)/scan)
	touch $$@

# Check constraints and taps on the placed design
$$($(1)_STAMPS)/early.$$($(1)_EARLY_HASH).stamp: $$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH).stamp
	@echo "early-$(1): sign-off's early checks on $$($(1)_PLACED)"
	rm -f $$($(1)_STAMPS)/early.*.stamp
	signoff run $$($(1)_SIGNOFF) --early $$($(1)_PLACED) --out $(BUILD)/$(1)/signoff_early -j $$(THREADS)
	touch $$@

# Hold the finished design to the floorplan and scan targets
floorplan-$(1): $$($(1)_STAMPS)/final.$$($(1)_FINAL_HASH).stamp
	$$(call run_floorplan_check,$(1),$(BUILD)/$(1)/$(1)_final.def)

# Run the whole sign-off on the routed design
# A whole run takes much memory, so it waits for SIGNOFF_MEMORY_GB of free memory and runs one at a time.
$$($(1)_STAMPS)/signoff.$$($(1)_SIGNOFF_HASH).stamp: $$($(1)_STAMPS)/final.$$($(1)_FINAL_HASH).stamp
	@echo "signoff-$(1): whole sign-off of $(1)_final.def and $(1)_final.gds"
	$$(call clear_stamps,$(1),signoff)
	@available=$$$$(awk '/^MemAvailable/ {print int($$$$2 / 1048576)}' /proc/meminfo); \
	  if [ $$$$available -lt $(SIGNOFF_MEMORY_GB) ]; then \
	    echo "signoff-$(1): $$$$available GB free, under $(SIGNOFF_MEMORY_GB) GB"; exit 1; fi
	flock $(BUILD)/signoff.lock \
	  signoff run $$($(1)_SIGNOFF) --out $(BUILD)/$(1)/signoff_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	touch $$@

# Check the design description, run the testbench and draw its mutants
bench-$(1):
	signoff run $$($(1)_SIGNOFF) --only $(BENCH_CHECKS) --out $(BUILD)/$(1)/signoff_bench -j $$(THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top's testbench and mutants
# The top has its own layout rules, but its testbench check is the same as a level's.
.PHONY: bench-rtm_top
bench-rtm_top:
	signoff run signoff/rtm_top.toml --only $(BENCH_CHECKS) --out $(BUILD)/rtm_top/signoff_bench -j $(THREADS)

# Equivalence of the last netlist with the RTL
# Scan is compared in functional mode, with scan_en and test_mode held at 0 and the scan outputs left out.
# Macros and hardened blocks are compared at their pins. A level can name another netlist, so that a
# damaged copy can be seen to fail.
define equiv_rules
$(1)_EQ_NETLIST       ?= $(BUILD)/$(1)/$(1)_final.v
$(1)_EQ_LIBS          ?= $$(call macro_libs,$(1))
$(1)_EQ_BOXES         ?=
$(1)_EQ_CLOCKS        ?= clk_core
$(1)_EQ_CONSTANTS     ?= scan_en: 0, test_mode: 0
$(1)_EQ_REMOVED_PORTS ?= scan_out
$(1)_EQ_DIR           ?= $(BUILD)/$(1)/equiv
$(1)_EQ_HASH := $$(call content_hash,$$($(1)_RTL) $$($(1)_EQ_LIBS) tools/checks.mk scripts/netlist_without_ports.tcl,\
  $$($(1)_EQ_NETLIST) $$($(1)_EQ_BOXES) $$($(1)_EQ_CLOCKS) $$($(1)_EQ_CONSTANTS) $$($(1)_EQ_REMOVED_PORTS) \
  $$($(1)_FINAL_HASH) $$(TOOL_VERSIONS))

.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/stamps/equiv.$$($(1)_EQ_HASH).stamp
$(BUILD)/$(1)/stamps/equiv.$$($(1)_EQ_HASH).stamp: $$(if $$(filter $(1),$$(LEVELS)),$$($(1)_STAMPS)/final.$$($(1)_FINAL_HASH).stamp)
	@echo "equiv-$(1): $$(notdir $$($(1)_EQ_NETLIST)) against the RTL"
	rm -f $(BUILD)/$(1)/stamps/equiv.*.stamp
	$$(call run_equivalence,$(1),$$(abspath $$($(1)_EQ_NETLIST)),$$($(1)_EQ_DIR))
	mkdir -p $(BUILD)/$(1)/stamps
	touch $$@
endef

# The top compares its partitions as boxes, through their Liberty.
rtm_top_EQ_LIBS  ?= $(BUILD)/rtm_part/views/rtm_part_slow.lib
rtm_top_EQ_BOXES ?= rtm_part
rtm_top_EQ_CLOCKS ?= clk_core clk_ring
$(foreach level,$(LEVELS) $(if $(rtm_top_TOP),rtm_top),$(eval $(call equiv_rules,$(level))))

# Targets for LEVEL
.PHONY: synth place cts grt route final views placed-views scan equiv early floorplan bench
synth: synth-$(LEVEL)
place: place-$(LEVEL)
cts: cts-$(LEVEL)
grt: grt-$(LEVEL)
route: route-$(LEVEL)
final: final-$(LEVEL)
views: views-$(LEVEL)
placed-views: placed-views-$(LEVEL)
scan: scan-$(LEVEL)
equiv: equiv-$(LEVEL)
early: early-$(LEVEL)
floorplan: floorplan-$(LEVEL)
bench: bench-$(LEVEL)

# Continuous integration
# Every level is placed, routed and proved as far as the flow goes, held to its floorplan targets and checked
# early. make ci runs three jobs at a time, each with its threads pinned, 15 in all. The top's testbench and
# mutants take CI_BENCH_THREADS. The partition's flow and then the top's flow and checks take at most THREADS,
# one step at a time, since the top needs the partition's views. The partition's testbench and then its checks
# take CI_CHECK_THREADS. Each job's output is printed whole when the job ends.
CI_JOBS          = 3
CI_BENCH_THREADS = 6
CI_CHECK_THREADS = 3

# Run the jobs of make ci side by side and every nested make one goal at a time
# The flow's own make takes its goals in the order given, and a stage fails when the next one starts beside it.
# A failed job of make ci stops only the jobs that need it, so that one run reports every failure, but a nested
# make stops at its first failure, as it would alone.
ifeq ($(MAKECMDGOALS),ci)
MAKEFLAGS += --jobs=$(CI_JOBS) --output-sync=target --keep-going
MAKE      += --eval=.NOTPARALLEL: --no-keep-going
endif

.PHONY: ci
ci: $(foreach level,$(LEVELS),ci-$(level)) bench-rtm_top

# A level's checks
# The flow gate names no prerequisites, so it runs once the checks on the final database have passed.
define ci_rules
.PHONY: ci-$(1)
ci-$(1): bench-$(1) early-$(1) floorplan-$(1) route-$(1) scan-$(1) equiv-$(1)
	$$(MAKE) --no-print-directory flow-gate-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_rules,$(level))))

# Pin the threads of the checks and hold them back until the testbench and the views are done
# Make gives a free slot to the first job that is ready, so a check that waited on the flow alone could take the
# flow's slot and delay the top. The thread counts are private, because a stage that a check needs must still
# run with THREADS, which its hash holds.
define ci_check_slots
bench-$(1) $$($(1)_STAMPS)/early.$$($(1)_EARLY_HASH).stamp $$($(1)_STAMPS)/scan.$$($(1)_SCAN_HASH).stamp \
  $$($(1)_STAMPS)/equiv.$$($(1)_EQ_HASH).stamp: private THREADS = $(CI_CHECK_THREADS)
$$($(1)_STAMPS)/early.$$($(1)_EARLY_HASH).stamp $$($(1)_STAMPS)/scan.$$($(1)_SCAN_HASH).stamp \
  $$($(1)_STAMPS)/equiv.$$($(1)_EQ_HASH).stamp floorplan-$(1): | bench-$(1) views-$(1)
endef
ifeq ($(MAKECMDGOALS),ci)
bench-rtm_top: private THREADS = $(CI_BENCH_THREADS)
$(foreach level,$(LEVELS),$(eval $(call ci_check_slots,$(level))))
endif

# Release sign-off
# Every level is built from the committed files to GDS and signed off whole, then the project's own checks run
# on the final data. Each step runs even when one before it fails, and the target fails if any did.
SIGNOFF_STEPS = signoff-rtm_part views-rtm_part signoff-rtm_top scan-rtm_part scan-shift-top power-cycle-netlist \
  power-lost-rail release-proof flow-gate upf-check project-checks
# Four-state lost-rail runs of the RTL, which require every top register known after each flush
.PHONY: power-lost-rail
power-lost-rail:
	$(MAKE) --no-print-directory -f mk/bench.mk power-lost-rail BENCH_DIR=$(CHECKS)/power_lost_rail

# Pay-back runs of the testbench, outside sign-off
.PHONY: bench-payback
bench-payback:
	$(MAKE) --no-print-directory -f mk/bench.mk bench-payback BENCH_DIR=$(BUILD)/bench_payback

.PHONY: signoff
signoff:
	@status=0; \
	for target in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$target"; $(MAKE) --no-print-directory $$target || { status=1; echo "signoff: $$target FAILED"; }; done; \
	exit $$status
