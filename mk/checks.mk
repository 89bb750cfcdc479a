# Project checks beyond sign-off

include tools/project_checks.mk

# Rules here must not take over the Makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS         = $(BUILD)/checks
PART_SIGNOFF   = $(BUILD)/rtm_part/signoff_full
TOP_SIGNOFF    = $(BUILD)/rtm_top/signoff_full
PENDING        = $(PROJECT_ROOT)/signoff/pending
PART_VIEWS     = $(or $(PARTITION_VIEWS),$(BUILD)/rtm_part/views)
MACRO_LIBERTY  = $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64,$(ASAP7_LIBS)/$(macro).lib)

# Flat timing
# Each level's netlist and parasitics come from its own sign-off run, which writes them from the layout.
# Seen to fail on a placed top timed with its clocks propagated through no tree (setup -8,537 ps and hold
# -7,803 ps in func at SS), on missing top parasitics, and on the placed top's unbuffered scan inputs in
# shift at FF (hold -11.3 ps).
FLAT_MODES        ?= func rm_off shift
FLAT_CORNERS      ?= SS TT FF
FLAT_TOP_NETLIST  ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF     ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef
FLAT_PART_SPEF    ?= $(PART_SIGNOFF)/parasitics/CORNER.spef
FLAT_DIR          ?= $(CHECKS)/flat

# Run one session for each mode and corner, FLAT_SESSIONS at a time, and fail if any fails or gives no figures.
# Each session holds both levels flat, so the run first makes sure that enough memory is free. A session took
# about 14 minutes in the release run's checks, two at a time, so that the nine did not end before the run was
# stopped; in make signoff the check runs after both levels' sign-off, with the memory to itself. The path
# searches through the partitions' boundary pins take about 5.5 minutes of that, one thread a session.
FLAT_MEMORY_GB ?= 6
FLAT_SESSIONS  ?= 5
define run_flat_timing
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.tsv
	@available=$$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo); \
	  if [ $$available -lt $$(( $(FLAT_MEMORY_GB) * $(FLAT_SESSIONS) )) ]; then \
	    echo "flat-timing: FAILED, $$available GB free, under $(FLAT_MEMORY_GB) GB for each of $(FLAT_SESSIONS) sessions"; exit 1; fi
	@echo "flat-timing: copying the netlists and parasitics, so that a level's new run cannot change them midway"
	@rm -rf $(FLAT_DIR)/inputs
	@mkdir -p $(FLAT_DIR)/inputs
	@cp $(FLAT_TOP_NETLIST) $(FLAT_DIR)/inputs/top.v && cp $(FLAT_PART_NETLIST) $(FLAT_DIR)/inputs/part.v \
	  || { echo "flat-timing: FAILED, a netlist is missing"; exit 1; }
	@for corner in $(FLAT_CORNERS); do \
	  if [ "$(FLAT_TOP_SPEF)" != none ]; then cp $(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) $(FLAT_DIR)/inputs/top.$$corner.spef \
	    || { echo "flat-timing: FAILED, the top's $$corner parasitics are missing"; exit 1; }; fi; \
	  cp $(subst CORNER,$$corner,$(FLAT_PART_SPEF)) $(FLAT_DIR)/inputs/part.$$corner.spef \
	    || { echo "flat-timing: FAILED, the partition's $$corner parasitics are missing"; exit 1; }; \
	done
	@status=0; running=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat-timing: $$mode at $$corner"; \
	  env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ROOT=$(PROJECT_ROOT) \
	    FLAT_TOP_NETLIST=$(FLAT_DIR)/inputs/top.v FLAT_PART_NETLIST=$(FLAT_DIR)/inputs/part.v \
	    FLAT_TOP_SPEF=$(if $(filter none,$(FLAT_TOP_SPEF)),none,$(FLAT_DIR)/inputs/top.$$corner.spef) \
	    FLAT_PART_SPEF=$(FLAT_DIR)/inputs/part.$$corner.spef \
	    FLAT_LIBERTY=$(ASAP7_LIBS) FLAT_MACROS='$(MACRO_LIBERTY)' FLAT_PENDING=$(PENDING) \
	    FLAT_RESULT=$(FLAT_DIR)/$$mode.$$corner.tsv FLAT_BOUNDARY=$(FLAT_DIR)/$$mode.$$corner.boundary.tsv \
	    $(FLAT_TIMER) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 & \
	  running="$$running $$!"; \
	  if [ $$(echo $$running | wc -w) -ge $(FLAT_SESSIONS) ]; then \
	    for job in $$running; do wait $$job || status=1; done; running=""; fi; \
	done; done; \
	for job in $$running; do wait $$job || status=1; done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  grep '^\(flat_timing: \([a-z_]* *\(setup\|hold\) \|FAIL\|note\)\|boundary_figures: [^u]\)' $(FLAT_DIR)/$$mode.$$corner.log; \
	  if [ "$$(grep -c . $(FLAT_DIR)/$$mode.$$corner.tsv 2>/dev/null)" != 2 ]; then \
	    echo "flat_timing: $$mode $$corner gave no figures, see $(FLAT_DIR)/$$mode.$$corner.log"; status=1; fi; \
	done; done; \
	grep -h 'flat_timing/' $(FLAT_DIR)/*.tsv > $(FLAT_DIR)/summary.tsv 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAILED, see $(FLAT_DIR)"; else echo "flat-timing: passed"; fi; \
	exit $$status
