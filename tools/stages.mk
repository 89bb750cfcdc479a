# Commands of the stages after placement

# run_stages LEVEL TARGETS
# Runs the flow's own targets for later stages on the saved database of the stage before.
define run_stages
	$(call flow_make,$(1)) $(2)
endef

# run_stage_report LEVEL STAGE
define run_stage_report
	$(call flow_make,$(1)) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=$(2)_timing REPORT_STAGE=$(2) > /dev/null
	grep -E '^(worst slack|tns) (max|min)|^Design area' $(BUILD)/$(1)/logs/asap7/$($(1)_TOP)/base/$(2)_timing.log
endef

# check_overflow LEVEL
# Every global route, the first and those after repair, must end without overflow.
define check_overflow
	awk '/^Total / {routes++; overflow = $$NF} END {if (routes == 0) {print "grt: no congestion report"; exit 1} \
	  print "grt: " routes " congestion reports, last total overflow " overflow; exit overflow != 0}' \
	  $(BUILD)/$(1)/logs/asap7/$($(1)_TOP)/base/5_1_grt.log
	grep -E 'GRT-9011|GRT-0018' $(BUILD)/$(1)/logs/asap7/$($(1)_TOP)/base/5_1_grt.log
endef

# check_router_drc LEVEL [LOG_STEM]
# The log is the detailed route's (5_2_route) unless a stage's own is named.
define check_router_drc
	awk '/Number of violations =/ {found = 1; count = $$NF + 0} END {if (!found) {print "route: no violation count"; exit 1} \
	  print "route: " count " router violations"; exit count != 0}' \
	  $(BUILD)/$(1)/logs/asap7/$($(1)_TOP)/base/$(or $(2),5_2_route).log
endef
