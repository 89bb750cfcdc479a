# Supply intent check

# Rules here must not take over the Makefile's default goal
upf_default_goal := $(.DEFAULT_GOAL)

UPF_CHECK_DIR     ?= $(BUILD)/upf_check
UPF_CHECK_PENDING ?= $(PROJECT_ROOT)/signoff/pending

# Each input is the top's own unless named on the command line, so that a damaged copy can be seen to fail.
upf_check_input = $(abspath $(or $(UPF_CHECK_$(1)),$(2)))

# Read the top's power intent in the router over its final database, and hold it to the design
# The router reads upf/rtm_top.upf, and its own rendering of what it read is checked against the database:
# domains against the cells' supply pins, supply ports and nets against the design's, isolation strategies
# against the clamp cells and their enables, and the switched outputs against their clamps. It reads the routed
# results in place, so it runs after gds-rtm_top, and lists every fault in UPF_CHECK_DIR/CHECK.rpt. A failed
# check passes only while signoff/pending lists it as upf_check/rtm_top/CHECK.
# Seen to fail on damaged copies. The intent as first written, which mapped only the RVT clamp, failed
# strategies on the 40 LVT and SLVT clamps that repair had put in. VDD_RM's net renamed VDD_SW failed supplies
# and domains, the strategy of u_part_3 left out failed strategies (its clamps listed by none), and each slice's
# signal given to the next partition failed strategies on every clamp's enable. A use_interface_cell on a domain
# that does not exist failed read on the router's warnings. On a copy of the database with one clamp's VDD pin
# moved to VDD_RM, domains and strategies failed. A missing intent or database failed every check as unable to
# run. The crossings miss passed with upf_check/rtm_top/crossings on a copy of the pending list, and a row for
# domains, which passes, failed.
.PHONY: upf-check
upf-check: THREADS = $(CHECK_THREADS)
upf-check:
	@mkdir -p $(UPF_CHECK_DIR)
	@echo "upf-check: $(call upf_check_input,UPF,upf/rtm_top.upf) against the final database of rtm_top"
	@env UPF_CHECK_LEVEL=rtm_top \
	  UPF_CHECK_UPF=$(call upf_check_input,UPF,upf/rtm_top.upf) \
	  UPF_CHECK_ODB=$(call upf_check_input,ODB,$(call flow_results,rtm_top)/6_final.odb) \
	  UPF_CHECK_PENDING=$(abspath $(UPF_CHECK_PENDING)) \
	  UPF_CHECK_OUT=$(UPF_CHECK_DIR) \
	  $(call flow_make,rtm_top) run WORK_HOME=$(UPF_CHECK_DIR) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/scripts/upf_check.tcl RUN_LOG_NAME_STEM=upf_check \
	    < /dev/null > $(UPF_CHECK_DIR)/upf_check.log 2>&1; \
	  status=$$?; \
	  grep '^upf_check:' $(UPF_CHECK_DIR)/upf_check.log; \
	  grep -q '^upf_check: rtm_top [0-9]* checks' $(UPF_CHECK_DIR)/upf_check.log \
	    || { echo "upf-check: FAIL, no verdict, see $(UPF_CHECK_DIR)/upf_check.log"; exit 1; }; \
	  exit $$status

.DEFAULT_GOAL := $(upf_default_goal)
