# rtm_top level

# Rules here must not take over the Makefile's default goal
rtm_top_default_goal := $(.DEFAULT_GOAL)

include flow/rtm_top/eco.mk

# The top synthesizes with the partition as a hardened block, read from its Liberty, so it has stage rules
# of its own. They reuse the flow's commands and its placement steps.
rtm_top_TOP     = rtm_top
rtm_top_RTL     = rtl/rtm_sync.sv rtl/rtm_reset_sync.sv rtl/rtm_clamp.sv rtl/rtm_pipe.sv \
                  rtl/rtm_cmd_reg.sv rtl/rtm_band.sv rtl/rtm_ring_station.sv rtl/rtm_station_core.sv \
                  rtl/rtm_sensor.sv rtl/rtm_powerseq.sv rtl/rtm_tokens.sv rtl/rtm_slice.sv rtl/rtm_top.sv
rtm_top_SDC     = constraints/rtm_top_func.sdc
rtm_top_MODES   = $(rtm_top_SDC) constraints/rtm_top_rm_off.sdc constraints/rtm_top_shift.sdc \
                  constraints/rtm_top_common.sdc
rtm_top_MACROS  =
rtm_top_CONFIG  = flow/rtm_top/config.mk
rtm_top_FLOW    = flow/rtm_top/floorplan.tcl flow/rtm_top/pins.tcl flow/rtm_top/taps.tcl flow/rtm_top/clamps.tcl \
                  flow/rtm_top/pdn.tcl flow/rtm_top/bump_map.tcl flow/rtm_top/bumps.tcl flow/common/scan_swap.tcl flow/rtm_top/scan_stitch_top.tcl \
                  flow/common/report_timing.tcl flow/rtm_top/image.tcl tools/hooks.tcl
rtm_top_SIGNOFF = signoff/rtm_top.toml
rtm_top_DIR     = $(BUILD)/rtm_top
rtm_top_SYNTH_DIR = $(rtm_top_DIR)/synth
rtm_top_NETLIST = $(rtm_top_SYNTH_DIR)/rtm_top.v
rtm_top_PLACED  = $(rtm_top_DIR)/rtm_top_placed.def
rtm_top_LOGS    = $(rtm_top_DIR)/logs/asap7/rtm_top/base
rtm_top_THREADS = 4

# Cells that the top's layout stages may not use, beyond the flow's own list
# An INVx1 that repair put in front of eleven inverters reached 355 ps of slew at the slow corner in sign-off,
# against the 320 ps limit, where the flow's own timing read the net as clean. Repair at the top keeps to INVx2
# and stronger inverters.
rtm_top_DONT_USE = */INVx1_ASAP7_75t_*

# Captions of the pictures, which stack the whole strip over its west end at eight times the scale
STRIP_CAPTION = Whole strip, 1,191 x 117 um: partitions 0 to 7, west to east
WEST_CAPTION  = West end, the first eighth of the strip at 8 times the scale: partition 0 and the west-end logic
image_caption = -background white -gravity northwest -splice 0x26 -font DejaVu-Sans -pointsize 16 -fill black \
  -annotate +6+4 '$(1)'

# Partition views
PARTITION_VIEWS ?= $(BUILD)/rtm_part/views
rtm_top_VIEWS = $(PARTITION_VIEWS)/rtm_part.lef $(PARTITION_VIEWS)/rtm_part_slow.lib \
                $(PARTITION_VIEWS)/rtm_part_fast.lib

# Content hashes
# Each stage's stamp is named by the hash of its inputs' content, so a stage runs again when an input changes,
# whatever the files' dates.
top_hash = $(firstword $(shell { cat $(1) 2>/dev/null || echo missing; echo '$(strip $(2))'; } | sha256sum))
rtm_top_SYNTH_HASH := $(call top_hash,$(rtm_top_RTL) $(rtm_top_MODES) $(PARTITION_VIEWS)/rtm_part_slow.lib \
  tools/synth.tcl tools/flow.mk,$(rtm_top_RTL) $(SYNTH_OPTIONS) $(TOOL_VERSIONS))
