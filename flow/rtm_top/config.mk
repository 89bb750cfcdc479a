# rtm_top flow settings

# Design
export DESIGN_NAME     = rtm_top
export DESIGN_NICKNAME = rtm_top
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_ROOT)/constraints/rtm_top_func.sdc
export SYNTH_NETLIST_FILES = $(LEVEL_NETLIST)
TOP_FLOW    = $(PROJECT_ROOT)/flow/rtm_top
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# The flow drops SDC_FILE after synthesis, so later steps read it under this name.
export LEVEL_SDC = $(SDC_FILE)

# Partition views
# The hardened partition's abstract and timing views, written from its placed or routed database.
export PARTITION         = rtm_part
export PARTITION_PATTERN = u_part_.*
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/rtm_part/views
export PARTITION_LEF      = $(PARTITION_VIEWS)/rtm_part.lef
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/rtm_part_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_VIEWS)/rtm_part_fast.lib

# Libraries
# LVT comes first, so flops, clock buffers and taps are LVT, as in the partition.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIB)

# Supplies
# The partitions sit on the switched rail and the top's cells on the always-on rail, with one ground.
export PWR_NETS_VOLTAGES = VDD_AO 0.63 VDD_RM 0.63
export GND_NETS_VOLTAGES = VSS 0.0

# Floorplan
# The die follows from the partition outline in floorplan.tcl: eight partitions west to east with channels
# between them, a halo round each, a band of top rows to each pin edge, and an end at each side. With release
# 1.1's one-entry command registers, ten rows a band and 6 um ends read 65.4% of the rows (5,097 um2 of cells
# and taps; bands 68% and 64%, ends 67%). Nine rows in the north band overflowed in global routing at the edge
# gcell rows under the lanes' pins, and with the core moved 0.81 um in to give those rows tracks, the tree's tap
# under the first partition came some 50 ps late and hold repair took 3,864 buffers (71.4%). Ten rows a band and
# 5 um ends give 68.1%; 4.8 um ends overflowed. Release 1.0's four-entry FIFOs had thirteen rows a band.
# Once the partition's input buffers stood at its pins, the same floorplan overflowed in the gcell row between
# each band and the partitions' pins (141% at the tightest). A halo of five rows there in place of four gives
# that row a quarter more horizontal tracks and no cell rows: 127% at the tightest, 67.9% of the rows. Six rows
# routed too, but its repair took 110 um2 more buffers and the rows read 69.3%. Release 1.4's partition is ten
# rows taller, which lengthens the ends' rows: 5 um ends read 66.8%, and 4.8 um ends, whose partitions stand
# one 0.432 um step further west, route and read 68.0%.
export CORE_MARGIN      = 0.54
export CHANNEL_WIDTH    = 6.0
export PARTITION_HALO_X = 2.0
export PARTITION_HALO_Y = 1.35
export BAND_ROWS        = 10
export END_WIDTH        = 4.8
export TAP_PITCH        = 25
export BUMP_PITCH       = 50
export BUMP_PAD         = 16
# M7 supply straps, VDD_AO and VSS pairs over the bands and ends, VDD_RM and VSS pairs over the partitions
# With pairs every 10.8 um over the partitions, VDD_RM dropped 1.35% between their M6 pins and ideal M9
# straps, and 0.19% with pairs every 2.16 um. In the bands, pairs every 10.8 um, with two more pairs in each
# end column, left VDD_AO at 2.15% in sign-off. Pairs every 3.24 um left 85 router violations after the routed
# repair, and every 5.4 um took 4,176 hold buffers (3,043 at 10.8 um) and 72.1% of the rows. Every 7.2 um,
# with one more pair in each end column, gives 1.93% in sign-off and 71.4% of the rows.
export PDN_M7_PITCH           = 7.2
export PDN_END_M7_OFFSETS     = 4.6
export PDN_PARTITION_M7_PITCH = 2.16
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# The floorplan script places the pins, so the flow's pin placement leaves them as they are.
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl

# Placement
# The clock tree's hold buffers and repair add about a third to the placed cells. Packed to 0.72, a spot of
# 12 x 8 um in the south band beside the last partition ended at 123% of what detailed routing can fill, and
# the router stopped at 5 violations there. At 0.64, with the allocator's order for partitions that are behind,
# the repair after the tree rebuilt the allocator's cones into the north band between partitions 5 and 6, and
# global routing stayed 20 tracks short there on M2, M4 and M6. At 0.60 the band keeps room for that logic:
# global routing ends with no overflow, and with no cone rebuilt after the tree.
export PLACE_DENSITY          = 0.60

# Slew and load repair keeps a tenth of each limit in hand, in every stage and in the repair on the extracted
# routes. Without it, that repair left an INVx1 driving eleven inverters at 347 ps against the 320 ps limit.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan
# The top's flops are stitched by place once global placement has run: chains 0 to 7 behind the partitions'
# chains, chain 8 through the clk_ring flops. Repair then builds the scan enable tree.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch_top.tcl
export SCAN_CHAINS      = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Later stages
# Their settings stand in files of their own, so that a change there leaves the placement as it is.
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
