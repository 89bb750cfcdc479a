#!/usr/bin/env python3
"""Boundary timing of the partition views against flat timing"""

import argparse
import csv
import sys

# Kind of each figure: a slack, or the latest or earliest arrival at the top's loads of an output
FIGURES = {
    "setup_slack": "slack",
    "hold_slack": "slack",
    "arrival_max": "late",
    "arrival_min": "early",
}


def read_figures(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"view_correlation: FAIL cannot read {path}: {error}")
    if not rows:
        sys.exit(f"view_correlation: FAIL {path} has no rows")
    missing = {"instance", "pin", "direction", *FIGURES} - set(rows[0])
    if missing:
        sys.exit(f"view_correlation: FAIL {path} lacks the columns {', '.join(sorted(missing))}")
    figures = {}
    for row in rows:
        key = (row["instance"], row["pin"])
        for name in FIGURES:
            value = row[name]
            if value != "none":
                try:
                    float(value)
                except ValueError:
                    sys.exit(f"view_correlation: FAIL {path}: {row['instance']}/{row['pin']} {name} reads '{value}'")
        figures[key] = row
    return figures


def optimism(name, view, flat):
    """How many ps the view is better than flat timing, positive where the view is optimistic."""
    kind = FIGURES[name]
    if kind == "slack":
        return view - flat
    if kind == "late":
        return flat - view
    return view - flat


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "VIEWS_TSV", "FLAT_TSV"),
                        required=True, help="one corner's boundary figures from both sessions")
    parser.add_argument("--limit", type=float, default=2.0, help="optimism allowed, ps")
    parser.add_argument("--worst", type=int, default=5, help="rows printed for each figure")
    parser.add_argument("--out", help="table of every compared figure")
    options = parser.parse_args()

    failures = 0
    table = []
    for corner, views_path, flat_path in options.corner:
        views = read_figures(views_path)
        flat = read_figures(flat_path)
        print(f"view_correlation: {corner}: {len(views)} view pins, {len(flat)} flat pins")
        for key in sorted(set(views) ^ set(flat)):
            side = "views" if key in views else "flat timing"
            print(f"view_correlation: FAIL {corner} {key[0]}/{key[1]} is measured only in {side}")
            failures += 1

        # Compare each figure where both sessions time the pin
        for name in FIGURES:
            compared = []
            for key in sorted(set(views) & set(flat)):
                view_value = views[key][name]
                flat_value = flat[key][name]
                if view_value == "none" and flat_value == "none":
                    continue
                if view_value == "none":
                    print(f"view_correlation: FAIL {corner} {key[0]}/{key[1]} {name}: flat timing gives "
                          f"{flat_value} ps and the view none")
                    failures += 1
                    continue
                if flat_value == "none":
                    print(f"view_correlation: note: {corner} {key[0]}/{key[1]} {name}: the view gives "
                          f"{view_value} ps and flat timing none")
                    continue
                gap = optimism(name, float(view_value), float(flat_value))
                compared.append((gap, key, float(view_value), float(flat_value)))
                table.append((corner, key[0], key[1], views[key]["direction"], name, view_value, flat_value,
                               f"{gap:.2f}"))
            if not compared:
                continue
            compared.sort(reverse=True)
            over = [row for row in compared if row[0] > options.limit]
            worst = compared[0][0]
            print(f"view_correlation: {corner} {name:<11} {len(compared):5d} pins, worst optimism {worst:6.2f} ps, "
                  f"{len(over)} over {options.limit} ps")
            for gap, key, view_value, flat_value in compared[:options.worst]:
                print(f"view_correlation:   {key[0]}/{key[1]:<20} view {view_value:9.2f}  flat {flat_value:9.2f}  "
                      f"optimism {gap:6.2f}")
            if over:
                pins = sorted({key[1] for gap, key, view_value, flat_value in over})
                print(f"view_correlation: FAIL {corner} {name}: {len(over)} pins over {options.limit} ps, "
                      f"up to {worst:.2f} ps, on {', '.join(pins[:12])}{' and more' if len(pins) > 12 else ''}")
            failures += len(over)

    if not table:
        print("view_correlation: FAIL no figure was compared")
        failures += 1
    if options.out:
        with open(options.out, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["corner", "instance", "pin", "direction", "figure", "view_ps", "flat_ps", "optimism_ps"])
            writer.writerows(table)
    if failures:
        print(f"view_correlation: FAILED, {failures} findings")
        return 1
    print(f"view_correlation: passed, every view figure within {options.limit} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