rtm_top_PLACE_HASH := $(call top_hash,$(rtm_top_CONFIG) $(rtm_top_FLOW) $(rtm_top_MODES) $(rtm_top_VIEWS),\
  $(rtm_top_SYNTH_HASH) $(FLOW_OPTIONS) $(rtm_top_DONT_USE) $(TOOL_VERSIONS))
rtm_top_EARLY_HASH := $(call top_hash,$(rtm_top_SIGNOFF) signoff/rtm_top.limits.toml designs/rtm_top.json,\
  $(rtm_top_PLACE_HASH))

rtm_top_SYNTH_STAMP = $(rtm_top_SYNTH_DIR)/synth.$(rtm_top_SYNTH_HASH).stamp
rtm_top_PLACE_STAMP = $(rtm_top_DIR)/stamps/place.$(rtm_top_PLACE_HASH).stamp
rtm_top_EARLY_STAMP = $(rtm_top_DIR)/stamps/early.$(rtm_top_EARLY_HASH).stamp
rtm_top_CHECK_STAMP = $(rtm_top_DIR)/stamps/check.$(rtm_top_CHECK_HASH).stamp

.PHONY: synth-rtm_top place-rtm_top early-rtm_top check-floorplan-rtm_top
synth-rtm_top: $(rtm_top_SYNTH_STAMP)
place-rtm_top: $(rtm_top_PLACE_STAMP)
early-rtm_top: $(rtm_top_EARLY_STAMP)

$(rtm_top_SYNTH_STAMP) $(rtm_top_PLACE_STAMP) $(rtm_top_EARLY_STAMP) $(rtm_top_CHECK_STAMP): THREADS = $(rtm_top_THREADS)
$(rtm_top_PLACE_STAMP): private FLOW_DONT_USE += $(rtm_top_DONT_USE)

# Typical view of the partition
# The partition's own views cover the slow and fast corners, and sign-off also times the typical one, so it is
# written here from the same database, routed where the partition has been routed, in a session of its own
# and with the partition's settings. A routed partition's view reads the same extraction as its other views.
rtm_part_RESULTS = $(BUILD)/rtm_part/results/asap7/rtm_part/base
PARTITION_STAGE ?= $(if $(wildcard $(rtm_part_RESULTS)/6_final.odb),6_final,3_place)
rtm_top_TYPICAL_DIR  = $(rtm_top_DIR)/partition_typical
rtm_top_TYPICAL_SPEF = $(if $(filter 6_final,$(PARTITION_STAGE)),$(BUILD)/rtm_part/views_rcx.spef)
rtm_top_TYPICAL_HASH := $(call top_hash,$(PARTITION_VIEWS)/rtm_part_slow.lib flow/rtm_part/config.mk \
  flow/common/write_views.tcl $(rtm_top_TYPICAL_SPEF),$(PARTITION_STAGE) $(TOOL_VERSIONS))
rtm_top_TYPICAL_STAMP = $(rtm_top_TYPICAL_DIR)/typical.$(rtm_top_TYPICAL_HASH).stamp
rtm_top_TYPICAL_RESULTS = $(rtm_top_TYPICAL_DIR)/results/asap7/rtm_part/base

.PHONY: partition-typical
partition-typical: $(rtm_top_TYPICAL_STAMP)
$(rtm_top_TYPICAL_STAMP): THREADS = $(rtm_top_THREADS)
$(rtm_top_TYPICAL_STAMP):
	@echo "partition-typical: typical view of rtm_part from its $(PARTITION_STAGE) database"
	rm -rf $(rtm_top_TYPICAL_DIR)
	mkdir -p $(rtm_top_TYPICAL_RESULTS)
	cp $(wildcard $(addprefix $(rtm_part_RESULTS)/$(PARTITION_STAGE).,odb sdc spef)) $(rtm_top_TYPICAL_RESULTS)/
	env PROJECT_ROOT=$(PROJECT_ROOT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/rtm_part/config.mk) WORK_HOME=$(rtm_top_TYPICAL_DIR) OPENROAD_EXE=$(ROUTER) \
	  NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' run CORNERS=typical \
	  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_typical \
	  VIEW_STAGE=$(PARTITION_STAGE) VIEW_DIR=$(rtm_top_TYPICAL_DIR) VIEW_SPEF=$(rtm_top_TYPICAL_SPEF) \
	  > $(rtm_top_TYPICAL_DIR)/views.log 2>&1 \
	  || { tail -20 $(rtm_top_TYPICAL_DIR)/views.log; exit 1; }
	test -s $(rtm_top_TYPICAL_DIR)/rtm_part_typical.lib
	touch $@

