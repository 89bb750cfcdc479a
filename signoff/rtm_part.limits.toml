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

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_64x64 = 0.8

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
