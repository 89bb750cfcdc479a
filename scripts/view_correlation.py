#!/usr/bin/env python3
"""Boundary timing of the partition views against flat timing"""

import argparse
import csv
import sys

COLUMNS = ["instance", "pin", "direction", "check", "edge", "path_slack", "paths", "saturated", "startpoint",
           "endpoint", "arrival", "required", "capture_clock", "pin_slack", "pin_arrival"]
TIMES = ["path_slack", "arrival", "required", "capture_clock", "pin_slack", "pin_arrival"]
CHECKS = [(check, edge) for check in ("setup", "hold") for edge in ("rise", "fall")]


def fail(message):
    sys.exit(f"view_correlation: FAIL {message}")


def read_figures(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    missing = set(COLUMNS) - set(rows[0])
    if missing:
        fail(f"{path} lacks the columns {', '.join(sorted(missing))}")
    figures = {}
    for number, row in enumerate(rows, start=2):
        if None in row or None in row.values():
            fail(f"{path} line {number} does not have {len(rows[0])} fields")
        name = f"{row['instance']}/{row['pin']}"
        if (row["check"], row["edge"]) not in CHECKS or row["direction"] not in ("input", "output") \
                or row["saturated"] not in ("yes", "no") or not row["paths"].isdigit():
            fail(f"{path} line {number} ({name}) reads '{row['check']} {row['edge']} {row['direction']} "
                 f"{row['saturated']} {row['paths']}'")
        for name_of in TIMES:
            if row[name_of] == "none":
                row[name_of] = None
                continue
            try:
                row[name_of] = float(row[name_of])
            except ValueError:
                fail(f"{path} line {number}: {name} {row['check']} {row['edge']} {name_of} reads '{row[name_of]}'")
        if row["path_slack"] is None and any(row[name_of] is not None for name_of in ("arrival", "required")):
            fail(f"{path} line {number}: {name} has path times but no path slack")
        key = (row["instance"], row["pin"], row["check"], row["edge"])
        if key in figures:
            fail(f"{path} gives {name} {row['check']} {row['edge']} twice")
        figures[key] = row
    pins = {(key[0], key[1]) for key in figures}
    for instance, pin in sorted(pins):
        if any((instance, pin, check, edge) not in figures for check, edge in CHECKS):
            fail(f"{path} lacks some of {instance}/{pin}'s four figures")
    return figures


def cause(check, view, flat):
    """Split the view's slack less flat timing's into the capture clock, the rest of the required time (clock
    reconvergence credit, or the check itself where the paths end apart) and the arrival."""
    sign = 1 if check == "setup" else -1
    clock = sign * (view["capture_clock"] - flat["capture_clock"])
    required = sign * (view["required"] - flat["required"]) - clock
    arrival = -sign * (view["arrival"] - flat["arrival"])
    parts = []
    if view["endpoint"] != flat["endpoint"]:
        parts.append(f"ends at {view['endpoint']} over the view and {flat['endpoint']} flat")
    if abs(clock) >= 0.5:
        parts.append(f"{clock:+.2f} ps from the capture clock")
    if abs(required) >= 0.5:
        if view["endpoint"] == flat["endpoint"]:
            parts.append(f"{required:+.2f} ps from the required time at the same capture clock "
                         f"(clock reconvergence credit)")
        else:
            parts.append(f"{required:+.2f} ps from the required time (the view's own check at its pin)")
    if abs(arrival) >= 0.5:
        parts.append(f"{arrival:+.2f} ps from the arrival")
    return ", ".join(parts) or "no single term over 0.5 ps", clock + 0.0, required + 0.0, arrival + 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "VIEWS_TSV", "FLAT_TSV"),
                        required=True, help="one corner's boundary figures from both sessions")
    parser.add_argument("--limit", type=float, default=2.0, help="optimism allowed, ps")
    parser.add_argument("--pessimism", type=float, default=10.0, help="pessimism listed, ps")
    parser.add_argument("--worst", type=int, default=5, help="rows printed for each check")
    parser.add_argument("--out", required=True, help="table of every compared figure")
    parser.add_argument("--pessimism-out", required=True, help="table of the pins over the pessimism listed")
    options = parser.parse_args()

    failures = 0
    table = []
    pessimism = []
    for corner, views_path, flat_path in options.corner:
        views = read_figures(views_path)
        flat = read_figures(flat_path)
        pins = {(key[0], key[1]) for key in views}
        print(f"view_correlation: {corner}: {len(pins)} view pins, {len({(key[0], key[1]) for key in flat})} flat pins")
        for key in sorted(set(views) ^ set(flat)):
            if key[2:] == ("setup", "rise"):
                side = "views" if key in views else "flat timing"
                print(f"view_correlation: FAIL {corner} {key[0]}/{key[1]} is measured only in {side}")
                failures += 1

        for check in ("setup", "hold"):
            compared = []
            unpathed = 0
            for key in sorted(set(views) & set(flat)):
                if key[2] != check:
                    continue
                view, base = views[key], flat[key]
                name = f"{key[0]}/{key[1]} {key[3]}"
                if view["direction"] != base["direction"]:
                    print(f"view_correlation: FAIL {corner} {name}: {view['direction']} over the view, "
                          f"{base['direction']} flat")
                    failures += 1
                    continue
                for side, row in (("the view's", view), ("flat timing's", base)):
                    if row["saturated"] == "yes":
                        print(f"view_correlation: FAIL {corner} {name} {check}: {side} search kept as many paths "
                              f"as allowed ({row['paths']}), so the worst may lie beyond them")
                        failures += 1
                view_slack, flat_slack = view["path_slack"], base["path_slack"]
                if view_slack is None and flat_slack is None:
                    unpathed += 1
                    continue
                if view_slack is None or flat_slack is None:
                    print(f"view_correlation: FAIL {corner} {name} {check}: a path in "
                          f"{'flat timing' if view_slack is None else 'the view'} only "
                          f"({flat_slack if view_slack is None else view_slack} ps)")
                    failures += 1
                    continue
                gap = view_slack - flat_slack
                pin_gap = None
                if view["pin_slack"] is not None and base["pin_slack"] is not None:
                    pin_gap = view["pin_slack"] - base["pin_slack"]
                compared.append((gap, key, view, base, pin_gap))
                if gap < -options.pessimism:
                    text, clock, required, arrival = cause(check, view, base)
                    pessimism.append([corner, key[0], key[1], view["direction"], check, key[3], f"{view_slack:.2f}",
                                      f"{flat_slack:.2f}", f"{-gap:.2f}", view["endpoint"], base["endpoint"],
                                      f"{clock:.2f}", f"{required:.2f}", f"{arrival:.2f}", text])
            for gap, key, view, base, pin_gap in compared:
                table.append([corner, key[0], key[1], view["direction"], check, key[3], f"{view['path_slack']:.2f}",
                              f"{base['path_slack']:.2f}", f"{gap:.2f}",
                              *("none" if value is None else f"{value:.2f}" for value in
                                (view["pin_slack"], base["pin_slack"], pin_gap, view["pin_arrival"],
                                 base["pin_arrival"]))])
            if not compared:
                print(f"view_correlation: FAIL {corner} {check}: no path compared")
                failures += 1
                continue

            # Judge the path slacks, and give the pin slacks beside them for reading
            compared.sort(key=lambda row: row[0], reverse=True)
            over = [row for row in compared if row[0] > options.limit]
            listed = [row for row in compared if row[0] < -options.pessimism]
            pin_gaps = [row[4] for row in compared if row[4] is not None]
            print(f"view_correlation: {corner} {check:<5} {len(compared):5d} path figures, worst optimism "
                  f"{compared[0][0]:6.2f} ps, {len(over)} over {options.limit} ps, worst pessimism "
                  f"{0.0 - compared[-1][0]:6.2f} ps, {len(listed)} over {options.pessimism} ps, {unpathed} with no path "
                  f"in either session; pin slacks, not judged: worst optimism "
                  f"{max(pin_gaps) if pin_gaps else float('nan'):6.2f} ps")
            for gap, key, view, base, pin_gap in compared[:options.worst]:
                pin_text = "none" if pin_gap is None else f"{pin_gap:6.2f}"
                print(f"view_correlation:   {key[0]}/{key[1]:<20} {key[3]:<4} view {view['path_slack']:9.2f}  "
                      f"flat {base['path_slack']:9.2f}  optimism {gap:6.2f}  (pin slacks {pin_text})")
            if over:
                names = sorted({f"{key[0]}/{key[1]}" for gap, key, view, base, pin_gap in over})
                print(f"view_correlation: FAIL {corner} {check}: {len(over)} path figures over {options.limit} ps, "
                      f"up to {compared[0][0]:.2f} ps, on {', '.join(names[:12])}"
                      f"{' and more' if len(names) > 12 else ''}")
            failures += len(over)

    # List the pessimism that integration gets back only by timing flat
    with open(options.pessimism_out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["corner", "instance", "pin", "direction", "check", "edge", "view_ps", "flat_ps",
                         "pessimism_ps", "view_endpoint", "flat_endpoint", "capture_clock_ps", "required_ps",
                         "arrival_ps", "cause"])
        writer.writerows(pessimism)
    print(f"view_correlation: {len(pessimism)} path figures over {options.pessimism} ps pessimistic, "
          f"in {options.pessimism_out}")
    pins = {}
    for row in pessimism:
        pins.setdefault((row[0], row[4], row[3], row[2]), []).append(row)
    for (corner, check, direction, pin), rows in sorted(pins.items()):
        rows.sort(key=lambda row: float(row[8]), reverse=True)
        copies = sorted({row[1] for row in rows})
        print(f"view_correlation:   pessimism {corner} {check} {direction} {pin}: {len(rows)} figures on "
              f"{', '.join(copies) if len(copies) < 8 else 'every copy'}, {rows[-1][8]} to {rows[0][8]} ps; "
              f"worst {rows[0][1]} {rows[0][5]}: {rows[0][14]}")

    with open(options.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["corner", "instance", "pin", "direction", "check", "edge", "view_ps", "flat_ps",
                         "optimism_ps", "view_pin_slack_ps", "flat_pin_slack_ps", "pin_slack_optimism_ps",
                         "view_pin_arrival_ps", "flat_pin_arrival_ps"])
        writer.writerows(table)
    if failures:
        print(f"view_correlation: FAILED, {failures} findings")
        return 1
    print(f"view_correlation: passed, every view path slack within {options.limit} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
