#!/usr/bin/env python3
"""Mutated copies of the RTL

    scripts/mutant_apply.py --list
    scripts/mutant_apply.py NAME SOURCE_DIR OUT_DIR

Copies every file of SOURCE_DIR (an rtl/ folder) to OUT_DIR and applies the
named mutant, one of the survivors of sign-off's mutant check. Each mutant is
an edit that must match exactly once. Sign-off mutates a single
instance, so an edit limits itself to that instance where a generate index
names it. A module that the partition and the top share is mutated in all
eight partitions, which is more than sign-off's mutant of partition 0,
unless the mutant also lists the edits that give the scheduler a MUTATE
parameter set only in u_part_0, or the port controller one set only in a
single port of a single partition.
"""

import shutil
import sys
from pathlib import Path

# Edits that set the scheduler's MUTATE parameter in partition 0 alone
PARTITION_0 = [
    ("rtm_sched.sv", [("module rtm_sched (", "module rtm_sched #(parameter bit MUTATE = 0) (")]),
    ("rtm_part.sv", [("  parameter int MITQ_DEPTH = 32\n",
                      "  parameter int MITQ_DEPTH = 32,\n  parameter bit MUTATE = 0\n"),
                     ("  rtm_sched u_sched (", "  rtm_sched #(.MUTATE(MUTATE)) u_sched (")]),
    ("rtm_top.sv", [("  rtm_part u_part_0 (", "  rtm_part #(.MUTATE(1)) u_part_0 (")]),
]



def one_port(part, port):
    """Edits that set the port controller's MUTATE parameter in one port of one partition"""
    return [
        ("rtm_port_ctrl.sv", [("module rtm_port_ctrl (", "module rtm_port_ctrl #(parameter bit MUTATE = 0) (")]),
        ("rtm_sched.sv", [("module rtm_sched (", "module rtm_sched #(parameter int MUTATE_PORT = -1) ("),
                          ("    rtm_port_ctrl u_port (",
                           "    rtm_port_ctrl #(.MUTATE(MUTATE_PORT == p)) u_port (")]),
        ("rtm_part.sv", [("  parameter int MITQ_DEPTH = 32\n",
                          "  parameter int MITQ_DEPTH = 32,\n  parameter int MUTATE_PORT = -1\n"),
                         ("  rtm_sched u_sched (", "  rtm_sched #(.MUTATE_PORT(MUTATE_PORT)) u_sched (")]),
        ("rtm_top.sv", [(f"  rtm_part u_part_{part} (", f"  rtm_part #(.MUTATE_PORT({port})) u_part_{part} (")]),
    ]


