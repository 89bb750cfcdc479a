# Partition rtm_part: the specification's limits, placed eight times under rtm_top.
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 39,000 cells per partition.
cells = 78000

[limits]
# Static drop scales with current, so 3% at 1.25 times peak load is 2.4% at peak.
# Of that, 0.4% is the partition's share and 2.0% the top's.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Memories are counted at their abstract views' own power. Those views charge 1.345 pJ at every edge of each
# clock pin, about 6.0 mW for a 1R1W macro and 3.1 mW for the single-port one at 1.1 GHz with the clocks
# running every cycle, which is above the specification's 2.0, 0.8 and 1.5 mW. No macro_mw is set, because
# the command adds it to a view's own power and would count every memory twice.
[power]
corner = "SS"

# Outline at RTL freeze, 141.48 x 111.24 um
[[goal]]
figure = "die_area_um2"
max = 15750

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
