#!/usr/bin/env python3
# ===========================================================================
# loads_table.py         the tile's output loads against the top's wires
# ===========================================================================
# Compares the load that the tile's constraints put on each output
# (set_load lines of a loads SDC) with the largest load of that output's
# net over the sixteen instances of a routed top, under each extraction
# given (scripts/tile_output_loads.tcl's tables: port load_fF instance).
# Prints one line an output and a summary, and fails when any extracted
# load is above the constraint's, when an output has no constraint or no
# extracted load, or on a line it can't read (design review, D4).
#
#   loads_table.py LOADS.sdc TABLE...

import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_sdc(path):
    loads = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        if not line.startswith("set_load"):
            continue
        match = re.fullmatch(r"set_load ([0-9.]+) \[get_ports (?:\{([^}]+)\}|([^\s\[\]]+))\]", line.strip())
        if not match:
            fail(f"{path}: can't read '{line}'")
        loads[match.group(2) or match.group(3)] = float(match.group(1))
    if not loads:
        fail(f"{path} has no set_load line")
    return loads


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: can't read '{line}'")
        try:
            rows[fields[0]] = (float(fields[1]), fields[2])
        except ValueError:
            fail(f"{path}: can't read '{line}'")
    if not rows:
        fail(f"{path} holds no load")
    return rows


def main():
    if len(sys.argv) < 3:
        fail("usage: loads_table.py LOADS.sdc TABLE...")
    constraint = read_sdc(sys.argv[1])
    tables = [(path, read_table(path)) for path in sys.argv[2:]]
    over = []
    least = None
    print(f"{'output':16} {'constraint fF':>13} " + " ".join(f"{'extracted ' + str(i + 1):>12}" for i in range(len(tables)))
          + f" {'headroom':>9}")
    for port in sorted(constraint, key=lambda p: (re.sub(r"\[\d+\]", "", p), int((re.findall(r"\[(\d+)\]", p) or ["0"])[0]))):
        values = []
        for path, rows in tables:
            if port not in rows:
                fail(f"{path} has no load for {port}")
            values.append(rows[port][0])
        headroom = constraint[port] - max(values)
        least = headroom if least is None else min(least, headroom)
        if headroom < 0:
            over.append(port)
        print(f"{port:16} {constraint[port]:13.2f} " + " ".join(f"{v:12.2f}" for v in values) + f" {headroom:9.2f}")
    for path, rows in tables:
        extra = set(rows) - set(constraint)
        if extra:
            fail(f"{path} has outputs without a constraint: {', '.join(sorted(extra))}")
    print("tables: " + ", ".join(f"{i + 1} = {path}" for i, (path, _) in enumerate(tables)))
    if over:
        fail(f"{len(over)} of {len(constraint)} outputs carry more than their constraint: {', '.join(over)}")
    print(f"PASS: {len(constraint)} outputs within their constraint loads, least headroom {least:.2f} fF")


if __name__ == "__main__":
    main()
