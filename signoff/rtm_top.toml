# rtm_top sign-off
include = ["signoff/rtm_top.limits.toml", "signoff/rtm_top.bumps.toml"]
design = "designs/rtm_top.json"

# The partition's views, written from its placed or routed database
[vars]
part = "build/rtm_part/views"

[files]
synth = "build/rtm_top/synth/rtm_top.v"
def = "build/rtm_top/rtm_top_final.def"
gds = "build/rtm_top/rtm_top_final.gds"

# Memories inside the partitions, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The hardened partition
[[macro]]
name = "rtm_part"
lef = "$part/rtm_part.lef"
gds = "build/rtm_part/rtm_part_final.gds"
lib = { slow = "$part/rtm_part_slow.lib", typical = "build/rtm_top/partition_typical/rtm_part_typical.lib", fast = "$part/rtm_part_fast.lib" }
# The partition's own whole run, whose verdict on this GDS and RTL the levels check reads
report = "build/rtm_part/signoff_full/report.json"

# Ports that the specification leaves to the project
# Scan chains give the tester a fifth of the period on each side, in every mode.
[[timing.port]]
name = "scan_in*"
modes = ["func", "rm_off", "shift"]
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "rm_off", "shift"]
output_pct = [0, 20]
load_ff = 5

# Clocks, resets and the regulator handshake have drivers and loads alone: the handshake and the resets are
# asynchronous and bounded by set_max_delay.
[[timing.port]]
name = "clk_*"
modes = ["func", "rm_off", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func", "rm_off", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "reg_*"
modes = ["func", "rm_off", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift keeps the functional budgets of every other port
[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "dmd_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sens_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rtm_top_func.sdc"]

[[mode]]
name = "rm_off"
sdc = ["constraints/rtm_top_rm_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtm_top_shift.sdc"]

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["reg_rm_good"]
reason = "the package regulator drives it without a clock of this die"

# Ring stations and their core sides
[[crossing]]
scheme = "synchroniser"
from = ["*station.req_q*", "*station.reload_ack_q*", "*station.snap_req_q*"]
reason = "four-phase handshake requests from the ring side, each through a two-flop synchronizer into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["*station_core.xfer_ack_q*", "*station_core.snap_ack_q*"]
reason = "acknowledges from the core side, each through a two-flop synchronizer into clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_powerseq.reload_q", "g_chain[*].u_ctl_pipe.stage_q"]
reason = "the sequencer's reload request, a level held until the stations acknowledge, passes the control pipe to each station's two-flop synchronizer into clk_ring"

[[crossing]]
scheme = "qualified"
from = ["*station.xfer_addr_q*", "*station.xfer_data_q*", "*station_core.snap_data_q*"]
reason = "address, data and status held for the whole handshake and taken only on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "asserted at any time, released through two-flop synchronizers in their own domains"
modes = ["func", "rm_off"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL chains the partitions through their scan clamps to scan_out and leaves scan_in[8] unused; scan flops replace the plain ones after the floorplan, and the layout stitches the top's flops between the last clamps and scan_out and through the ring's flops into chain 8"

# Power over the workload's measured window
# The workload run ends with slower checks after its window, which would dilute the peak load. Each partition
# draws the power of its own whole sign-off run (the report named under its [[macro]] entry), so that the
# top's VDD_RM drop at the partitions' pins is not left at zero.
[power]
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
