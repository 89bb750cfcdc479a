# Hand-off views

# Rules here must not take over the Makefile's default goal
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF            = $(BUILD)/handoff
HANDOFF_WORK       = $(BUILD)/work_handoff
HANDOFF_THREADS    = 2
HANDOFF_CORNERS    = SS TT FF
HANDOFF_TOP_MODES  = func rm_off shift
HANDOFF_PART_MODES = func shift
HANDOFF_TIMER      = sta -no_init -no_splash -threads 1 -exit
HANDOFF_KLAYOUT    = klayout -b
HANDOFF_PYTHON     = python3

# The flow's names of the corners
handoff_view_SS = slow
handoff_view_TT = typical
handoff_view_FF = fast

# Final data of both levels
HANDOFF_PART_RESULTS = $(call flow_results,rtm_part)
HANDOFF_TOP_RESULTS  = $(call flow_results,rtm_top)
HANDOFF_PART_VIEWS   = $(BUILD)/rtm_part/views
HANDOFF_PART_SIGNOFF = $(BUILD)/rtm_part/signoff_full
HANDOFF_TOP_SIGNOFF  = $(BUILD)/rtm_top/signoff_full
HANDOFF_MEMORY_LIBS  = $(foreach macro,$(rtm_part_MACROS),$(ASAP7_LIBS)/$(macro).lib)
HANDOFF_MEMORY_LEFS  = $(foreach macro,$(rtm_part_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
HANDOFF_IR_MAPS      = rtm_top_ir_VDD_AO rtm_top_ir_VDD_RM rtm_part_ir_VDD_RM

# Partition views of each corner
# The partition's own views cover the slow and fast corners, and make partition-typical writes the typical one
# for the top's sign-off.
handoff_part_lib_SS   = $(HANDOFF_PART_VIEWS)/rtm_part_slow.lib
handoff_part_lib_TT   = $(rtm_top_TYPICAL_DIR)/rtm_part_typical.lib
handoff_part_lib_FF   = $(HANDOFF_PART_VIEWS)/rtm_part_fast.lib
handoff_part_stage_SS = views-rtm_part
handoff_part_stage_TT = partition-typical
handoff_part_stage_FF = views-rtm_part

# Stamps of the final data
# The hand-off packs the final data that the build holds now and never builds them, so it takes the stamps
# that exist. A stamp other than the one that the current sources would give is reported as a note.
handoff_stamp_globs  = $(rtm_part_STAMPS)/final.*.stamp $(rtm_part_STAMPS)/views.*.stamp \
  $(BUILD)/rtm_top/stamps/gds.*.stamp $(rtm_top_TYPICAL_DIR)/typical.*.stamp
handoff_final_stamps = $(sort $(wildcard $(handoff_stamp_globs)))
handoff_current_stamps = $(rtm_part_STAMPS)/final.$(rtm_part_FINAL_HASH).stamp \
  $(rtm_part_STAMPS)/views.$(rtm_part_VIEWS_HASH).stamp $(rtm_top_GDS_STAMP) $(rtm_top_TYPICAL_STAMP)

# Content hash of the hand-off
# It takes the final stamps' names and the head of each sign-off parasitics file, whose date changes with
# every extraction, so that large files are not read whole each time make starts.
handoff_spefs   = $(foreach level,PART TOP,$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_$(level)_SIGNOFF)/parasitics/$(corner).spef))
handoff_sources = mk/handoff.mk $(sort $(wildcard scripts/handoff/*)) flow/common/write_views.tcl tools/flow.mk \
  upf/rtm_top.upf $(HANDOFF_IR_MAPS:%=doc/images/%.png) $(wildcard constraints/rtm_top_*.sdc constraints/rtm_part_*.sdc)
handoff_hash = $(firstword $(shell { cat $(handoff_sources); echo '$(handoff_final_stamps) $(TOOL_VERSIONS)'; \
  head -q -c 256 $(handoff_spefs); } 2>/dev/null | sha256sum))

# handoff_row FILE LEVEL VIEW CORNER_OR_MODE STAGE SOURCE NOTE
handoff_row = echo '$(strip $(1))|$(strip $(2))|$(strip $(3))|$(strip $(4))|$(strip $(5))|$(strip $(6))|$(strip $(7))' \
  >> $(HANDOFF_WORK)/listing.txt

# handoff_copy SOURCE FILE LEVEL VIEW CORNER_OR_MODE STAGE NOTE
handoff_copy = cp $(strip $(1)) $(HANDOFF)/$(strip $(2)) && $(call handoff_row,$(2),$(3),$(4),$(5),$(6),$(1),$(7))

# Notes of the manifest
handoff_note_memories = the memories are black boxes without geometry in the kit
handoff_note_model    = func mode, without the exceptions given with -through or -to, so the model may be tighter
handoff_note_spef     = one set of RC rules serves every corner so the three files hold the same extraction
handoff_note_sdc      = written by the timer over the final netlist and parasitics at SS and TT and FF
handoff_note_physical = with physical-only cells and supply pins
handoff_note_ir       = static drop of the whole sign-off run drawn by make check-targets

# Copies of the partition's views and both levels' parasitics
handoff_copy_partition = \
  $(call handoff_copy,$(BUILD)/rtm_part/rtm_part_final.gds,gds/rtm_part.gds,rtm_part,GDS,,final-rtm_part,\
    $(handoff_note_memories)) && \
  $(call handoff_copy,$(HANDOFF_PART_VIEWS)/rtm_part.lef,lef/rtm_part.lef,rtm_part,LEF abstract,,views-rtm_part,) && \
  $(call handoff_copy,$(BUILD)/rtm_part/rtm_part_final.v,netlist/rtm_part.v,rtm_part,netlist,,final-rtm_part,\
    without physical-only cells) && \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(handoff_part_lib_$(corner)),lib/rtm_part_$(corner).lib,\
    rtm_part,Liberty,$(corner),$(handoff_part_stage_$(corner)),func mode) &&) true
handoff_copy_parasitics = $(foreach level,rtm_part rtm_top,$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_copy,$(BUILD)/$(level)/signoff_full/parasitics/$(corner).spef,spef/$(level)_$(corner).spef,\
    $(level),SPEF,$(corner),signoff-$(level),$(handoff_note_spef)) &&)) true

# Copies of the top's views and rows of the files that the hand-off writes
handoff_copy_top = \
  $(call handoff_copy,$(HANDOFF_WORK)/views/rtm_top.lef,lef/rtm_top.lef,rtm_top,LEF abstract,,handoff,) && \
  $(call handoff_copy,$(BUILD)/rtm_top/rtm_top_final.v,netlist/rtm_top.v,rtm_top,netlist,,gds-rtm_top,\
    without physical-only cells) && \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_WORK)/views/rtm_top_$(handoff_view_$(corner)).lib,\
    lib/rtm_top_$(corner).lib,rtm_top,Liberty,$(corner),handoff,$(handoff_note_model)) &&) true
handoff_list_physical = \
  $(call handoff_row,netlist/rtm_part_physical.v,rtm_part,netlist,,handoff,$(HANDOFF_PART_RESULTS)/6_final.odb,\
    $(handoff_note_physical)) && \
  $(call handoff_row,netlist/rtm_top_physical.v,rtm_top,netlist,,handoff,$(HANDOFF_TOP_RESULTS)/6_final.odb,\
    $(handoff_note_physical))
handoff_list_sdc = $(foreach level,rtm_part rtm_top,$(foreach mode,$(handoff_modes_$(level)),\
  $(call handoff_row,sdc/$(level)_$(mode).sdc,$(level),SDC,$(mode),handoff,$(PROJECT_ROOT)/constraints/$(level)_$(mode).sdc,\
    $(handoff_note_sdc)) &&)) true
handoff_copy_intent = \
  $(call handoff_copy,$(PROJECT_ROOT)/upf/rtm_top.upf,upf/rtm_top.upf,rtm_top,UPF,,committed,) && \
  $(foreach map,$(HANDOFF_IR_MAPS),$(call handoff_copy,$(PROJECT_ROOT)/doc/images/$(map).png,ir/$(map).png,\
    $(firstword $(subst _ir_, ,$(map))),IR map,$(lastword $(subst _ir_, ,$(map))),check-targets,$(handoff_note_ir)) &&) true
handoff_list_top_gds_copied = $(call handoff_row,gds/rtm_top.gds,rtm_top,GDS,,gds-rtm_top,\
  $(BUILD)/rtm_top/rtm_top_final.gds,with the partitions merged by the flow)
handoff_list_top_gds_merged = $(call handoff_row,gds/rtm_top.gds,rtm_top,GDS,,handoff,\
  $(BUILD)/rtm_top/rtm_top_final.gds,with the partitions merged from gds/rtm_part.gds)
handoff_modes_rtm_part = $(HANDOFF_PART_MODES)
handoff_modes_rtm_top  = $(HANDOFF_TOP_MODES)

# handoff_views CORNER
# The top's timing view at one corner, in a session of its own, from its final database copied into the work
# folder. The typical corner reads the partition's typical view, which the top's settings do not name. Every
# corner reads one OpenRCX extraction of the final layout, as sign-off and the partition's views do.
handoff_top_def  = $(BUILD)/rtm_top/results/asap7/rtm_top/base/6_final.def
handoff_top_lefs = $(PARTITION_VIEWS)/rtm_part.lef
define handoff_views
	@echo "handoff: rtm_top views at $(1)"
	test -s $(HANDOFF_WORK)/rtm_top_rcx.spef || { $(call rcx_extract,$(handoff_top_def),$(handoff_top_lefs),$(HANDOFF_WORK)/rtm_top_rcx.spef) \
	  > $(HANDOFF_WORK)/rtm_top_rcx.log 2>&1 || { tail -5 $(HANDOFF_WORK)/rtm_top_rcx.log; exit 1; }; }
	$(call flow_make,rtm_top) run WORK_HOME=$(HANDOFF_WORK)/rtm_top CORNERS=$(handoff_view_$(1)) \
	  $(if $(filter TT,$(1)),'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(HANDOFF)/lib/rtm_part_TT.lib') \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	  VIEW_STAGE=6_final VIEW_DIR=$(HANDOFF_WORK)/views VIEW_SPEF=$(HANDOFF_WORK)/rtm_top_rcx.spef \
	  < /dev/null > $(HANDOFF_WORK)/rtm_top_views_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/rtm_top_views_$(1).log; exit 1; }
	@grep -h '^write_views:' $(HANDOFF_WORK)/rtm_top_views_$(1).log

endef

# handoff_physical LEVEL
define handoff_physical
	@echo "handoff: $(1) netlist with physical-only cells"
	$(call flow_make,$(1)) run WORK_HOME=$(HANDOFF_WORK)/$(1) CORNERS=slow \
	  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/handoff/write_netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  NETLIST_STAGE=6_final NETLIST_FILE=$(HANDOFF)/netlist/$(1)_physical.v \
	  < /dev/null > $(HANDOFF_WORK)/$(1)_netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_netlist.log; exit 1; }

endef

# handoff_fill_count DEF_OR_NETLIST
# Fill, tap and decap instances, as DEF components or as netlist instances
handoff_fill_count = grep -cE '^ *(- [^ ]+ )?(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* ' $(1)

.PHONY: handoff handoff-try
handoff:
	@test -s $(HANDOFF)/MANIFEST.csv || rm -f $(HANDOFF_WORK)/handoff.*.stamp
	@$(MAKE) --no-print-directory $(HANDOFF_WORK)/handoff.$(handoff_hash).stamp

$(HANDOFF_WORK)/handoff.%.stamp: THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/handoff.%.stamp:
	@echo "handoff: views of rtm_part and rtm_top from their final data, into $(HANDOFF)"
	@test -n "$(handoff_final_stamps)" || { echo "handoff: FAIL no final data have been built"; exit 1; }
	@for stamp in $(handoff_current_stamps); do test -e $$stamp \
	  || echo "handoff: note: $$stamp is not built, so the final data there come from older sources"; done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc \
	  $(HANDOFF)/upf $(HANDOFF)/ir $(HANDOFF_WORK)/views $(HANDOFF_WORK)/sdc
	@ls -1 $(handoff_stamp_globs) 2>/dev/null | sort > $(HANDOFF_WORK)/final_stamps.txt

# Check that the partition's views and both sign-off runs come from the final data
# A sign-off run exports its layout from the level's final DEF, so its copy matches that DEF but for comments.
# Seen to fail on a copy of rtm_top_final.def with one cell moved.
	@cmp -s $(HANDOFF_PART_VIEWS)/rtm_part.gds $(BUILD)/rtm_part/rtm_part_final.gds \
	  && cmp -s $(HANDOFF_PART_VIEWS)/rtm_part.v $(BUILD)/rtm_part/rtm_part_final.v \
	  || { echo "handoff: FAIL the partition's views come from older final data, make views-rtm_part"; exit 1; }
	@cmp -s $(rtm_top_TYPICAL_RESULTS)/6_final.odb $(HANDOFF_PART_RESULTS)/6_final.odb \
	  || { echo "handoff: FAIL the partition's typical view comes from another database, make partition-typical"; exit 1; }
	@for level in rtm_part rtm_top; do \
	  sed '/^#/d' $(BUILD)/$$level/$${level}_final.def | cmp -s - $(BUILD)/$$level/signoff_full/layout/final.def \
	    || { echo "handoff: FAIL build/$$level/signoff_full was not run on $${level}_final.def"; exit 1; }; \
	  echo "handoff: build/$$level/signoff_full was run on $${level}_final.def"; done

# Copy the partition's views and both levels' parasitics
	@echo "handoff: copying the partition's views and the sign-off runs' parasitics"
	@$(handoff_copy_partition)
	@$(handoff_copy_parasitics)

# Write the top's views, each corner in a session of its own
	mkdir -p $(HANDOFF_WORK)/rtm_top/results/asap7/rtm_top/base $(HANDOFF_WORK)/rtm_part/results/asap7/rtm_part/base
	cp $(addprefix $(HANDOFF_TOP_RESULTS)/6_final.,odb sdc spef) $(HANDOFF_WORK)/rtm_top/results/asap7/rtm_top/base/
	cp $(addprefix $(HANDOFF_PART_RESULTS)/6_final.,odb sdc) $(HANDOFF_WORK)/rtm_part/results/asap7/rtm_part/base/
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(corner)))
	@$(handoff_copy_top)

# Write the netlists with physical-only cells and check both kinds
# The netlist with physical cells must hold every fill, tap and decap of the final DEF, the other none. Seen
# to fail on a copy of rtm_top_physical.v without one decap.
	$(call handoff_physical,rtm_part)
	$(call handoff_physical,rtm_top)
	@$(handoff_list_physical)
	@for level in rtm_part rtm_top; do \
	  placed=$$($(call handoff_fill_count,$(BUILD)/$$level/$${level}_final.def)); \
	  written=$$($(call handoff_fill_count,$(HANDOFF)/netlist/$${level}_physical.v)); \
	  left=$$($(call handoff_fill_count,$(HANDOFF)/netlist/$$level.v)); \
	  echo "handoff: $$level has $$placed fill, tap and decap cells, $$written in $${level}_physical.v and $$left in $$level.v"; \
	  test "$$placed" -gt 0 -a "$$written" = "$$placed" -a "$$left" = 0 || { echo "handoff: FAIL $$level netlists"; exit 1; }; \
	done

# Write each mode's constraints, two sessions at a time
	$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) \
	  $(foreach level,rtm_part rtm_top,$(foreach mode,$(handoff_modes_$(level)),$(HANDOFF)/sdc/$(level)_$(mode).sdc))
	@$(handoff_list_sdc)

# Check that the written constraints stand alone
# Seen to fail on a copy of constraints/rtm_top_common.sdc, which sources the sign-off helper.
	@if grep -nE '^[[:space:]]*source[[:space:]]|sdc\.tcl|at_mean_arrival|mean_clock_arrival' $(HANDOFF)/sdc/*.sdc; then \
	  echo "handoff: FAIL the constraints above source a file or call a helper"; exit 1; fi
	@echo "handoff: no written constraints source a file or call a helper"

# Check the top's GDS for the partitions, and merge them in if the flow did not
# Seen to merge a top GDS whose rtm_part cell was cleared, and to fail on one whose rtm_part had lost the
# shapes of one layer.
	@echo "handoff: rtm_top GDS"
	$(HANDOFF_KLAYOUT) -r $(PROJECT_ROOT)/scripts/handoff/gds.py -rd top_gds=$(BUILD)/rtm_top/rtm_top_final.gds \
	  -rd part_gds=$(HANDOFF)/gds/rtm_part.gds -rd part_cell=rtm_part -rd out_gds=$(HANDOFF)/gds/rtm_top.gds \
	  > $(HANDOFF_WORK)/gds.log 2>&1 || { cat $(HANDOFF_WORK)/gds.log; exit 1; }
	@cat $(HANDOFF_WORK)/gds.log
	@if cmp -s $(BUILD)/rtm_top/rtm_top_final.gds $(HANDOFF)/gds/rtm_top.gds; \
	  then $(handoff_list_top_gds_copied); else $(handoff_list_top_gds_merged); fi

# Copy the power intent and the IR maps
	@$(handoff_copy_intent)

# Check that no final data were rebuilt while the hand-off read them
# Seen to fail on the stamps of a hand-off that began before the top was placed, routed and written again.
	@ls -1 $(handoff_stamp_globs) 2>/dev/null | sort | cmp -s - $(HANDOFF_WORK)/final_stamps.txt \
	  || { echo "handoff: FAIL final data were rebuilt during the hand-off, run it again when the rebuild ends"; exit 1; }

# List every file and check that none is missing or empty
# Seen to fail on a listing with a missing file, an empty one and an unparsed line, and on a stray file.
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff/manifest.py --root $(PROJECT_ROOT) --handoff $(HANDOFF) \
	  --listing $(HANDOFF_WORK)/listing.txt
	touch $@

# Write one mode's constraints
# The session loads all three corners, so that each budget's reference register is the one nearest the mean
# clock arrival at every corner. Sign-off resolves the constraints at each corner on its own, so its register
# can differ from the one written here. The script fails when the constraints count from the mean arrival but
# no delay names a register, as it did on partition constraints that took the clock tree as not built.
handoff_block_libs_rtm_part = $(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach library,$(HANDOFF_MEMORY_LIBS),$(corner) $(library)))
handoff_block_libs_rtm_top  = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF)/lib/rtm_part_$(corner).lib)
handoff_netlist_rtm_part    = $(BUILD)/rtm_part/rtm_part_final.v
handoff_netlist_rtm_top     = $(BUILD)/rtm_top/rtm_top_final.v

define handoff_sdc_rule
$(HANDOFF)/sdc/$(1)_%.sdc:
	@echo "handoff: $(1) constraints of mode $$*"
	@env HANDOFF_TOP=$(1) HANDOFF_MODE=$$* HANDOFF_CONSTRAINTS=$(PROJECT_ROOT)/constraints/$(1)_$$*.sdc \
	  HANDOFF_NETLIST=$$(handoff_netlist_$(1)) HANDOFF_CELL_LIBERTY=$(ASAP7_LIBS) \
	  HANDOFF_BLOCK_LIBERTY='$$(handoff_block_libs_$(1))' \
	  HANDOFF_SPEF='$$(foreach corner,$$(HANDOFF_CORNERS),$$(corner) $(HANDOFF)/spef/$(1)_$$(corner).spef)' \
	  HANDOFF_SDC=$$@ $$(HANDOFF_TIMER) $(PROJECT_ROOT)/scripts/handoff/write_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc/$(1)_$$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc/$(1)_$$*.log; rm -f $$@; exit 1; }
	@grep '^write_sdc:' $(HANDOFF_WORK)/sdc/$(1)_$$*.log
endef
$(foreach level,rtm_part rtm_top,$(eval $(call handoff_sdc_rule,$(level))))

# Try the views as a new user would
# Each mode at each corner is timed in a fresh session from the hand-off's abstracts, Liberty, netlist,
# parasitics and constraints, with the kit's cells and memories. Every session runs even when one before it
# fails, and the trial fails if any view was not read.
handoff_try_lefs_rtm_part = $(cell_lefs) $(HANDOFF_MEMORY_LEFS) $(HANDOFF)/lef/rtm_part.lef
handoff_try_lefs_rtm_top  = $(cell_lefs) $(HANDOFF)/lef/rtm_part.lef $(HANDOFF)/lef/rtm_top.lef
handoff_try_libs_rtm_part = $(HANDOFF_MEMORY_LIBS)
handoff_try_libs_rtm_top  = $(HANDOFF_MEMORY_LIBS) $(HANDOFF)/lib/rtm_part_CORNER.lib
handoff_try_sessions = $(foreach level,rtm_top rtm_part,$(foreach mode,$(handoff_modes_$(level)),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/try/$(level)_$(mode)_$(corner).log)))

define handoff_try_rule
$(HANDOFF_WORK)/try/$(1)_$(2)_$(3).log:
	@mkdir -p $(HANDOFF_WORK)/try
	@env TRY_TOP=$(1) TRY_MODE=$(2) TRY_CORNER=$(3) \
	  TRY_LEFS='$$(handoff_try_lefs_$(1))' TRY_CELL_LIBERTY=$(ASAP7_LIBS) \
	  TRY_LIBERTY='$$(subst CORNER,$(3),$$(handoff_try_libs_$(1)))' \
	  TRY_NETLIST=$(HANDOFF)/netlist/$(1).v TRY_SPEF=$(HANDOFF)/spef/$(1)_$(3).spef TRY_SDC=$(HANDOFF)/sdc/$(1)_$(2).sdc \
	  TRY_MODEL=$(HANDOFF)/lib/$(1)_$(3).lib \
	  $(VIEWER) -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/handoff/try_timing.tcl > $$@.run 2>&1; \
	  status=$$$$?; mv $$@.run $$@; \
	  grep '^try_timing: .*\(setup\|hold\|FAIL\|not read:\|every view\)' $$@; \
	  exit $$$$status
endef
$(foreach level,rtm_part rtm_top,$(foreach mode,$(handoff_modes_$(level)),\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_try_rule,$(level),$(mode),$(corner))))))

handoff-try: handoff
	@echo "handoff-try: timing every mode at every corner from the hand-off, then reading its GDS"
	@rm -rf $(HANDOFF_WORK)/try
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(HANDOFF_THREADS) $(handoff_try_sessions) || status=1; \
	$(HANDOFF_KLAYOUT) -r $(PROJECT_ROOT)/scripts/handoff/try_gds.py \
	  -rd files="rtm_part=$(HANDOFF)/gds/rtm_part.gds rtm_top=$(HANDOFF)/gds/rtm_top.gds" \
	  > $(HANDOFF_WORK)/try/gds.log 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/try/gds.log; \
	grep -h '^try_timing: .*\(setup\|hold\) ' $(handoff_try_sessions) > $(HANDOFF_WORK)/try/timing.txt 2>/dev/null; \
	read=$$(grep -l '^try_timing: .*every view read' $(handoff_try_sessions) 2>/dev/null | wc -l); \
	echo "handoff-try: $$read of $(words $(handoff_try_sessions)) sessions read every view, figures in $(HANDOFF_WORK)/try/timing.txt"; \
	if [ $$status -ne 0 ]; then echo "handoff-try: FAILED, see $(HANDOFF_WORK)/try"; fi; \
	exit $$status

.DEFAULT_GOAL := $(handoff_default_goal)