# Stop early when the partition's views are missing
rtm_top_views_present = @for view in $(rtm_top_VIEWS); do \
	  test -s $$view || { echo "rtm_top: partition view $$view is missing"; exit 1; }; done

# Synthesize with the partition as a hardened block
# The partition's RTL stays out, and its slow Liberty comes last, as macros' views do.
$(rtm_top_SYNTH_STAMP):
	@echo "synth-rtm_top: synthesizing rtm_top with rtm_part hardened"
	$(rtm_top_views_present)
	rm -f $(rtm_top_SYNTH_DIR)/synth.*.stamp
	mkdir -p $(rtm_top_SYNTH_DIR)
	cd $(rtm_top_SYNTH_DIR) && env \
	  SYNTH_TOP=rtm_top \
	  SYNTH_FILES='$(abspath $(rtm_top_RTL))' \
	  SYNTH_SDC='$(abspath $(rtm_top_SDC))' \
	  SYNTH_LIBS='$(strip $(SYNTH_CELL_LIBS) $(PARTITION_VIEWS)/rtm_part_slow.lib)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  SYNTH_THREADS=$(THREADS) \
	  SYNTH_NETLIST=$(rtm_top_NETLIST) \
	  SYNTH_REPORTS=$(rtm_top_SYNTH_DIR)/reports \
	  $(SYNTHESIS) $(PROJECT_ROOT)/tools/synth.tcl > $(rtm_top_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(rtm_top_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(rtm_top_SYNTH_DIR)/synth.log
	touch $@

# Floorplan and place
# The floorplan script derives the strip, places the partitions, pins, taps and grid, and swaps in scan flops.
# The flow's own placement steps follow from its database, then one round of setup repair. The placed
# database is the repaired one; the timing before repair is kept beside it.
$(rtm_top_PLACE_STAMP): $(rtm_top_SYNTH_STAMP)
	@echo "place-rtm_top: floorplan and placement"
	$(rtm_top_views_present)
	rm -f $(rtm_top_DIR)/stamps/place.*.stamp $(rtm_top_DIR)/stamps/early.*.stamp $(rtm_top_DIR)/stamps/check.*.stamp
	rm -rf $(rtm_top_DIR)/results $(rtm_top_DIR)/logs $(rtm_top_DIR)/reports $(rtm_top_DIR)/objects
	$(call flow_make,rtm_top) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rtm_top/floorplan.tcl \
	  RUN_LOG_NAME_STEM=2_floorplan > $(rtm_top_DIR)/floorplan.log 2>&1 \
	  || { grep -v PPL-0070 $(rtm_top_DIR)/floorplan.log | tail -20; exit 1; }
	grep '^floorplan:\|^pins:\|^taps:\|^scan_swap:' $(rtm_top_DIR)/floorplan.log
	$(call flow_make,rtm_top) do-place
	$(call run_report,rtm_top,3_place)
	cp $(rtm_top_LOGS)/3_place_timing.log $(rtm_top_DIR)/3_place_unrepaired_timing.log
	$(call flow_make,rtm_top) do-3_6_place_repair_timing
	cp $(call flow_results,rtm_top)/3_6_place_repair_timing.odb $(call flow_results,rtm_top)/3_place.odb
	$(call run_stage_def,rtm_top,3_place)
	$(call run_report,rtm_top,3_place)
	cp $(rtm_top_LOGS)/3_place_timing.log $(rtm_top_DIR)/3_place_timing.log
	cp $(call flow_results,rtm_top)/3_place.odb.def $(rtm_top_PLACED)
	cmp -s $(call flow_results,rtm_top)/rtm_top.bumps.toml signoff/rtm_top.bumps.toml \
	  || echo "place-rtm_top: the floorplan's bump map differs from signoff/rtm_top.bumps.toml; make bumps-rtm_top copies it"
	env QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1200 \
	  IMAGE_LEFS='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PARTITION_VIEWS)/rtm_part.lef' \
	  IMAGE_DEF=$(rtm_top_PLACED) IMAGE_FILE=$(rtm_top_DIR)/rtm_top_placed.png \
	  timeout 600 $(VIEWER) -gui -no_init -no_splash $(PROJECT_ROOT)/flow/rtm_top/image.tcl > $(rtm_top_DIR)/image.log 2>&1 \
	  || { tail -20 $(rtm_top_DIR)/image.log; exit 1; }
	$(IMAGE_TOOL) \( $(rtm_top_DIR)/rtm_top_placed.png.strip.png $(call image_caption,$(STRIP_CAPTION)) \) \
	  \( $(rtm_top_DIR)/rtm_top_placed.png.west.png $(call image_caption,$(WEST_CAPTION)) \) -append \
	  -colors 32 -strip -set comment 'Generated by make place-rtm_top from rtm_top_placed.def' \
	  PNG8:$(rtm_top_DIR)/rtm_top_placed.png
	mkdir -p $(rtm_top_DIR)/stamps
	touch $@

