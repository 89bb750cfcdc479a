#!/usr/bin/env python3
# Targets that sign-off does not measure

import argparse
import csv
import fnmatch
import gzip
import json
import os
import re
import shlex
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy

# The specification's limits
SLVT_SHARE_PCT = 25.0
QUEUE_LATENCY = 7
TOKEN_LATENCY = 8
VDD_RM_SUM_PCT = 2.4

PARTITIONS = [f"u_part_{index}" for index in range(8)]
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL_MASTER = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class CannotRun(Exception):
    pass


# A miss passes only while signoff/pending lists it as targets/NAME/ITEM, where * may stand for any part. A row
# without * whose target is met must be taken off.
class Report:
    def __init__(self, pending):
        self.pending = pending
        self.rows = []

    def judge(self, key, passed, text, figure=""):
        if passed and key in self.pending:
            verdict = "FAIL"
            text += ", met but still on the pending list"
        elif passed:
            verdict = "ok"
        elif any(fnmatch.fnmatchcase(key, row) for row in self.pending):
            verdict = "pending"
        else:
            verdict = "FAIL"
        self.rows.append((key, verdict, figure, text))
        print(f"targets: {verdict:7s} {key}: {text}", flush=True)

    def cannot_run(self, key, reason):
        self.rows.append((key, "FAIL", "", f"cannot run: {reason}"))
        print(f"targets: FAIL    {key}: cannot run: {reason}", flush=True)


def read_pending(path):
    rows = []
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and words[0].startswith("targets/"):
                rows.append(words[0])
    return rows


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


# Count cells by threshold voltage in a netlist
def slvt_share(netlist):
    counts = {"L": 0, "R": 0, "SL": 0}
    with open(need(netlist, "netlist")) as stream:
        for line in stream:
            match = re.match(r"\s*([A-Za-z0-9_]+)\s+\S", line)
            if not match:
                continue
            master = match.group(1)
            if FILL_MASTERS.match(master) or master.startswith("TAPCELL"):
                continue
            flavour = CELL_MASTER.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise CannotRun(f"no cells of the kit in {netlist}")
    return counts, total


# Write a copy of a DEF without filler and decap cells, which are no part of utilization
def strip_fill(source, target):
    kept = []
    removed = 0
    in_components = False
    component_line = None
    pending = ""
    with open(need(source, "DEF")) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                in_components = True
                component_line = len(kept)
                kept.append(line)
                continue
            if in_components and line.startswith("END COMPONENTS"):
                in_components = False
                kept.append(line)
                continue
            if not in_components:
                kept.append(line)
                continue
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            if len(words) >= 3 and words[0] == "-" and FILL_MASTERS.match(words[2]):
                removed += 1
            else:
                kept.append(pending)
            pending = ""
    if in_components or component_line is None:
        raise CannotRun(f"no complete COMPONENTS section in {source}")
    count = int(kept[component_line].split()[1])
    kept[component_line] = f"COMPONENTS {count - removed} ;\n"
    Path(target).write_text("".join(kept))
    return removed


