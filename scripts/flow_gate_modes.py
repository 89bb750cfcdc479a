#!/usr/bin/env python3
# Modes of a sign-off configuration

import re
import sys
import tomllib
from pathlib import Path

KEYS = {"name", "sdc", "vars", "corners"}


def stop(message):
    print(f"flow_gate_modes: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[A-Za-z0-9_./+=:,-]+", text):
        return text
    if re.search(r"[{}\\\n]", text):
        stop(f"'{text}' cannot be passed as one word")
    return "{" + text + "}"


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"{path}: {error}")


def main():
    if len(sys.argv) != 3:
        stop("usage: flow_gate_modes.py CONFIG ROOT")
    config, root = Path(sys.argv[1]), Path(sys.argv[2])
    data = load(config)

    # Refuse modes in included files, whose merge the gate does not repeat
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        if "mode" in load(root / name):
            stop(f"{name} holds [[mode]] entries")

    modes = data.get("mode")
    if not isinstance(modes, list) or not modes:
        stop(f"{config} has no [[mode]] entries")
    names = set()
    for mode in modes:
        unknown = set(mode) - KEYS
        if unknown:
            stop(f"mode {mode.get('name')} has keys {sorted(unknown)} that the gate does not read")
        name = mode.get("name")
        if not isinstance(name, str) or not re.fullmatch(r"[A-Za-z0-9_]+", name) or name in names:
            stop(f"mode name {name!r} is missing, repeated or not a plain word")
        names.add(name)
        sdc = mode.get("sdc")
        if isinstance(sdc, str):
            sdc = [sdc]
        if not isinstance(sdc, list) or not sdc or not all(isinstance(file, str) for file in sdc):
            stop(f"mode {name} names no SDC")
        variables = mode.get("vars", {})
        if not isinstance(variables, dict):
            stop(f"mode {name} has vars that are not a table")
        words = []
        for key, value in variables.items():
            if isinstance(value, (bool, dict, list)):
                stop(f"mode {name} var {key} is not a string or number")
            words += [tcl_word(key), tcl_word(value)]
        print("\t".join([name, " ".join(tcl_word(file) for file in sdc), " ".join(words)]))


main()