# Copy the floorplan's bump map into the sign-off configuration
.PHONY: bumps-rtm_top
bumps-rtm_top: $(rtm_top_PLACE_STAMP)
	cp $(call flow_results,rtm_top)/rtm_top.bumps.toml signoff/rtm_top.bumps.toml

# Check constraints and taps on the placed design
$(rtm_top_EARLY_STAMP): $(rtm_top_PLACE_STAMP) $(rtm_top_TYPICAL_STAMP)
	@echo "early-rtm_top: sign-off's early checks on $(rtm_top_PLACED)"
	rm -f $(rtm_top_DIR)/stamps/early.*.stamp
	signoff run $(rtm_top_SIGNOFF) --early $(rtm_top_PLACED) --out $(rtm_top_DIR)/signoff_early -j $(THREADS)
	touch $@

# Later stages
# Each stage starts from the database that the stage before saved, and its stamp is named by the hash of its
# own files and the stage before.
rtm_top_CTS_FLOW   = flow/rtm_top/cts.mk flow/rtm_top/cts.tcl tools/hooks.tcl flow/rtm_top/clock_balance.tcl \
                     flow/common/report_stage.tcl
rtm_top_ROUTE_FLOW = flow/rtm_top/route.mk flow/rtm_top/grt_layers.tcl flow/rtm_top/grt_balance.tcl flow/rtm_top/route_repair.tcl flow/rtm_top/final_rc.tcl
rtm_top_RESULTS    = $(call flow_results,rtm_top)
rtm_top_CTS_HASH   := $(call top_hash,$(rtm_top_CTS_FLOW) tools/stages.mk,$(rtm_top_PLACE_HASH))
rtm_top_ROUTE_HASH := $(call top_hash,$(rtm_top_ROUTE_FLOW) tools/stages.mk,$(rtm_top_CTS_HASH))
rtm_top_ECO_FLOW   = flow/rtm_top/eco.mk flow/rtm_top/eco_hold.tcl flow/common/extract_rcx.tcl mk/rcx.mk
rtm_top_ECO_HASH   := $(call top_hash,$(rtm_top_ECO_FLOW) tools/stages.mk,$(rtm_top_ROUTE_HASH) \
  $(ECO_HOLD_MARGIN) $(ECO_HOLD_CELL) $(ECO_MAX_CELLS) $(ECO_SCAN_PORTS))
