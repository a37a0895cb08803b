#!/usr/bin/env python3
# ===========================================================================
# port_table.py          the tile's port groups at the top and flat
# ===========================================================================
# Puts together, for each group of tile ports, the worst slack of its
# paths at the top (scripts/tile_port_table.tcl, tiles as timing views) and
# flat (scripts/flat_timing.tcl, both netlists), setup at SS and hold at
# FF, in the functional and the shift mode, beside the tile's shares in a
# budgets file (the inside maximum and minimum of the first entry that
# matches the group's ports in each mode). A group whose worst slack is
# below MARGIN (10 ps) anywhere is marked for its shares to be re-derived.
#
#   port_table.py TOP_DIR FLAT_DIR BUDGETS.toml [--margin 10]
#
# TOP_DIR holds top_MODE_CORNER.log, FLAT_DIR MODE_CORNER.log. Fails on a
# missing log or line.

import argparse
import fnmatch
import re
import sys
import tomllib

GROUPS = {  # group: a port of the group, to find its budget entry
    "load_data": "load_data[0]",
    "load_en": "load_en",
    "broadcast": "bc_damp[0]",
    "stall": "stall",
    "result": "res_valid",
}
RUNS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold")]


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    figures = {}
    for group, kind, value in re.findall(r"^(\w+) (setup|hold)\s+(-?[0-9.]+) ps$", text, re.M):
        figures[(group, kind)] = float(value)
    return figures


def share(budgets, mode, port):
    for entry in budgets.get("timing", {}).get("port", []):
        if mode in entry.get("modes", []) and fnmatch.fnmatchcase(port, entry["name"]):
            pair = entry.get("input_ns") or entry.get("output_ns")
            side = "in" if "input_ns" in entry else "out"
            return f"{side} {1000 * pair[1]:.0f}/{1000 * pair[0]:.0f}"
    sys.exit(f"FAIL: no {mode} budget matches {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_dir")
    parser.add_argument("flat_dir")
    parser.add_argument("budgets")
    parser.add_argument("--margin", type=float, default=10.0)
    args = parser.parse_args()
    budgets = tomllib.loads(open(args.budgets).read())

    logs = {}
    for mode, corner, _ in RUNS:
        logs[("top", mode, corner)] = read_log(f"{args.top_dir}/top_{mode}_{corner}.log")
        logs[("flat", mode, corner)] = read_log(f"{args.flat_dir}/{mode}_{corner}.log")

    header = ["group"]
    for level in ("top", "flat"):
        for mode, corner, kind in RUNS:
            header.append(f"{level} {mode} {kind} {corner}")
    header += ["share func max/min ps", "share shift max/min ps", "re-derive"]
    rows = []
    for group, port in GROUPS.items():
        row = [group]
        low = None
        for level in ("top", "flat"):
            for mode, corner, kind in RUNS:
                key = (group, kind)
                if key not in logs[(level, mode, corner)]:
                    sys.exit(f"FAIL: no {group} {kind} line in the {level} {mode} {corner} log")
                value = logs[(level, mode, corner)][key]
                low = value if low is None else min(low, value)
                row.append(f"{value:.1f}")
        row += [share(budgets, "func", port), share(budgets, "shift", port),
                "yes" if low < args.margin else f"no ({low:.1f})"]
        rows.append(row)

    widths = [max(len(r[i]) for r in [header] + rows) for i in range(len(header))]
    line = " ".join("=" * w for w in widths)
    print(line)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(line)
    for row in rows:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(line)


if __name__ == "__main__":
    main()
