# rtm_top hold ECO settings

# Data pins under this hold slack at the fast corner, on parasitics that follow sign-off's wires, get hold cells
# in front (flow/rtm_top/eco_hold.tcl). On the release run's routed top, two pins stood under 6 ps there: the
# clk_ring scan link that sign-off failed at -1.9 ps (-2.1 ps here) and a clk_core FIFO bit at +5.6 ps.
ECO_HOLD_MARGIN = 3
ECO_HOLD_CELL   = HB1xp67_ASAP7_75t_R
ECO_MAX_CELLS   = 4
ECO_SCAN_PORTS  = scan_en test_mode