rtm_top_GDS_HASH   := $(call top_hash,$(PARTITION_VIEWS)/rtm_part.gds flow/rtm_top/image_routed.tcl,$(rtm_top_ECO_HASH))
rtm_top_SIGNOFF_HASH := $(call top_hash,$(rtm_top_SIGNOFF) signoff/rtm_top.limits.toml signoff/rtm_top.bumps.toml \
  $(wildcard signoff/pending) designs/rtm_top.json $(rtm_top_MODES),$(rtm_top_GDS_HASH))

rtm_top_CTS_STAMP     = $(rtm_top_DIR)/stamps/cts.$(rtm_top_CTS_HASH).stamp
rtm_top_ROUTE_STAMP   = $(rtm_top_DIR)/stamps/route.$(rtm_top_ROUTE_HASH).stamp
rtm_top_ECO_STAMP     = $(rtm_top_DIR)/stamps/eco.$(rtm_top_ECO_HASH).stamp
rtm_top_GDS_STAMP     = $(rtm_top_DIR)/stamps/gds.$(rtm_top_GDS_HASH).stamp
rtm_top_SIGNOFF_STAMP = $(rtm_top_DIR)/stamps/signoff.$(rtm_top_SIGNOFF_HASH).stamp

.PHONY: cts-rtm_top route-rtm_top eco-rtm_top gds-rtm_top signoff-rtm_top
cts-rtm_top: $(rtm_top_CTS_STAMP)
route-rtm_top: $(rtm_top_ROUTE_STAMP)
eco-rtm_top: $(rtm_top_ECO_STAMP)
gds-rtm_top: $(rtm_top_GDS_STAMP)
signoff-rtm_top: $(rtm_top_SIGNOFF_STAMP)

$(rtm_top_CTS_STAMP) $(rtm_top_GDS_STAMP): THREADS = $(rtm_top_THREADS)
$(rtm_top_CTS_STAMP) $(rtm_top_ROUTE_STAMP) $(rtm_top_ECO_STAMP) $(rtm_top_GDS_STAMP): private FLOW_DONT_USE += $(rtm_top_DONT_USE)
$(rtm_top_ROUTE_STAMP) $(rtm_top_ECO_STAMP): THREADS = 6

# Build the clock trees and repair on them
# cts.tcl builds the clk_core trunk, the trees below its taps and the clk_ring tree, reads the constraints
# again on the built tree, and repairs setup and hold.
$(rtm_top_CTS_STAMP): $(rtm_top_PLACE_STAMP)
	@echo "cts-rtm_top: clock trees, setup and hold repair"
	rm -f $(rtm_top_DIR)/stamps/cts.*.stamp $(rtm_top_DIR)/stamps/route.*.stamp $(rtm_top_DIR)/stamps/eco.*.stamp \
	  $(rtm_top_DIR)/stamps/gds.*.stamp $(rtm_top_DIR)/stamps/signoff.*.stamp
	$(call flow_make,rtm_top) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rtm_top/cts.tcl \
	  RUN_LOG_NAME_STEM=4_1_cts > $(rtm_top_DIR)/cts.log 2>&1 || { tail -30 $(rtm_top_DIR)/cts.log; exit 1; }
	grep -A12 '^cts' $(rtm_top_DIR)/cts.log
	cp $(rtm_top_RESULTS)/4_1_cts.odb $(rtm_top_RESULTS)/4_cts.odb
	$(call run_stage_report,rtm_top,4_cts)
	touch $@

# Route globally, repair on the routes and route in detail
# A global route with overflow or a detailed route with violations stops here, with the reports in the logs.
$(rtm_top_ROUTE_STAMP): $(rtm_top_CTS_STAMP)
	@echo "route-rtm_top: global and detailed routing"
	rm -f $(rtm_top_DIR)/stamps/route.*.stamp $(rtm_top_DIR)/stamps/eco.*.stamp $(rtm_top_DIR)/stamps/gds.*.stamp \
	  $(rtm_top_DIR)/stamps/signoff.*.stamp
	$(call run_stages,rtm_top,do-5_1_grt)
	$(call check_overflow,rtm_top)
	$(call run_stage_report,rtm_top,5_1_grt)
	$(call run_stages,rtm_top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call check_router_drc,rtm_top)
	touch $@

