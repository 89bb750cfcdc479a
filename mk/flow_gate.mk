# Flow gate after detailed routing

include tools/project_checks.mk

# Rules here must not take over the Makefile's default goal
flow_gate_default_goal := $(.DEFAULT_GOAL)

FLOW_GATE_DIR     ?= $(BUILD)/flowgate
FLOW_GATE_PENDING ?= $(PROJECT_ROOT)/signoff/pending
FLOW_GATE_LEVELS   = $(LEVELS) $(if $(rtm_top_TOP),rtm_top)

# Each input is the level's own unless named on the command line, so that a damaged copy can be seen to fail.
flow_gate_input = $(or $(FLOW_GATE_$(2)),$(3))

# Check a level's final database in the router's timing session, with the flow's corners and settings
# The session runs under the flow's make in a work folder of its own and reads the routed results in place,
# so it runs after final-rtm_part and gds-rtm_top. A failed check passes only while signoff/pending lists it
# as flow_gate/LEVEL/CHECK, where * may stand for any part.
# Seen to fail on copies of the partition's final results. Constraints without the stat_* output delays failed
# unconstrained (6 endpoints), and a false path to a pin that does not exist or to a name that nothing has
# failed unmatched_sdc. A period of 890 ps failed setup (-9.1 ps at slow), and a hold uncertainty of 20 ps
# failed hold (-3.0 ps at fast). A tracker macro moved 10 nm west, 8 nm south, onto its neighbour or 1.08 um
# east past the core's edge, or left unplaced, failed macros. A disconnected VSS pin and a stray VDD_RM shape
# failed supply, and a destroyed wire failed unrouted. A cell moved by two sites failed router_drc (12
# violations in the final layout), as did a route log whose last count was 4 and a report with two entries.
# A missing parasitics file or route log failed the checks that read it, and a pending row for a check that
# passes failed too. The setup miss passed with flow_gate/rtm_part/setup on the pending list. On a copy of the
# top's routed database, u_part_3 moved 10 nm west failed macros (off the site grid, 385 pins off their tracks)
# and router_drc, though not unrouted.
define flow_gate_rules
.PHONY: flow-gate-$(1)
flow-gate-$(1): THREADS = $(CHECK_THREADS)
flow-gate-$(1):
	@mkdir -p $(FLOW_GATE_DIR)/$(1)
	@echo "flow-gate-$(1): checking the final database of $(1)"
	@env FLOW_GATE_LEVEL=$(1) \
	  FLOW_GATE_ODB=$(call flow_gate_input,$(1),ODB,$(call flow_results,$(1))/6_final.odb) \
	  FLOW_GATE_SPEF=$(call flow_gate_input,$(1),SPEF,$(call flow_results,$(1))/6_final.spef) \
	  FLOW_GATE_SDC=$(call flow_gate_input,$(1),SDC,$(abspath $($(1)_SDC))) \
	  FLOW_GATE_ROUTE_LOG=$(call flow_gate_input,$(1),ROUTE_LOG,$(BUILD)/$(1)/logs/asap7/$($(1)_TOP)/base/5_2_route.log) \
	  FLOW_GATE_DRC_REPORT=$(call flow_gate_input,$(1),DRC_REPORT,$(BUILD)/$(1)/reports/asap7/$($(1)_TOP)/base/5_route_drc.rpt) \
	  FLOW_GATE_PENDING=$(FLOW_GATE_PENDING) \
	  FLOW_GATE_OUT=$(FLOW_GATE_DIR)/$(1) \
	  FLOW_GATE_SDC_MESSAGES='$(FLOW_GATE_SDC_MESSAGES)' \
	  FLOW_GATE_UNCONSTRAINED='$(FLOW_GATE_UNCONSTRAINED)' \
	  FLOW_GATE_DRC_COUNT='$(FLOW_GATE_DRC_COUNT)' \
	  FLOW_GATE_DRC_ENTRY='$(FLOW_GATE_DRC_ENTRY)' \
	  $$(call flow_make,$(1)) run WORK_HOME=$(FLOW_GATE_DIR)/$(1) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/scripts/flow_gate.tcl RUN_LOG_NAME_STEM=flow_gate \
	    > $(FLOW_GATE_DIR)/$(1)/flow_gate.log 2>&1; \
	  status=$$$$?; \
	  grep '^flow_gate:' $(FLOW_GATE_DIR)/$(1)/flow_gate.log; \
	  grep -q '^flow_gate: $(1) [0-9]* checks' $(FLOW_GATE_DIR)/$(1)/flow_gate.log \
	    || { echo "flow-gate-$(1): FAIL, no verdict, see $(FLOW_GATE_DIR)/$(1)/flow_gate.log"; exit 1; }; \
	  exit $$$$status
endef
$(foreach level,$(FLOW_GATE_LEVELS),$(eval $(call flow_gate_rules,$(level))))

# Both levels, each checked even when the other fails
.PHONY: flow-gate
flow-gate:
	@status=0; \
	for level in $(FLOW_GATE_LEVELS); do \
	  $(MAKE) --no-print-directory flow-gate-$$level || status=1; done; \
	exit $$status

.DEFAULT_GOAL := $(flow_gate_default_goal)
