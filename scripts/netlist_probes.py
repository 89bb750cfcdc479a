#!/usr/bin/env python3
"""Probes into the top's netlist for its simulation testbenches"""

import argparse
import re
import sys

PARTITION = "rtm_part"
PARTITION_OUTPUTS = {"ref_valid", "ref_kind", "ref_channel", "ref_bank", "ref_row", "tok_req", "tok_behind",
                     "tok_release", "stat_idle", "stat_ready", "stat_refuse", "scan_out"}
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
CLAMP = re.compile(r"\.u_(scan_)?clamp\.g_bit\[\d+\]\.u_and$")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# Each group GROUP becomes GROUP_COUNT, the vector GROUP_probe (bit i is entry i) and GROUP_names
GROUPS = {
    "clamp_enable": "the enable of every clamp cell that keeps its RTL name, the gate that drives it "
                    "through buffers, and every buffer on that tree",
    "sequencer_flop": "the registers behind iso_rm and reg_rm_on",
    "always_on_flop": "every flop of the top, outside the partitions",
    "part_output": "every net that a partition output pin drives",
}


def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if modules != ["rtm_top"]:
        sys.exit(f"netlist_probes: {path} holds modules {modules}, expected rtm_top alone")
    body = text[text.index(");") + 2:]
    instances = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\((\{.*?\}|[^()]*)\)", pins, re.S):
            nets = [net for net in re.split(r"[{},\s]+", value) if net]
            connections[pin] = nets
        instances.append((cell, name.lstrip("\\"), connections))
    return instances


def reference(scope, name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "


def pin_reference(scope, instance, pin):
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        return f"{scope}.{instance}.{pin}"
    return f"{scope}.\\{instance} .{pin}"


def write_group(out, group, items):
    """items: list of (name, reference), bit i is items[i]"""
    count = len(items)
    out.write(f"localparam int {group.upper()}_COUNT = {count};\n")
    if count == 0:
        return
    out.write(f"wire [{count - 1}:0] {group}_probe = {{\n")
    out.write(",\n".join(f"  {ref}" for _, ref in reversed(items)))
    out.write("\n};\n")
    out.write(f"localparam string {group}_names [{count}] = '{{\n")
    out.write(",\n".join(f'  "{name}"' for name, _ in items))
    out.write("\n};\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="hierarchical path of the top's instance")
    parser.add_argument("--groups", default="clamp_enable,sequencer_flop",
                        help="comma-separated groups out of " + ", ".join(GROUPS))
    args = parser.parse_args()
    groups = args.groups.split(",")

    instances = read_instances(args.netlist)
    drivers = {}
    buffer_loads = {}
    for cell, name, connections in instances:
        if cell == PARTITION:
            continue
        for pin, nets in connections.items():
            if pin in OUTPUTS and nets:
                drivers[nets[0]] = (cell, name, connections)
        if BUFFER.match(cell) and "A" in connections and "Y" in connections:
            buffer_loads.setdefault(connections["A"][0], []).append(connections["Y"][0])
    print(f"netlist_probes: {len(instances)} instances in {args.netlist}")

    # Find the clamp enables and the gates that drive them through buffers
    enables = {}
    clamps = 0
    for cell, name, connections in instances:
        if not CLAMP.search(name):
            continue
        clamps += 1
        if "B" not in connections:
            sys.exit(f"netlist_probes: clamp {name} ({cell}) has no pin B")
        net = connections["B"][0]
        enables[net] = f"{net} (clamp {name})"
        while net in drivers and BUFFER.match(drivers[net][0]):
            net = drivers[net][2]["A"][0]
        enables.setdefault(net, f"{net} (root)")

    # Add every net that buffers drive from those, which also reaches clamps that lost their names
    pending = list(enables)
    while pending:
        for net in buffer_loads.get(pending.pop(), []):
            if net not in enables:
                enables[net] = f"{net} (buffered enable)"
                pending.append(net)
    print(f"netlist_probes: {clamps} clamp cells by name, {len(enables)} enable nets")

    # Find the flops
    flops = [(name, "QN" if "QN" in connections else "Q")
             for cell, name, connections in instances if FLOP.match(cell)]
    sequencer = [(name, pin) for name, pin in flops if re.search(r"(^|\.)(iso_q|rm_on_q)\$", name)]
    print(f"netlist_probes: {len(flops)} flops, {len(sequencer)} behind iso_rm and reg_rm_on")

    # Find the nets that partition outputs drive
    outputs = []
    for cell, name, connections in instances:
        if cell != PARTITION:
            continue
        for pin in sorted(PARTITION_OUTPUTS):
            if pin not in connections:
                sys.exit(f"netlist_probes: {name} has no connection on its output {pin}")
            for bit, net in enumerate(reversed(connections[pin])):
                if net.startswith("1'b"):
                    continue
                outputs.append((f"{name}.{pin}[{bit}] {net}", reference(args.scope, net)))
    print(f"netlist_probes: {len(outputs)} nets driven by partition outputs")

    # Refuse a netlist in which a group comes out empty
    chosen = {
        "clamp_enable": [(label, reference(args.scope, net)) for net, label in enables.items()],
        "sequencer_flop": [(name, pin_reference(args.scope, name, pin)) for name, pin in sequencer],
        "always_on_flop": [(name, pin_reference(args.scope, name, pin)) for name, pin in flops],
        "part_output": outputs,
    }
    for group in groups:
        if group not in GROUPS:
            sys.exit(f"netlist_probes: no group {group}")
        if not chosen[group]:
            sys.exit(f"netlist_probes: group {group} is empty in {args.netlist}")

    with open(args.output, "w") as out:
        out.write(f"// Probes into {args.netlist}, generated by scripts/netlist_probes.py\n\n")
        for group in groups:
            write_group(out, group, chosen[group])


if __name__ == "__main__":
    main()
