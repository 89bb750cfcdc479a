# Flow gate after detailed routing

include tools/project_checks.mk

# Rules here must not take over the Makefile's default goal
flow_gate_default_goal := $(.DEFAULT_GOAL)

FLOW_GATE_DIR     ?= $(BUILD)/flowgate
FLOW_GATE_PENDING ?= $(PROJECT_ROOT)/signoff/pending
FLOW_GATE_LEVELS   = $(LEVELS) $(if $(rtm_top_TOP),rtm_top)

# Each input is the level's own unless named on the command line, so that a damaged copy can be seen to fail.
# The parasitics are extracted from the level's final DEF as sign-off extracts them (mk/rcx.mk), unless
# FLOW_GATE_SPEF names a file: the router's own extraction read the top's failing clk_ring hold link at
# +10.3 ps, where sign-off read -1.9 ps, so a gate on it could not see that miss.
# FLOW_GATE_SIGNOFF names another sign-off configuration, whose [[mode]] entries are read in place of the level's.
flow_gate_input = $(or $(FLOW_GATE_$(2)),$(3))

# Check a level's final database in the router's timing session, with the flow's corners and settings
# The sessions run under the flow's make in work folders of their own and read the routed results in place,
# so they run after final-rtm_part and gds-rtm_top. Each [[mode]] of the level's sign-off configuration is
# timed in a session of its own, with its SDC files and variables, and the first mode's session also checks
# the layout. A failed check passes only while signoff/pending lists it as flow_gate/LEVEL/CHECK, or
# flow_gate/LEVEL/CHECK/MODE for the constraints' checks, where * may stand for any part.
# Seen to fail on copies of the partition's final results. Constraints without the stat_* output delays failed
# unconstrained (6 endpoints), and a false path to a pin that does not exist or to a name that nothing has
# failed unmatched_sdc. A period of 890 ps failed setup (-9.1 ps at slow), and a hold uncertainty of 20 ps
# failed hold (-3.0 ps at fast). A tracker macro moved 10 nm west, 8 nm south, onto its neighbour or 1.08 um
# east past the core's edge, or left unplaced, failed macros. A disconnected VSS pin and a stray VDD_RM shape
# failed supply, and a destroyed wire failed unrouted. A cell moved by two sites failed router_drc (12
# violations in the final layout), as did a route log whose last count was 4 and a report with two entries.
# A missing parasitics file or route log failed the checks that read it, and a pending row for a check that
# passes failed too. The setup miss passed while the pending list named it. On a copy of the
# top's routed database, u_part_3 moved 10 nm west failed macros (off the site grid, 385 pins off their tracks)
# and router_drc, though not unrouted.
# Each mode was seen to fail on copies of the constraints, named through FLOW_GATE_SIGNOFF. The top's shift mode
# with a period of 600 ps, written in its SDC or given as a mode variable, failed setup/shift (-284.9 ps at
# slow). Its rm_off mode with the clamps' case analysis on a pin name that nothing has failed
# unmatched_sdc/rm_off. A partition shift SDC with an unclosed bracket, and a shift mode naming a missing SDC,
# failed all four checks of that mode as unable to run, and a mode without an SDC stopped before any session.
# The shift setup miss passed as pending with flow_gate/rtm_top/setup/shift listed, and the same row failed
# once the mode met setup again.
flow_gate_lefs = $(if $(filter rtm_top,$(1)),$(PARTITION_VIEWS)/rtm_part.lef,$(call macro_lefs,$(1)))

