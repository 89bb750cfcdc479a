# rtm_part sign-off
include = "signoff/rtm_part.limits.toml"
design = "designs/rtm_part.json"

[files]
synth = "build/rtm_part/synth/rtm_part.v"
def = "build/rtm_part/rtm_part_final.def"
gds = "build/rtm_part/rtm_part_final.gds"

# Port budgets
# Every input is registered at the partition's edge and every output leaves a register, so the top and the
# partition each take half the period. The top's band registers drive the inputs and its clamps load the outputs.
# The band registers' fast-corner clock-to-output, 25 ps after derating, is the earliest a functional input
# arrives. Scan and test inputs may arrive with the clock.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.4545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Memories, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rtm_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtm_part_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched in the layout, so the RTL's scan ports are unused and its scan outputs tied low"

# Power over the workload's measured window
# The workload run ends with slower checks after its window, which would dilute the peak load.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
