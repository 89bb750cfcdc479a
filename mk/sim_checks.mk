# Simulations of the final netlists
#
#   make scan-shift-top            scan shift through the top's nine chains
#   make power-cycle-netlist       power-cycle bench on the top and partition netlists
#
# Both also run alone with make -f mk/sim_checks.mk from the project's root.

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD        := $(PROJECT_ROOT)/build
include $(PROJECT_ROOT)/tools/flow.mk
include $(PROJECT_ROOT)/tools/checks.mk
endif

# Rules here must not take over the Makefile's default goal
sim_checks_default_goal := $(.DEFAULT_GOAL)

SIM_CHECKS_DIR   ?= $(BUILD)/checks
SIM_TOP_NETLIST  ?= $(BUILD)/rtm_top/rtm_top_final.v
SIM_PART_NETLIST ?= $(BUILD)/rtm_part/rtm_part_final.v
SIM_TOP_CHAINS   ?= $(BUILD)/rtm_top/rtm_top_final_chains.txt
SIM_PART_CHAINS  ?= $(BUILD)/rtm_part/rtm_part_final_chains.txt

# Shift a random pattern through every chain of the top, with test_mode and scan_en at 1
# A chain's length is its own top flops plus the partitions' chain of the same number. While shifting,
# reg_rm_on and every clamp enable must stay at 1, and each iso_q and rm_on_q register must take both values.
# Seen to fail on copies of the top netlist: with partition 1's scan_in[0] tied to 0 (chain 0, 148 of 256 bits
# wrong), with 0 in place of test_mode at the gate of reg_rm_on (201 changes with reg_rm_on not 1, every chain
# right), and with 0 there and at the gate of partition 3's clamp enable (668 changes of each, chains 0 to 7
# wrong).
.PHONY: scan-shift-top
scan-shift-top:
	@echo "scan-shift-top: $(notdir $(SIM_TOP_NETLIST)) with $(notdir $(SIM_PART_NETLIST))"
	$(call run_scan_shift,rtm_top,$(SIM_TOP_NETLIST),$(SIM_TOP_CHAINS),$(SIM_CHECKS_DIR)/scan_top,$(SIM_PART_NETLIST),$(SIM_PART_CHAINS))

# Run the power_cycle test of the testbench on the final netlists
# Every partition output is forced unknown while VDD_RM is off. No flop of the top that has once been known
# and no top output may go unknown, and the workload after power-up must match the model. The first run
# starts every flop unknown, which leaves storage that is never written unjudged (release 1.0's 2,400 FIFO
# tail flops), so a second run starts the flops at 0 and requires all of them to stay known. Both runs were
# seen to fail on a copy of the top netlist whose clamp on partition 0's tok_req had its enable tied to 1
# (tok_req_q, the request pipe and the allocator's request register went unknown while the rail was off).
# A third run takes power_timeout, whose rail is lost while live. There a port's ref_ pins and the flops
# may be unknown from the fall of reg_rm_good until the flush has ended, 10 cycles after the last port's
# partition reset first acts, and every flop must be known again from then on. The stations' status
# snapshots stay allowed from the flush's end until 16 clk_ring cycles later, when a snapshot taken after it
# has reached the ring side. scan_out[k] is allowed unknown exactly when the last flop of top chain k is,
# found in the netlist by walking the chain back from its port, and the walk must match the chain list. A
# command held at the fall must keep its fields until taken or flushed. It was seen to fail
# on a copy of the top netlist whose port 0 command register loaded its entry at every edge (the hold term
# of its load mux tied to 0), where port 0's held command changed while the rail was lost, on the release
# 1.1 netlists, whose refusal counts and allocator pointer have no flush, and on a copy of the release 1.3
# top whose last flop of chain 7 (slice 7's snap_data_q[19]) loaded partition 7's stat_idle unclamped, where
# that flop and scan_out[7] went unknown with the rail off, in the lost rail from the snapshot allowance's end.
POWER_TEST ?= power_cycle
power_netlist = env POWER_TEST=$(or $(1),$(POWER_TEST)) CELL_MODELS=$(ASAP7_DIR)/verilog/stdcell TOP_CHAINS=$(SIM_TOP_CHAINS) \
  $(PROJECT_ROOT)/scripts/power_netlist.sh $(SIM_TOP_NETLIST) $(SIM_PART_NETLIST)

.PHONY: power-cycle-netlist
power-cycle-netlist:
	@echo "power-cycle-netlist: $(notdir $(SIM_TOP_NETLIST)) with $(notdir $(SIM_PART_NETLIST)), flops from unknown"
	POWER_SIMULATE='$(NETLIST_SIMULATE)' $(power_netlist) $(SIM_CHECKS_DIR)/power_netlist/unknown_start
	@echo "power-cycle-netlist: $(notdir $(SIM_TOP_NETLIST)) with $(notdir $(SIM_PART_NETLIST)), flops from 0"
	POWER_SIMULATE='$(NETLIST_SIMULATE) $(NETLIST_ZERO_START)' POWER_ALL_KNOWN=1 $(power_netlist) \
	  $(SIM_CHECKS_DIR)/power_netlist/zero_start
	@echo "power-cycle-netlist: $(notdir $(SIM_TOP_NETLIST)) with $(notdir $(SIM_PART_NETLIST)), lost rail, flops from unknown"
	POWER_SIMULATE='$(NETLIST_SIMULATE)' $(call power_netlist,power_timeout) $(SIM_CHECKS_DIR)/power_netlist/lost_rail

.DEFAULT_GOAL := $(sim_checks_default_goal)