# Hold ECO on the routed database
# The routed design is extracted as sign-off extracts it, and data pins still short of hold at the fast corner
# get hold cells in front (flow/rtm_top/eco_hold.tcl). The stage starts from the router's filled database each
# time and writes the one that the flow's later stages read. A detailed route with violations stops here.
$(rtm_top_ECO_STAMP): $(rtm_top_ROUTE_STAMP)
	@echo "eco-rtm_top: hold ECO on the routed design"
	rm -f $(rtm_top_DIR)/stamps/eco.*.stamp $(rtm_top_DIR)/stamps/gds.*.stamp $(rtm_top_DIR)/stamps/signoff.*.stamp
	rm -rf $(rtm_top_DIR)/eco $(rtm_top_RESULTS)/5_4_eco.odb $(rtm_top_RESULTS)/5_3_fillcell.odb.def
	mkdir -p $(rtm_top_DIR)/eco
	$(call run_stage_def,rtm_top,5_3_fillcell)
	$(call rcx_extract,$(rtm_top_RESULTS)/5_3_fillcell.odb.def,$(PARTITION_VIEWS)/rtm_part.lef,$(rtm_top_DIR)/eco/routed.spef) \
	  > $(rtm_top_DIR)/eco/extract.log 2>&1 || { tail -20 $(rtm_top_DIR)/eco/extract.log; exit 1; }
	grep '^extract_rcx:' $(rtm_top_DIR)/eco/extract.log
	env ECO_SPEF=$(rtm_top_DIR)/eco/routed.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	  ECO_MAX_CELLS=$(ECO_MAX_CELLS) 'ECO_SCAN_PORTS=$(ECO_SCAN_PORTS)' \
	  $(call flow_make,rtm_top) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rtm_top/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  > $(rtm_top_DIR)/eco/eco.log 2>&1 || { tail -30 $(rtm_top_DIR)/eco/eco.log; exit 1; }
	grep '^eco_hold:' $(rtm_top_DIR)/eco/eco.log
	if grep -q '^eco_hold: 0 hold cells added' $(rtm_top_DIR)/eco/eco.log; then echo "eco: nothing routed again"; \
	else $(call check_router_drc,rtm_top,5_4_eco); fi
	test -s $(rtm_top_RESULTS)/5_4_eco.odb
	cp $(rtm_top_RESULTS)/5_4_eco.odb $(rtm_top_RESULTS)/5_route.odb
	touch $@

# Write the final database, DEF and netlist, merge the GDS with the partitions' and draw the routed strip
$(rtm_top_GDS_STAMP): $(rtm_top_ECO_STAMP)
	@echo "gds-rtm_top: final database, DEF, netlist and merged GDS"
	rm -f $(rtm_top_DIR)/stamps/gds.*.stamp $(rtm_top_DIR)/stamps/signoff.*.stamp
	$(call run_stages,rtm_top,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call run_stages,rtm_top,do-gds)
	cp $(rtm_top_RESULTS)/6_final.def $(rtm_top_DIR)/rtm_top_final.def
	cp $(rtm_top_RESULTS)/6_final.gds $(rtm_top_DIR)/rtm_top_final.gds
	cp $(rtm_top_RESULTS)/6_final.v $(rtm_top_DIR)/rtm_top_final.v
	cp $(rtm_top_RESULTS)/scan_chains.txt $(rtm_top_DIR)/rtm_top_final_chains.txt
	$(call run_stage_report,rtm_top,6_final)
	env QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1200 \
	  IMAGE_LEFS='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PARTITION_VIEWS)/rtm_part.lef' \
	  IMAGE_DEF=$(rtm_top_DIR)/rtm_top_final.def IMAGE_FILE=$(rtm_top_DIR)/rtm_top_routed.png \
	  timeout 900 $(VIEWER) -gui -no_init -no_splash $(PROJECT_ROOT)/flow/rtm_top/image_routed.tcl > $(rtm_top_DIR)/image_routed.log 2>&1 \
	  || { tail -20 $(rtm_top_DIR)/image_routed.log; exit 1; }
	$(IMAGE_TOOL) \( $(rtm_top_DIR)/rtm_top_routed.png.strip.png $(call image_caption,$(STRIP_CAPTION)) \) \
	  \( $(rtm_top_DIR)/rtm_top_routed.png.west.png $(call image_caption,$(WEST_CAPTION)) \) -append \
	  -colors 32 -strip -set comment 'Generated by make gds-rtm_top from rtm_top_final.def' \
	  PNG8:$(rtm_top_DIR)/rtm_top_routed.png
	touch $@

