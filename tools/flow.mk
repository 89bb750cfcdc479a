# Synthesis and place and route commands

# The Makefile calls run_synthesis, run_place, run_stage_def, run_report and run_image with a level's name,
# and reads TOOL_VERSIONS into every stage's hash.

FLOW_HOME ?= /opt/orfs/flow
SYNTHESIS  = gatesyn
ROUTER     = /usr/local/bin/laypnr
VIEWER     = openroad
THREADS    = 6

ASAP7_DIR  = $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS = $(ASAP7_DIR)/lib/NLDM

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1) $(shell $(ROUTER) -version 2>/dev/null | head -1)

# Synthesis
# Slow-corner Liberty of every threshold voltage the flow may use, LVT first for the units, and the
# macros' views last. Scan and clock-gate cells are barred so that plain flops come out for the swap, and
# DFFHQx4 because it has no scan twin.
SYNTH_VTS = LVT RVT SLVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SYNTH_OPTIONS  = $(SYNTH_VTS) $(SYNTH_DONT_USE) threads=$(THREADS)

# run_synthesis LEVEL FOLDER
define run_synthesis
	mkdir -p $(2)
	cd $(2) && env \
	  SYNTH_TOP='$($(1)_TOP)' \
	  SYNTH_FILES='$(abspath $($(1)_RTL))' \
	  SYNTH_SDC='$(abspath $($(1)_SDC))' \
	  SYNTH_LIBS='$(strip $(SYNTH_CELL_LIBS) $(foreach macro,$($(1)_MACROS),$(ASAP7_LIBS)/$(macro).lib))' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_PARAMETERS='$($(1)_PARAMETERS)' \
	  SYNTH_THREADS=$(THREADS) \
	  SYNTH_NETLIST=$(2)/$(1).v \
	  SYNTH_REPORTS=$(2)/reports \
	  $(SYNTHESIS) $(PROJECT_ROOT)/tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(2)/synth.log
endef

# Router's flow
# OpenROAD-flow-scripts runs with the router in place of openroad. The platform sets DONT_USE_CELLS itself,
# so the list goes on the command line: as in synthesis but for the scan flops, which repair may size.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
FLOW_OPTIONS  = $(FLOW_DONT_USE) threads=$(THREADS) seed=1

# flow_make LEVEL
flow_make = env PROJECT_ROOT=$(PROJECT_ROOT) PNR_SEED=1 \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) \
  WORK_HOME=$(BUILD)/$(1) \
  OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(THREADS) \
  LEVEL_NETLIST=$($(1)_NETLIST) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)'

# flow_results LEVEL
flow_results = $(BUILD)/$(1)/results/asap7/$($(1)_TOP)/base

# run_place LEVEL
# The flow starts from the synthesized netlist, copied in as the flow's own synthesis result, and runs
# every stage of floorplan and placement afresh.
define run_place
	rm -rf $(BUILD)/$(1)/results $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/objects
	mkdir -p $(call flow_results,$(1))
	cp $($(1)_NETLIST) $(call flow_results,$(1))/1_2_yosys.v
	cp $($(1)_SDC) $(call flow_results,$(1))/1_2_yosys.sdc
	$(call flow_make,$(1)) do-1_synth do-floorplan do-place
endef

# run_stage_def LEVEL STAGE
define run_stage_def
	$(call flow_make,$(1)) $(2).odb.def
endef

# run_report LEVEL STAGE
define run_report
	$(call flow_make,$(1)) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_timing.tcl \
	  RUN_LOG_NAME_STEM=$(2)_timing REPORT_STAGE=$(2) > /dev/null
endef

# run_image LEVEL DEF PNG
define run_image
	env QT_QPA_PLATFORM=offscreen \
	  IMAGE_LEFS='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$($(1)_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)' \
	  IMAGE_DEF=$(2) IMAGE_FILE=$(3) \
	  $(VIEWER) -no_init -no_splash -exit $(PROJECT_ROOT)/flow/common/layout_image.tcl > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
endef
