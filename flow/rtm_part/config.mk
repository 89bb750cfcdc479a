# rtm_part flow settings

# Design
export DESIGN_NAME     = rtm_part
export DESIGN_NICKNAME = rtm_part
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_ROOT)/constraints/rtm_part_func.sdc
export SYNTH_NETLIST_FILES = $(LEVEL_NETLIST)
PART_FLOW   = $(PROJECT_ROOT)/flow/rtm_part
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# The flow drops SDC_FILE after synthesis, so the repair after the clock tree reads it under this name.
export LEVEL_SDC = $(SDC_FILE)

# Libraries
# LVT comes first, so the clock buffers, taps and fill are LVT. SLVT is kept for the few paths that need it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS      = slow fast
MACROS = fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# Supplies
# The partition sits on the switched rail, and its grid names it.
export PWR_NETS_VOLTAGES = VDD_RM 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# Floorplan
# The core is 139.32 x 108.81 um, 2,580 sites by 403 rows, so that the routed partition's cells, taps and
# macros come to 63% of it. The trial synthesis record in runs/ derived 404 rows. With the port's seven-to-one
# order and per-port visit pointer the routed partition had 9,313 um2 of cells, taps and macros, and 393 rows
# read 63.0%. The token client's hold list of 64 entries and the port's kept grant brought 9,594 um2, 64.9% of
# 393 rows. 404 rows, the outline at RTL freeze, left global routing 3 tracks short on M6 near the north edge,
# and 403 rows route.
# The pins are placed with the floorplan, as a footprint, so the flow's own pin placement is skipped.
export DIE_AREA  = 0 0 141.48 110.97
export CORE_AREA = 1.08 1.08 140.4 109.89
export FOOTPRINT_TCL       = $(PART_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(COMMON_FLOW)/taps.tcl
export PDN_TCL             = $(PART_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Placement
# The west sides of the east lanes' inner macros, where their pins meet the routes of the lanes' edge pins,
# are the tightest spot of global routing (97 to 98%). At a target density of 0.68 one more register in the
# token client left M2 one track short there. At 0.66 the scheduler's pay-back gate left M6 two tracks short
# at the west side of lane 3's inner macro, where the outer macro's wires come down after crossing it; 0.64
# spreads the cells enough to route it.
export PLACE_DENSITY         = 0.64
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan
# The chains are stitched by place once global placement has run, before repair builds the scan enable tree.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS      = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Later stages
# Their settings stand in files of their own, so that a change there leaves the placement as it is.
include $(PART_FLOW)/cts.mk
include $(PART_FLOW)/route.mk