# Run the whole sign-off on the routed top
# A whole run takes much memory, so it waits its turn behind any other whole run and needs SIGNOFF_MEMORY_GB free.
$(rtm_top_SIGNOFF_STAMP): $(rtm_top_GDS_STAMP) $(rtm_top_TYPICAL_STAMP)
	@echo "signoff-rtm_top: whole sign-off of rtm_top_final.def and rtm_top_final.gds"
	rm -f $(rtm_top_DIR)/stamps/signoff.*.stamp
	@available=$$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo); \
	  if [ $$available -lt $(SIGNOFF_MEMORY_GB) ]; then \
	    echo "signoff-rtm_top: $$available GB free, under $(SIGNOFF_MEMORY_GB) GB"; exit 1; fi
	mkdir -p $(BUILD)
	flock $(BUILD)/signoff.lock \
	  signoff run $(rtm_top_SIGNOFF) --out $(rtm_top_DIR)/signoff_full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	touch $@

# Check the partition's finished design
rtm_part_CHECK_DEF = $(BUILD)/rtm_part/rtm_part_final.def
.PHONY: check-floorplan-rtm_part check-floorplan
check-floorplan-rtm_part:
	@echo "check-floorplan-rtm_part: floorplan and scan targets on $(rtm_part_CHECK_DEF)"
	env CHECK_LEVEL=rtm_part CHECK_DEF=$(rtm_part_CHECK_DEF) CHECK_CONFIG=flow/rtm_part/config.mk \
	  CHECK_LEFS='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64,$(ASAP7_DIR)/lef/$(macro).lef)' \
	  $(VIEWER) -no_init -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: check-floorplan-rtm_part check-floorplan-rtm_top

# Hold the routed design to the floorplan and scan targets
# Utilization is a target for the finished rows, with the clock trees, hold buffers and repair in them, which
# add about ten points in the bands after placement, so the check reads the final DEF.
rtm_top_CHECK_HASH := $(call top_hash,scripts/check_floorplan.tcl,$(rtm_top_GDS_HASH))
check-floorplan-rtm_top: $(rtm_top_CHECK_STAMP)

$(rtm_top_CHECK_STAMP): $(rtm_top_GDS_STAMP)
	@echo "check-floorplan-rtm_top: floorplan and scan targets on $(rtm_top_DIR)/rtm_top_final.def"
	rm -f $(rtm_top_DIR)/stamps/check.*.stamp
	env CHECK_LEVEL=rtm_top CHECK_DEF=$(rtm_top_DIR)/rtm_top_final.def CHECK_CONFIG=$(rtm_top_CONFIG) \
	  CHECK_LEFS='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PARTITION_VIEWS)/rtm_part.lef' \
	  $(VIEWER) -no_init -no_splash -exit scripts/check_floorplan.tcl
	touch $@

# Continuous integration
# The top needs the partition's views, so it follows the partition's own stages.
.PHONY: floorplan-rtm_top ci-rtm_top
floorplan-rtm_top: check-floorplan-rtm_top
ci-rtm_top: views-rtm_part
	$(MAKE) --no-print-directory place-rtm_top
	$(MAKE) --no-print-directory early-rtm_top
	$(MAKE) --no-print-directory gds-rtm_top
	$(MAKE) --no-print-directory flow-gate-rtm_top
	$(MAKE) --no-print-directory check-floorplan-rtm_top
	$(MAKE) --no-print-directory upf-check
	$(MAKE) --no-print-directory equiv-rtm_top
ci: ci-rtm_top

.DEFAULT_GOAL := $(rtm_top_default_goal)