endef

.PHONY: flat-timing flat-timing-placed
flat-timing:
	$(run_flat_timing)

# Time the placed top over the routed partition
# The top's netlist is written from its placed DEF, which has no clock tree and no wires yet.
flat-timing-placed: FLAT_DIR = $(CHECKS)/flat_placed
flat-timing-placed: FLAT_TOP_NETLIST = $(CHECKS)/flat_placed/rtm_top_placed.v
flat-timing-placed: FLAT_TOP_SPEF = none
flat-timing-placed:
	@mkdir -p $(FLAT_DIR)
	@{ for lef in $(cell_lefs) $(PART_VIEWS)/rtm_part.lef; do echo "read_lef $$lef"; done; \
	  echo "read_def $(BUILD)/rtm_top/rtm_top_placed.def"; \
	  echo "write_verilog $(FLAT_TOP_NETLIST)"; } > $(FLAT_DIR)/netlist.tcl
	$(VIEWER) -no_init -no_splash -exit $(FLAT_DIR)/netlist.tcl > $(FLAT_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/netlist.log; exit 1; }
	$(run_flat_timing)

# Compare the partition's views with flat timing on its boundary
# The top is timed over each corner's view in a session of its own, as sign-off times it. For each data pin of
# every copy, each check and each edge at the pin, the worst path slack through the pin is set against the one
# that make flat-timing found with the same search. A view may be at most 2 ps optimistic. A pin where one
# session finds a path and the other none, or where a search kept as many paths as allowed, fails. Pins where
# the view is more than 10 ps pessimistic are listed in VIEW_DIR, since integration gets that margin back only
# by timing flat. Pin slacks are written beside the path slacks for reading and are not judged. Run make
# flat-timing first. Seen to fail on the release 1.0 views, which were written from the router's own
# parasitics (14 ps in setup at SS, 47 ps in hold, on pin slacks), and on a copy of the release 1.1 slow view
# with every clk_core table of ref_bank[13] made 5 ps faster (make view-correlation VIEW_CORNERS=SS:slow
# PART_VIEWS=that copy's folder): setup 5.04 ps optimistic on u_part_3/ref_bank[13] and 3.84 ps on u_part_5's,
# 4 findings. The other copies' ref_bank[13] read 12 ps pessimistic over the release view, so they stayed within.
VIEW_MODE         ?= func
VIEW_CORNERS      ?= SS:slow FF:fast
VIEW_DIR          ?= $(CHECKS)/view_correlation
VIEW_LIMIT_PS      = 2.0
VIEW_PESSIMISM_PS  = 10.0