define flow_gate_rules
.PHONY: flow-gate-$(1)
flow-gate-$(1): THREADS = $(CHECK_THREADS)
flow-gate-$(1):
	@mkdir -p $(FLOW_GATE_DIR)/$(1)
	@echo "flow-gate-$(1): checking the final database of $(1) in every mode of $(abspath $(call flow_gate_input,$(1),SIGNOFF,$($(1)_SIGNOFF)))"
	@python3 $(PROJECT_ROOT)/scripts/flow_gate_modes.py $(abspath $(call flow_gate_input,$(1),SIGNOFF,$($(1)_SIGNOFF))) \
	  $(PROJECT_ROOT) > $(FLOW_GATE_DIR)/$(1)/modes.tsv \
	  || { echo "flow-gate-$(1): FAIL, the modes were not read"; exit 1; }
	@$(if $(FLOW_GATE_SPEF),echo "flow-gate-$(1): parasitics from $(FLOW_GATE_SPEF)",\
	  echo "flow-gate-$(1): extracting $(call flow_gate_input,$(1),DEF,$(call flow_results,$(1))/6_final.def) as sign-off does"; \
	  rm -f $(FLOW_GATE_DIR)/$(1)/rcx.spef; \
	  $(call rcx_extract,$(call flow_gate_input,$(1),DEF,$(call flow_results,$(1))/6_final.def),$(call flow_gate_lefs,$(1)),$(FLOW_GATE_DIR)/$(1)/rcx.spef) \
	    > $(FLOW_GATE_DIR)/$(1)/extract.log 2>&1 \
	    || { tail -5 $(FLOW_GATE_DIR)/$(1)/extract.log; echo "flow-gate-$(1): FAIL, the final design was not extracted"; exit 1; })
	@status=0; layout=1; tab=$$$$(printf '\t'); \
	while IFS="$$$$tab" read -r mode sdc vars; do \
	  log=$(FLOW_GATE_DIR)/$(1)/$$$$mode/flow_gate.log; \
	  mkdir -p $(FLOW_GATE_DIR)/$(1)/$$$$mode; \
	  env FLOW_GATE_LEVEL=$(1) FLOW_GATE_MODE=$$$$mode FLOW_GATE_SDC="$$$$sdc" FLOW_GATE_VARS="$$$$vars" \
	    FLOW_GATE_LAYOUT=$$$$layout \
	    FLOW_GATE_ODB=$(call flow_gate_input,$(1),ODB,$(call flow_results,$(1))/6_final.odb) \
	    FLOW_GATE_SPEF=$(call flow_gate_input,$(1),SPEF,$(FLOW_GATE_DIR)/$(1)/rcx.spef) \
	    FLOW_GATE_ROUTE_LOG=$(call flow_gate_input,$(1),ROUTE_LOG,$(BUILD)/$(1)/logs/asap7/$($(1)_TOP)/base/5_2_route.log) \
	    FLOW_GATE_DRC_REPORT=$(call flow_gate_input,$(1),DRC_REPORT,$(BUILD)/$(1)/reports/asap7/$($(1)_TOP)/base/5_route_drc.rpt) \
	    FLOW_GATE_PENDING=$(FLOW_GATE_PENDING) \
	    FLOW_GATE_OUT=$(FLOW_GATE_DIR)/$(1)/$$$$mode \
	    FLOW_GATE_SDC_MESSAGES='$(FLOW_GATE_SDC_MESSAGES)' \
	    FLOW_GATE_UNCONSTRAINED='$(FLOW_GATE_UNCONSTRAINED)' \
	    FLOW_GATE_DRC_COUNT='$(FLOW_GATE_DRC_COUNT)' \
	    FLOW_GATE_DRC_ENTRY='$(FLOW_GATE_DRC_ENTRY)' \
	    $$(call flow_make,$(1)) run WORK_HOME=$(FLOW_GATE_DIR)/$(1)/$$$$mode \
	      RUN_SCRIPT=$(PROJECT_ROOT)/scripts/flow_gate.tcl RUN_LOG_NAME_STEM=flow_gate \
	      < /dev/null > $$$$log 2>&1 || status=1; \
	  grep '^flow_gate:' $$$$log; \
	  grep -q "^flow_gate: $(1) $$$$mode [0-9]* checks" $$$$log \
	    || { echo "flow-gate-$(1): FAIL, no verdict in mode $$$$mode, see $$$$log"; status=1; }; \
	  layout=0; \
	done < $(FLOW_GATE_DIR)/$(1)/modes.tsv; \
	[ $$$$layout = 0 ] || { echo "flow-gate-$(1): FAIL, no mode was checked"; status=1; }; \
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