# Run the project's floorplan check on a DEF and take its utilization and channel lines
def floorplan_lines(level, definition, config, lefs, viewer, folder):
    log = folder / f"{level}_floorplan.log"
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_DEF=str(definition), CHECK_CONFIG=str(config),
                       CHECK_LEFS=" ".join(str(lef) for lef in lefs))
    script = Path(__file__).resolve().parent / "check_floorplan.tcl"
    with open(log, "w") as stream:
        subprocess.run(shlex.split(viewer) + [str(script)], env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if not re.search(rf"^check_floorplan: {level} (passed|FAILED)", text, re.M):
        raise CannotRun(f"the floorplan check did not finish, see {log}")
    found = {}
    for name in ("utilization", "channels"):
        match = re.search(rf"^(ok|FAIL)\s+({name}:? .*)$", text, re.M)
        if match:
            found[name] = (match.group(1) == "ok", match.group(2))
    return found


# Simulate the latency testbench on the RTL
def latency(root, design, simulate, models, folder):
    files = [str(path) for path in sorted(Path(models).glob("asap7sc7p5t_*_RVT_TT_*.v"))]
    if not files:
        raise CannotRun(f"no cell models in {models}")
    files += [str(root / "models" / f"{memory}.v") for memory in ("fakeregfile_128x64", "fakeram_256x64", "fakeregfile_64x64")]
    description = json.loads(need(design, "design description").read_text())
    files += [str(root / name) for name in description["files"]]
    files.append(str(root / "tests" / "latency_tb.sv"))
    listing = folder / "latency_files.f"
    listing.write_text("\n".join(files) + "\n")
    log = folder / "latency.log"
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(simulate) + ["-f", str(listing), "--top", "latency_tb"],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("latency_tb") or line.startswith("LATENCY"):
            print(f"         {line}")
    figures = dict(re.findall(r"^LATENCY (\w+) (-?\d+)$", text, re.M))
    if set(figures) != {"activation_to_queue", "token_request_to_grant"}:
        raise CannotRun(f"the latency simulation printed no figures (exit {status}), see {log}")
    errors = [line.strip() for line in text.splitlines() if re.search(r"error|assert", line, re.I)]
    if status == 0 and "LATENCY MEASURED" in text:
        errors = []
    elif not errors:
        errors = [f"exit {status}"]
    return {name: int(value) for name, value in figures.items()}, errors, log


def supply_volts(liberty):
    opener = gzip.open if str(liberty).endswith(".gz") else open
    with opener(need(liberty, "Liberty"), "rt") as stream:
        for line in stream:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
            if match:
                return float(match.group(1))
    raise CannotRun(f"no VDD voltage_map in {liberty}")


# Read a voltage file of the sign-off's IR check: instance, terminal, layer, x, y, voltage
def read_voltages(path):
    rows = []
    with open(need(path, "voltage file")) as stream:
        reader = csv.DictReader(stream)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise CannotRun(f"{path} has no column {field}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                             float(row["Voltage"])))
            except ValueError:
                raise CannotRun(f"{path} line {number} is not a number: {row}")
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


# Read each partition's place and orientation, and the die's size, from a DEF
def placements(definition):
    found = {}
    units = None
    die = None
    with open(need(definition, "DEF")) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"\s*- (u_part_\d+) rtm_part \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        raise CannotRun(f"no units or die area in {definition}")
    return {name: (x / units, y / units, orient) for name, (x, y, orient) in found.items()}, \
        [value / units for value in die]


# Lay each partition's own VDD_RM drop over the die, raised by the top's drop at that partition's pins
def die_drops(part_rows, part_die, top_rows, top_definition, volts):
    pin_drops = [volts - row[3] for row in top_rows if row[0] in PARTITIONS]
    if pin_drops and max(pin_drops) < 1e-6:
        raise CannotRun("the top's VDD_RM has no drop at any partition's pins, so the partitions drew no current "
                        "in the top's analysis")
    places, _ = placements(top_definition)
    width = part_die[2] - part_die[0]
    height = part_die[3] - part_die[1]
    rows = []
    for instance in PARTITIONS:
        if instance not in places:
            raise CannotRun(f"{instance} is not placed in {top_definition}")
        pins = [row[3] for row in top_rows if row[0] == instance]
        if not pins:
            raise CannotRun(f"no VDD_RM pin of {instance} in the top's voltage file")
        x0, y0, orient = places[instance]
        top_drop = volts - min(pins)
        for name, x, y, voltage in part_rows:
            x -= part_die[0]
            y -= part_die[1]
            if orient in ("S", "FN"):
                x = width - x
            if orient in ("S", "FS"):
                y = height - y
            if orient not in ("N", "S", "FN", "FS"):
                raise CannotRun(f"{instance} is turned {orient}, which the map does not draw")
            rows.append((f"{instance}/{name}", x0 + x, y0 + y, voltage - top_drop))
    return rows


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + png_chunk(b"IDAT", zlib.compress(raw, 9)) + png_chunk(b"IEND", b""))


# Put a comment into a PNG right after its header, since the image tool drops the one it is given
def add_png_comment(path, comment):
    data = Path(path).read_bytes()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    Path(path).write_bytes(data[:header_end] + png_chunk(b"tEXt", b"Comment\x00" + comment.encode()) + data[header_end:])


# Colour a share of the worst drop from blue through green and yellow to red
def colours(share):
    share = numpy.clip(share, 0.0, 1.0)
    channels = [numpy.clip(1.5 - numpy.abs(4.0 * share - centre), 0.0, 1.0) for centre in (3.0, 2.0, 1.0)]
    return numpy.stack(channels, axis=-1) * 255


# Draw a drop map: the die is cut into 300 squares along its longer side, and each shows the worst drop of the
# pins inside it
def draw_map(rows, volts, title, target, image_tool, source):
    xs = numpy.array([row[1] for row in rows])
    ys = numpy.array([row[2] for row in rows])
    drops = (volts - numpy.array([row[3] for row in rows])) * 1e3
    size = max(xs.max() - xs.min(), ys.max() - ys.min(), 1e-3) / 300
    columns = ((xs - xs.min()) / size).astype(int)
    lines = ((ys.max() - ys) / size).astype(int)
    grid = numpy.full((lines.max() + 1, columns.max() + 1), -1.0)
    # Widen sparse pins, such as the partitions' at the top, so that they can be seen
    reach = 0 if len(rows) > 2000 else 2
    for line_offset in range(-reach, reach + 1):
        for column_offset in range(-reach, reach + 1):
            numpy.maximum.at(grid, (numpy.clip(lines + line_offset, 0, grid.shape[0] - 1),
                                    numpy.clip(columns + column_offset, 0, grid.shape[1] - 1)), drops)
    # Fill a square left empty between two rows of cells, which the row pitch leaves now and then
    above = numpy.vstack([grid[:1], grid[:-1]])
    below = numpy.vstack([grid[1:], grid[-1:]])
    gaps = (grid < 0) & (above >= 0) & (below >= 0)
    grid[gaps] = numpy.maximum(above, below)[gaps]
    grid = numpy.repeat(numpy.repeat(grid, 4, axis=0), 4, axis=1)
    width = grid.shape[1]
    worst = max(drops.max(), 1e-6)
    pixels = numpy.where(grid[..., None] < 0, 255, colours(grid / worst))
    bar = numpy.repeat(colours(numpy.linspace(0, 1, width))[None, :, :], 12, axis=0)
    picture = numpy.concatenate([pixels, numpy.full((4, width, 3), 255), bar])
    comment = f"Generated by make check-targets (scripts/targets.py) from {source}"
    raster = Path(str(target) + ".raw.png")
    write_png(raster, picture)
    caption = (f"{title}: static drop from 0 (blue) to {worst:.2f} mV (red), "
               f"{100 * worst / 1e3 / volts:.2f}% of {volts:.2f} V, over {xs.max() - xs.min():.0f} by "
               f"{ys.max() - ys.min():.0f} um of pins")
    command = shlex.split(image_tool) + [str(raster), "-background", "white", "-font", "DejaVu-Sans", "-pointsize", "14",
                                         "-gravity", "north", "-splice", "0x24", "-annotate", "+0+4", caption,
                                         "-strip", f"PNG8:{target}"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    raster.unlink()
    if result.returncode != 0 or not Path(target).is_file():
        raise CannotRun(f"the picture {target} was not written: {result.stdout.strip()}")
    add_png_comment(target, comment)
    print(f"         picture {target}, worst {worst:.2f} mV")


def main():
    parser = argparse.ArgumentParser(description="Targets that sign-off does not measure")
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-lefs", required=True)
    parser.add_argument("--top-lefs", required=True)
    parser.add_argument("--viewer", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--design", default="designs/rtm_top.json")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--part-ir", required=True)
    parser.add_argument("--top-ir", required=True)
    parser.add_argument("--image-tool", required=True)
    parser.add_argument("--images", type=Path, required=True)
    parser.add_argument("--only", default="slvt,floorplan,latency,ir")
    arguments = parser.parse_args()
    root = arguments.root.resolve()
    folder = arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    report = Report(read_pending(arguments.pending))
    only = set(arguments.only.split(","))
    levels = {
        "rtm_part": (arguments.part_netlist, arguments.part_def, arguments.part_lefs, root / "flow/rtm_part/config.mk"),
        "rtm_top": (arguments.top_netlist, arguments.top_def, arguments.top_lefs, root / "flow/rtm_top/config.mk"),
    }

    # SLVT share of each level's own cells
    if "slvt" in only:
        for level, (netlist, _, _, _) in levels.items():
            key = f"targets/slvt/{level}"
            try:
                counts, total = slvt_share(netlist)
                share = 100.0 * counts["SL"] / total
                report.judge(key, share <= SLVT_SHARE_PCT,
                             f"SLVT {share:.1f}% of {total} cells (at most {SLVT_SHARE_PCT:g}%), LVT {counts['L']}, "
                             f"RVT {counts['R']}, SLVT {counts['SL']}, in {netlist}", f"{share:.2f}")
            except CannotRun as reason:
                report.cannot_run(key, reason)

    # Utilization and channels from the floorplan check, on the layout without filler and decap cells
    if "floorplan" in only:
        for level, (_, definition, lefs, config) in levels.items():
            names = ["utilization"] + (["channels"] if level == "rtm_top" else [])
            try:
                stripped = folder / f"{level}_without_fill.def"
                removed = strip_fill(definition, stripped)
                print(f"         {level}: {removed} filler and decap cells left out of {definition}")
                found = floorplan_lines(level, stripped, config, lefs.split(), arguments.viewer, folder)
                for name in names:
                    if name not in found:
                        raise CannotRun(f"the floorplan check printed no {name} line, see {folder}/{level}_floorplan.log")
                for name in names:
                    report.judge(f"targets/{name}/{level}", *found[name])
            except CannotRun as reason:
                for name in names:
                    report.cannot_run(f"targets/{name}/{level}", reason)

    # Activation to queue entry and token request to grant, measured on the RTL
    if "latency" in only:
        try:
            figures, errors, log = latency(root, root / arguments.design, arguments.simulate, arguments.cell_models, folder)
            report.judge("targets/latency/simulation", not errors,
                         f"the simulation ended {'cleanly' if not errors else 'with ' + errors[0]}, see {log}")
            queue = figures["activation_to_queue"]
            token = figures["token_request_to_grant"]
            report.judge("targets/latency/activation_to_queue", 0 < queue <= QUEUE_LATENCY,
                         f"{queue} edges from the pins to the queue entry, worst of 32 lanes (at most {QUEUE_LATENCY})", queue)
            report.judge("targets/latency/token_request_to_grant", 0 < token <= TOKEN_LATENCY,
                         f"{token} edges from the request register to the grant input register, worst of every request "
                         f"(at most {TOKEN_LATENCY})", token)
        except CannotRun as reason:
            report.cannot_run("targets/latency/activation_to_queue", reason)
            report.cannot_run("targets/latency/token_request_to_grant", reason)

    # VDD_RM drop summed over the levels, and the drop maps of both rails from whichever voltage files exist
    if "ir" in only:
        maps = [("rtm_part", "VDD_RM", arguments.part_ir), ("rtm_top", "VDD_RM", arguments.top_ir),
                ("rtm_top", "VDD_AO", arguments.top_ir)]
        voltages = {}
        try:
            volts = supply_volts(arguments.liberty)
            for level, net, ir in maps:
                try:
                    voltages[level, net] = read_voltages(Path(ir) / f"{net}.voltage.csv")
                except CannotRun as reason:
                    report.cannot_run(f"targets/ir_map/{level}/{net}", reason)
            arguments.images.mkdir(parents=True, exist_ok=True)
            for (level, net), rows in voltages.items():
                if (level, net) == ("rtm_top", "VDD_RM"):
                    continue
                draw_map(rows, volts, f"{level} {net}", arguments.images / f"{level}_ir_{net}.png", arguments.image_tool,
                         f"the {net} voltage file of {level}'s sign-off run")
            # The top's VDD_RM reaches only the partitions' pins, so its map carries each partition's own drop too
            if ("rtm_part", "VDD_RM") in voltages and ("rtm_top", "VDD_RM") in voltages:
                try:
                    _, part_die = placements(arguments.part_def)
                    rows = die_drops(voltages["rtm_part", "VDD_RM"], part_die, voltages["rtm_top", "VDD_RM"],
                                     arguments.top_def, volts)
                    draw_map(rows, volts, "rtm_top VDD_RM, the partitions' own drop added to the top's",
                             arguments.images / "rtm_top_ir_VDD_RM.png", arguments.image_tool,
                             "the VDD_RM voltage files of both levels' sign-off runs and the top's DEF")
                except CannotRun as reason:
                    report.cannot_run("targets/ir_map/rtm_top/VDD_RM", reason)
            if ("rtm_part", "VDD_RM") not in voltages or ("rtm_top", "VDD_RM") not in voltages:
                raise CannotRun("the sum needs the VDD_RM voltage files of both levels")
            pin_drops = [volts - row[3] for row in voltages["rtm_top", "VDD_RM"] if row[0] in PARTITIONS]
            if not pin_drops or max(pin_drops) < 1e-6:
                raise CannotRun("the top's VDD_RM has no drop at any partition's pins, so the partitions drew no "
                                "current in the top's analysis and the sum would hold the partition's share alone")
            part_drop = volts - min(row[3] for row in voltages["rtm_part", "VDD_RM"])
            print(f"         supply {volts:g} V, partition's own worst VDD_RM drop {1e3 * part_drop:.2f} mV")
            for instance in PARTITIONS:
                key = f"targets/ir_sum/{instance}"
                pins = [row[3] for row in voltages["rtm_top", "VDD_RM"] if row[0] == instance]
                if not pins:
                    report.cannot_run(key, f"no VDD_RM pin of {instance} in the top's voltage file")
                    continue
                top_drop = volts - min(pins)
                total = 100.0 * (part_drop + top_drop) / volts
                report.judge(key, total <= VDD_RM_SUM_PCT,
                             f"{total:.2f}% (at most {VDD_RM_SUM_PCT:g}%): {1e3 * part_drop:.2f} mV inside the partition "
                             f"and {1e3 * top_drop:.2f} mV at its pins", f"{total:.3f}")
        except CannotRun as reason:
            report.cannot_run("targets/ir_sum", reason)

    # Summary
    with open(folder / "targets.tsv", "w") as stream:
        for row in report.rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    failed = [row for row in report.rows if row[1] == "FAIL"]
    listed = [row for row in report.rows if row[1] == "pending"]
    if not report.rows:
        print("targets: FAIL no check ran")
        return 1
    print(f"targets: {len(report.rows) - len(failed) - len(listed)} met, {len(listed)} pending, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