.PHONY: view-correlation
view-correlation:
	@mkdir -p $(VIEW_DIR)
	@rm -f $(VIEW_DIR)/*.tsv
	@status=0; pairs=""; \
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; view=$(PART_VIEWS)/rtm_part_$${pair##*:}.lib; \
	  echo "view-correlation: $(VIEW_MODE) at $$corner over $$view"; \
	  env VIEWS_MODE=$(VIEW_MODE) VIEWS_CORNER=$$corner VIEWS_ROOT=$(PROJECT_ROOT) \
	    VIEWS_DATABASE=$(TOP_SIGNOFF)/layout/final.odb VIEWS_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	    VIEWS_LIBERTY=$(ASAP7_LIBS) VIEWS_MACROS='$(MACRO_LIBERTY)' VIEWS_PART_LIBERTY=$$view \
	    VIEWS_RESULT=$(VIEW_DIR)/$(VIEW_MODE).$$corner.views.tsv \
	    $(VIEWER) -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/views_timing.tcl \
	    > $(VIEW_DIR)/$(VIEW_MODE).$$corner.log 2>&1 \
	    || { grep '^views_timing: FAIL' $(VIEW_DIR)/$(VIEW_MODE).$$corner.log || tail -5 $(VIEW_DIR)/$(VIEW_MODE).$$corner.log; status=1; }; \
	  grep '^boundary_figures: [^u]' $(VIEW_DIR)/$(VIEW_MODE).$$corner.log; \
	  pairs="$$pairs --corner $$corner $(VIEW_DIR)/$(VIEW_MODE).$$corner.views.tsv $(FLAT_DIR)/$(VIEW_MODE).$$corner.boundary.tsv"; \
	done; \
	python3 $(PROJECT_ROOT)/scripts/view_correlation.py $$pairs --limit $(VIEW_LIMIT_PS) --pessimism $(VIEW_PESSIMISM_PS) \
	  --out $(VIEW_DIR)/$(VIEW_MODE).figures.tsv --pessimism-out $(VIEW_DIR)/$(VIEW_MODE).pessimism.tsv || status=1; \
	exit $$status

# Four-state reset simulation
# The RTL runs first, then the netlists, which are the final ones unless named otherwise. Seen to fail on a
# synthesized top whose core reset synchronizer took a constant 1 in place of rst_core_n.
RESET_TOP_NETLIST  ?= $(TOP_SIGNOFF)/layout/final.v
RESET_PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
RESET_DIR          ?= $(CHECKS)/reset
reset_simulate = env FOUR_STATE_SIMULATE='$(FOUR_STATE_SIMULATE)' CELL_MODELS=$(ASAP7_DIR)/verilog/stdcell \
  $(PROJECT_ROOT)/scripts/reset_four_state

.PHONY: reset-four-state
reset-four-state:
	$(reset_simulate) $(RESET_DIR)/rtl
	$(reset_simulate) $(RESET_DIR)/netlist $(RESET_TOP_NETLIST) $(RESET_PART_NETLIST)

# Targets that sign-off does not measure
# Netlists, layouts and voltage files come from each level's sign-off run. Utilization and channels are
# those of the floorplan check, run on the layout without its filler and decap cells. Seen to fail on a
# partition netlist with its RVT cells renamed SLVT (87.8%), a partition layout without its northern rows
# (125.4%), u_part_7 moved 10 um east (a 16.264 um channel), a grant wire of three stages (9 edges), and a
# top voltage file with 12 mV at the pins of u_part_3 (2.65%).
TARGETS_PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
TARGETS_TOP_NETLIST  ?= $(TOP_SIGNOFF)/layout/final.v
TARGETS_PART_DEF     ?= $(PART_SIGNOFF)/layout/final.def
TARGETS_TOP_DEF      ?= $(TOP_SIGNOFF)/layout/final.def
TARGETS_PART_IR      ?= $(PART_SIGNOFF)/ir
TARGETS_TOP_IR       ?= $(TOP_SIGNOFF)/ir
TARGETS_IMAGES       ?= $(PROJECT_ROOT)/doc/images
TARGETS_ONLY         ?= slvt,floorplan,latency,ir
TARGETS_DIR          ?= $(CHECKS)/targets
TARGETS_DESIGN       ?= designs/rtm_top.json

.PHONY: check-targets
check-targets:
	python3 $(PROJECT_ROOT)/scripts/targets.py --root $(PROJECT_ROOT) --out $(TARGETS_DIR) --pending $(PENDING) \
	  --part-netlist $(TARGETS_PART_NETLIST) --top-netlist $(TARGETS_TOP_NETLIST) \
	  --part-def $(TARGETS_PART_DEF) --top-def $(TARGETS_TOP_DEF) \
	  --part-lefs '$(strip $(cell_lefs) $(call macro_lefs,rtm_part))' \
	  --top-lefs '$(strip $(cell_lefs) $(PART_VIEWS)/rtm_part.lef)' \
	  --viewer '$(VIEWER) -no_init -no_splash -exit' --simulate '$(FOUR_STATE_SIMULATE)' \
	  --cell-models $(ASAP7_DIR)/verilog/stdcell --design $(TARGETS_DESIGN) \
	  --liberty $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	  --part-ir $(TARGETS_PART_IR) --top-ir $(TARGETS_TOP_IR) \
	  --image-tool '$(IMAGE_TOOL)' --images $(TARGETS_IMAGES) --only $(TARGETS_ONLY)

# Every check of this file, each run even when one before it fails; the views are compared with flat timing
# after it, since the comparison reads its boundary figures
.PHONY: project-checks
project-checks:
	@status=0; \
	for target in flat-timing view-correlation reset-four-state check-targets; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

.DEFAULT_GOAL := $(checks_default_goal)
