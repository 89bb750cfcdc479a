#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import datetime
import subprocess
import sys
from pathlib import Path


def git(root, *arguments):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


# A committed source gives its last commit. A built one gives the branch's last commit before the source was
# written, which is the tree that its stage ran on unless that stage ran with uncommitted changes.
def commit_of(root, source):
    path = Path(source)
    try:
        relative = path.resolve().relative_to(root.resolve())
    except ValueError:
        relative = None
    if relative is not None and git(root, "ls-files", "--error-unmatch", str(relative)):
        commit = git(root, "log", "-1", "--format=%h", "--", str(relative))
        changed = subprocess.run(["git", "-C", str(root), "diff", "--quiet", "HEAD", "--", str(relative)]).returncode
        return commit + (" with local changes" if changed else "")
    written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return git(root, "log", "-1", "--format=%h", f"--until={written.isoformat()}", "HEAD") or "unknown"


# Read FILE|LEVEL|VIEW|CORNER_OR_MODE|STAGE|SOURCE|NOTE rows, FILE relative to the hand-off folder
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--listing", type=Path, required=True)
    arguments = parser.parse_args()

    # Files that the hand-off writes itself come from the checkout as it stands
    handoff_commit = git(arguments.root, "rev-parse", "--short", "HEAD")
    if git(arguments.root, "status", "--porcelain", "--", "mk/handoff.mk", "scripts/handoff"):
        handoff_commit += " with local changes"

    rows = []
    problems = []
    named = set()
    for line in arguments.listing.read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split("|")
        if len(fields) != 7:
            problems.append(f"unparsed listing line: {line}")
            continue
        name, level, view, corner, stage, source, note = (field.strip() for field in fields)
        named.add(name)
        path = arguments.handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{name} is {'empty' if path.is_file() else 'missing'}")
            continue
        if stage == "handoff":
            commit = handoff_commit
        elif Path(source).exists():
            commit = commit_of(arguments.root, source)
        else:
            problems.append(f"{name}: its source {source} is missing")
            continue
        rows.append([name, path.stat().st_size, level, view, corner, stage, commit, source, note])

    # Every file in the folder is listed, and nothing else
    for path in sorted(arguments.handoff.rglob("*")):
        name = str(path.relative_to(arguments.handoff))
        if path.is_file() and name not in named and name != "MANIFEST.csv":
            problems.append(f"{name} is in the hand-off but not listed")
    if not rows:
        problems.append("no file listed")

    with open(arguments.handoff / "MANIFEST.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "level", "view", "corner_or_mode", "stage", "commit", "source", "note"])
        writer.writerows(rows)
    for row in rows:
        print(f"manifest: {row[0]:32} {row[1]:>11}  {row[4]:7} {row[5]:18} {row[6]}")
    for problem in problems:
        print(f"manifest: FAIL {problem}")
    print(f"manifest: {len(rows)} files listed in {arguments.handoff / 'MANIFEST.csv'}, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
