# Top level rtm_top: the specification's limits.
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 25,000 cells of the top's own logic.
cells = 50000

[limits]
# 2.4% at peak load is shared as 0.4% inside each partition and 2.0% here.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk_core"
modes = ["func", "rm_off"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "rm_off"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Activations from the channel controllers
[[timing.port]]
name = "act_*"
modes = ["func", "rm_off"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Demand levels
[[timing.port]]
name = "dmd_*"
modes = ["func", "rm_off"]
input_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Refresh commands out, ready in
[[timing.port]]
name = "ref_*"
modes = ["func", "rm_off"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Temperature sensor data
[[timing.port]]
name = "sens_*"
modes = ["func", "rm_off"]
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Register ring, on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func", "rm_off"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained workload throughput, 32 activations per cycle die-wide
[[goal]]
figure = "bench_activations_per_kcycle"
min = 32000

# Outline at RTL freeze, 1,192.86 x 122.04 um, with room for one more row in each band, which the top's 68%
# needs at its placed cell count
[[goal]]
figure = "die_area_um2"
max = 146250