# name: (file, [(text, mutated text), ...], sign-off's description[, more edits])
MUTANTS = {
    "part_scale_28": (
        "rtm_ref_timers.sv",
        [("end else if (scale_valid && scale_channel == 5'(c)) begin",
          "end else if ((c == 28 ? 1'b1 : scale_valid) && scale_channel == 5'(c)) begin")],
        "u_sched.u_timers.scale_valid stuck at 1 in g_channel[28].channel_scale",
    ),
    "part_scale_7": (
        "rtm_ref_timers.sv",
        [("end else if (scale_valid && scale_channel == 5'(c)) begin",
          "end else if ((c == 7 ? !scale_valid : scale_valid) && scale_channel == 5'(c)) begin")],
        "u_sched.u_timers.scale_valid inverted in g_channel[7].channel_scale",
    ),
    "part_payback_row": (
        "rtm_port_ctrl.sv",
        [("      periodic_row      <= periodic_row_next;\n",
          "      periodic_row      <= periodic_row_next;\n"
          "      periodic_row_next[11] <= !periodic_row_next[11];\n")],
        "u_sched.g_port[1].u_port.periodic_row_next[11] inverted when not filled (every port here)",
    ),
    "part_cfg_threshold": (
        "rtm_cfg.sv",
        [("    end else if (cfg_valid) begin",
          "    end else if (cfg_valid || cfg_addr == 3'd0) begin")],
        "cfg_valid_q stuck at 1 in the logic of u_cfg.threshold",
    ),
    "part_therm_read": (
        "rtm_sched.sv",
        [("      therm_read <= 1'b0;",
          "      therm_read <= 1'b1;")],
        "the reset value of u_sched.therm_read stuck at 1",
    ),
    "top_cfg_demand_level": (
        "rtm_cfg.sv",
        [("    end else if (cfg_valid) begin",
          "    end else if (cfg_valid || cfg_addr == 3'd2) begin")],
        "u_part_2.cfg_valid_q stuck at 1 in the logic of u_part_2.u_cfg.demand_level (every partition here)",
    ),
    "top_lane_ready": (
        "rtm_lane.sv",
        [("      in_valid <= act_valid && ready;",
          "      in_valid <= act_valid;")],
        "u_part_7.g_lane[2].u_lane.ready stuck at 1 in the logic of in_valid (every lane here)",
    ),
    "top_rail_timeout_write": (
        "rtm_powerseq.sv",
        [("      if (write_addr == 4'd5) begin\n        rail_timeout_q <= write_data;\n      end\n    end\n",
          "    end\n    if (rst_n && write_addr == 4'd5) begin\n      rail_timeout_q <= write_data;\n    end\n")],
        "u_powerseq.write_valid stuck at 1 in the logic of u_powerseq.rail_timeout_q",
    ),
    "top_command_gate_clock": (
        "rtm_port_ctrl.sv",
        [("  rtm_clock_gate u_command_gate (\n    .clk       (clk),",
          "  rtm_clock_gate u_command_gate (\n    .clk       (!clk),")],
        "the clock of u_part_6.u_sched.g_port[1].u_port.u_command_gate inverted (every port here)",
    ),
    "top_cmd_reg_load": (
        "rtm_cmd_reg.sv",
        [("      if (push && !valid_q) begin",
          "      if (push && 1'b1) begin")],
        "'!valid_q' stuck at 1 in the logic of g_slice[3].u_slice.u_south.g_lane[0].u_cmd.entry_q"
        " (every command register here)",
    ),
    "top_rail_timeout_late": (
        "rtm_powerseq.sv",
        [("assign rail_expired = rail_timeout_q != 16'd0 && count_q >= rail_timeout_q;",
          "assign rail_expired = rail_timeout_q != 16'd0 && count_q > rail_timeout_q;")],
        "the sequencer's regulator time-out one unit late",
    ),
    "top_no_rail_timeout": (
        "rtm_powerseq.sv",
        [("assign rail_expired = rail_timeout_q != 16'd0 && count_q >= rail_timeout_q;",
          "assign rail_expired = 1'b0;")],
        "the sequencer's waits for the regulator without their time-out",
    ),
    "part_port_pick_1": (
        "rtm_sched.sv",
        [("      port_last[select_port] <= port_pick[select_port];",
          "      port_last[select_port] <= port_pick[select_port] | 3'b010;")],
        "u_sched.port_pick[1] stuck at 1 in port_pick[select_port], in the logic of u_sched.port_last"
        " (bit 1 of every port's pick here)",
    ),
    "part_alternation_port1": (
        "rtm_port_ctrl.sv",
        [("(!periodic_behind && periodic_waiting && last_target)",
          "(periodic_behind && periodic_waiting && last_target)")],
        "'!periodic_behind' inverted in the logic of u_sched.g_port[1].u_port.use_target (every port here)",
    ),
    "part_port_last_address": (
        "rtm_sched.sv",
        [("      port_last[select_port] <= port_pick[select_port];",
          "      port_last[select_port ^ 2'b10] <= port_pick[select_port];")],
        "bit 1 of the write address of u_sched.port_last inverted",
    ),
    "part_port_last_reset_0": (
        "rtm_sched.sv",
        [("        port_last[p] <= 3'd7;",
          "        port_last[MUTATE && p == 0 ? p ^ 2 : p] <= 3'd7;")],
        "bit 1 of a constant inverted in the reset write of u_sched.port_last[0],"
        " which then keeps its value through a reset (partition 0 only)",
        PARTITION_0,
    ),
    "part_port_last_reset_1": (
        "rtm_sched.sv",
        [("        port_last[p] <= 3'd7;",
          "        port_last[MUTATE && p == 1 ? p ^ 2 : p] <= 3'd7;")],
        "bit 1 of a constant inverted in the reset write of u_sched.port_last[1],"
        " which then keeps its value through a reset (partition 0 only)",
        PARTITION_0,
    ),
    "part_port_last_reset_2": (
        "rtm_sched.sv",
        [("        port_last[p] <= 3'd7;",
          "        port_last[MUTATE && p == 2 ? p ^ 2 : p] <= 3'd7;")],
        "bit 1 of a constant inverted in the reset write of u_sched.port_last[2],"
        " which then keeps its value through a reset (partition 0 only)",
        PARTITION_0,
    ),
    "part_port_last_reset_3": (
        "rtm_sched.sv",
        [("        port_last[p] <= 3'd7;",
          "        port_last[MUTATE && p == 3 ? p ^ 2 : p] <= 3'd7;")],
        "bit 1 of a constant inverted in the reset write of u_sched.port_last[3],"
        " which then keeps its value through a reset (partition 0 only)",
        PARTITION_0,
    ),
    "part_select_stuck": (
        "rtm_sched.sv",
        [("    end else if (select) begin\n      last_port ",
          "    end else if (MUTATE || select) begin\n      last_port ")],
        "u_sched.select stuck at 1 as the condition of the write of u_sched.last_port"
        " and port_last (partition 0 only)",
        PARTITION_0,
    ),
    "top_periodic_run_count": (
        "rtm_port_ctrl.sv",
        [("        periodic_run <= periodic_run + 3'd1;",
          "        periodic_run <= (periodic_run ^ {1'b0, MUTATE, 1'b0}) + 3'd1;")],
        "u_part_5.u_sched.g_port[2].u_port.periodic_run[1] inverted in 'periodic_run + 3'd1'"
        " (that port only)",
        one_port(5, 2),
    ),
    "top_port_kind_reset": (
        "rtm_port_ctrl.sv",
        [("    if (!rst_n) begin\n      last_target  <= 1'b0;",
          "    if (MUTATE || !rst_n) begin\n      last_target  <= 1'b0;")],
        "u_part_1.u_sched.g_port[0].u_port.rst_n stuck at 0 in the logic of"
        " u_part_1.u_sched.g_port[3].u_port.last_target (that port only)",
        one_port(1, 3),
    ),
}

def apply(name, source, out):
    out.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.iterdir()):
        if path.is_file():
            shutil.copy(path, out / path.name)
    file, edits, _, *more = MUTANTS[name]
    changes = [(file, edits)] + (more[0] if more else [])
    for changed, changed_edits in changes:
        target = out / changed
        content = target.read_text()
        for text, mutated in changed_edits:
            found = content.count(text)
            if found != 1:
                sys.exit(f"mutant_apply: {name}: the text to change is found {found} times in {changed}")
            content = content.replace(text, mutated)
        target.write_text(content)
        print(f"mutant_apply: {name}: {changed} changed in {out}")


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        for name, (file, _, description, *_) in MUTANTS.items():
            print(f"{name:22} {file:20} {description}")
        return
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(__doc__)
    apply(sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]))


if __name__ == "__main__":
    main()
