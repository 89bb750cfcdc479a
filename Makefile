# Mandovi-RTM

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD        := $(PROJECT_ROOT)/build
LEVEL        ?= rtm_part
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
#   NAME_FLOW        every other file that the flow reads (hooks, floorplan, pins, grid)
#   NAME_SIGNOFF     sign-off configuration
#   NAME_PARAMETERS  top parameters as name=value, for trial synthesis only (empty: the RTL's defaults)
#   NAME_SYNTH_DIR   folder of the synthesized netlist (default build/NAME/synth)
include tools/flow.mk
include flow/rtm_part/part.mk
include $(wildcard flow/rtm_top/top.mk)

# Content hashes
# A stage runs again when the content of its inputs changes, whatever their dates, because build/ outlives
# the checkout. Each stage leaves a stamp named by the hash of its inputs, its settings and the tools.
content_hash = $(firstword $(shell { cat $(1); echo '$(strip $(2))'; } | sha256sum))

define level_rules
$(1)_SYNTH_DIR ?= $(BUILD)/$(1)/synth
$(1)_NETLIST   := $$($(1)_SYNTH_DIR)/$(1).v
$(1)_STAMPS    := $(BUILD)/$(1)/stamps
$(1)_PLACED    := $(BUILD)/$(1)/$(1)_placed.def

$(1)_SYNTH_HASH := $$(call content_hash,$$($(1)_RTL) $$($(1)_SDC) $$(call macro_libs,$(1)) tools/synth.tcl tools/flow.mk,\
  $$($(1)_TOP) $$($(1)_PARAMETERS) $$($(1)_MACROS) $$(SYNTH_OPTIONS) $$(TOOL_VERSIONS))
$(1)_PLACE_HASH := $$(call content_hash,$$($(1)_CONFIG) $$($(1)_FLOW) $$($(1)_SDC) $$(call macro_lefs,$(1)) tools/flow.mk,\
  $$($(1)_SYNTH_HASH) $$(FLOW_OPTIONS) $$(TOOL_VERSIONS))
$(1)_VIEWS_HASH := $$(call content_hash,flow/common/write_views.tcl,$$($(1)_PLACE_HASH))
$(1)_EARLY_HASH := $$(call content_hash,$$($(1)_SIGNOFF) $$(wildcard signoff/$(1).limits.toml) \
  $$(wildcard designs/$(1).json) $$(wildcard constraints/$(1)_*.sdc),$$($(1)_PLACE_HASH))

.PHONY: synth-$(1) place-$(1) views-$(1) early-$(1) floorplan-$(1) bench-$(1) ci-$(1)
synth-$(1): $$($(1)_SYNTH_DIR)/synth.$$($(1)_SYNTH_HASH).stamp
place-$(1): $$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH).stamp
views-$(1): $$($(1)_STAMPS)/views.$$($(1)_VIEWS_HASH).stamp
early-$(1): $$($(1)_STAMPS)/early.$$($(1)_EARLY_HASH).stamp
ci-$(1): bench-$(1) early-$(1) floorplan-$(1)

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
	rm -f $$($(1)_STAMPS)/place.*.stamp $$($(1)_STAMPS)/early.*.stamp
	$$(call run_place,$(1))
	$$(call run_stage_def,$(1),3_place)
	cp $$(call flow_results,$(1))/3_place.odb.def $$($(1)_PLACED)
	$$(call run_report,$(1),3_place)
	$$(call run_image,$(1),$$($(1)_PLACED),$(BUILD)/$(1)/$(1)_placed.png)
	mkdir -p $$($(1)_STAMPS)
	touch $$@

# Write the abstract and the slow and fast timing views of the placed design
# These let the top start its floorplan. They have no clock tree yet, so the top must not balance to them.
$$($(1)_STAMPS)/views.$$($(1)_VIEWS_HASH).stamp: $$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH).stamp
	@echo "views-$(1): abstract and timing views of the placed design"
	rm -f $$($(1)_STAMPS)/views.*.stamp
	$$(call run_views,$(1),3_place,$(BUILD)/$(1)/views)
	touch $$@

# Check constraints and taps on the placed design
$$($(1)_STAMPS)/early.$$($(1)_EARLY_HASH).stamp: $$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH).stamp
	@echo "early-$(1): sign-off's early checks on $$($(1)_PLACED)"
	rm -f $$($(1)_STAMPS)/early.*.stamp
	signoff run $$($(1)_SIGNOFF) --early $$($(1)_PLACED) --out $(BUILD)/$(1)/signoff_early -j $(THREADS)
	touch $$@

# Hold the placed design to the floorplan and scan targets
floorplan-$(1): $$($(1)_STAMPS)/place.$$($(1)_PLACE_HASH).stamp
	$$(call run_floorplan_check,$(1),$$($(1)_PLACED))

# Check the design description and run the testbench
bench-$(1):
	signoff run $$($(1)_SIGNOFF) --only lock,design,bench --out $(BUILD)/$(1)/signoff_bench -j $(THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Targets for LEVEL
.PHONY: synth place views early floorplan bench
synth: synth-$(LEVEL)
place: place-$(LEVEL)
views: views-$(LEVEL)
early: early-$(LEVEL)
floorplan: floorplan-$(LEVEL)
bench: bench-$(LEVEL)

# Continuous integration
# Every level is placed as far as the flow goes, held to its floorplan targets and checked early.
.PHONY: ci
ci: $(foreach level,$(LEVELS),ci-$(level))
