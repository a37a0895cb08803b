#!/usr/bin/env python3
"""Compare the port arcs of two timing views of the tile.

    check_port_arcs.py [--tolerance PS] [--report FILE] OLD.lib NEW.lib

Every port arc of OLD must stand in NEW, and no point of its tables may be
worse in NEW by more than the tolerance (2 ps):

- output ports, clk to output (rising_edge): late tables (groups without
  an sdf_cond) may not grow, early ones (with an sdf_cond) may not shrink;
- input ports, setup and hold requirements (setup_rising, hold_rising):
  may not grow;
- the clock pin's latency: max_clock_tree_path may not grow,
  min_clock_tree_path may not shrink.

Tables are compared at OLD's index points; NEW is read there by bilinear
interpolation on its own indexes (linear outside them). Prints one line a
kind and port group with the worst difference, then PASS or FAIL; exits 1
on a failure and 2 on a file it cannot read or an arc that is missing.

With --at CLOCK_SLEW DATA_SLEW (ps), each arc is compared at one point,
where a level above uses it, and a difference either way counts: output
arcs at the clock slew and the output's load from --loads (a table of
'port load_fF instance' lines, such as scripts/tile_output_loads.tcl
writes), constraints at the clock and data slews, the clock tree paths at
the clock slew. An output without a load in the table fails.
"""
import argparse
import re
import sys
from bisect import bisect_right


def fail_read(message):
    print(f"FAIL: {message}")
    sys.exit(2)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return text


def parse_groups(text):
    """Nested groups: (kind, name, attributes, children)."""
    pos = 0
    pattern = re.compile(r'\s*(?:([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*(\{|;)|([A-Za-z_][\w]*)\s*:\s*("[^"]*"|[^;]*);|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    while pos < len(text):
        match = pattern.match(text, pos)
        if not match:
            if text[pos:].strip() == "":
                break
            fail_read(f"cannot parse near: {text[pos:pos + 80]!r}")
        pos = match.end()
        if match.group(6):
            stack.pop()
            if not stack:
                fail_read("unbalanced braces")
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        else:
            kind, args, opener = match.group(1), match.group(2).strip(), match.group(3)
            if opener == "{":
                group = (kind, args.strip('"'), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault("_complex", []).append((kind, args))
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"]+", text) if value]


def read_library(path):
    try:
        with open(path) as handle:
            text = tokenize(handle.read())
    except OSError as error:
        fail_read(f"{path}: {error}")
    root = parse_groups(text)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        fail_read(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            indexes = []
            for kind, args in group[2].get("_complex", []):
                if kind.startswith("index_"):
                    indexes.append(numbers(args))
            templates[group[1]] = indexes
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        fail_read(f"{path}: {len(cells)} cells")
    arcs = {}
    for pin in cells[0][3]:
        if pin[0] not in ("pin", "bus"):
            continue
        pins = [pin] if pin[0] == "pin" else [child for child in pin[3] if child[0] == "pin"]
        for single in pins:
            for timing in single[3]:
                if timing[0] != "timing":
                    continue
                kind = timing[2].get("timing_type", "combinational")
                early = "sdf_cond" in timing[2]
                for table in timing[3]:
                    if table[0] not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        continue
                    values = []
                    for complex_kind, args in table[2].get("_complex", []):
                        if complex_kind == "values":
                            values = [numbers(row) for row in re.findall(r'"([^"]*)"', args)]
                    indexes = [numbers(args) for complex_kind, args in table[2].get("_complex", [])
                               if complex_kind.startswith("index_")]
                    if not indexes and table[1] == "scalar":
                        indexes = []
                    elif not indexes:
                        if table[1] not in templates:
                            fail_read(f"{path}: no template {table[1]}")
                        indexes = templates[table[1]]
                    key = (single[1], kind, "early" if early else "late", table[0])
                    if key in arcs:
                        fail_read(f"{path}: two arcs {key}")
                    arcs[key] = (indexes, values)
    if not arcs:
        fail_read(f"{path}: no timing arcs")
    return arcs


def interpolate_1d(index, row, x):
    if len(index) == 1:
        return row[0]
    position = min(max(bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    y0, y1 = row[position], row[position + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def lookup(indexes, values, point):
    if not indexes:
        return values[0][0]
    if len(indexes) == 1:
        return interpolate_1d(indexes[0], values[0], point[0])
    column = [interpolate_1d(indexes[1], row, point[1]) for row in values]
    return interpolate_1d(indexes[0], column, point[0])


def points(indexes):
    if not indexes:
        return [()]
    if len(indexes) == 1:
        return [(x,) for x in indexes[0]]
    return [(x, y) for x in indexes[0] for y in indexes[1]]


# kind: +1 where growing is worse, -1 where shrinking is worse
def direction(kind, timing):
    if kind in ("setup_rising", "hold_rising"):
        return 1
    if kind == "max_clock_tree_path":
        return 1
    if kind == "min_clock_tree_path":
        return -1
    if kind == "rising_edge":
        return -1 if timing == "early" else 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--report")
    parser.add_argument("--at", nargs=2, type=float, metavar=("CLOCK_SLEW", "DATA_SLEW"))
    parser.add_argument("--loads")
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    loads = {}
    if args.loads:
        try:
            for line in open(args.loads):
                fields = line.split()
                if fields and not line.startswith("#"):
                    if len(fields) != 3:
                        fail_read(f"{args.loads}: can't read '{line.strip()}'")
                    loads[fields[0]] = float(fields[1])
        except (OSError, ValueError) as error:
            fail_read(f"{args.loads}: {error}")

    def operating_points(pin, kind, indexes):
        if not args.at:
            return points(indexes)
        clock, data = args.at
        if not indexes:
            return [()]
        if kind == "rising_edge":
            if pin not in loads:
                fail_read(f"no load for {pin} in {args.loads}")
            return [(clock, loads[pin])][:1] if len(indexes) == 2 else [(clock,)]
        if len(indexes) == 2:
            return [(clock, data)]
        return [(clock,)]
    old = read_library(args.old)
    new = read_library(args.new)
    worst = {}
    missing = []
    judged = 0
    for key, (indexes, values) in sorted(old.items()):
        pin, kind, timing, table = key
        sign = direction(kind, timing)
        if sign is None:
            continue
        if key not in new:
            missing.append(key)
            continue
        new_indexes, new_values = new[key]
        for point in operating_points(pin, kind, indexes):
            before = lookup(indexes, values, point)
            after = lookup(new_indexes, new_values, point)
            loss = abs(after - before) if args.at else sign * (after - before)
            group = (re.sub(r"\[\d+\]", "[*]", pin), kind, timing)
            if group not in worst or loss > worst[group][0]:
                worst[group] = (loss, pin, table, point, before, after)
        judged += 1
    if args.at:
        lines = [f"port arcs of {args.new} against {args.old}, tolerance {args.tolerance:.1f} ps either way, "
                 f"at a clock slew of {args.at[0]:g} ps, a data slew of {args.at[1]:g} ps"
                 + (f" and the loads of {args.loads}" if args.loads else "")]
    else:
        lines = [f"port arcs of {args.new} against {args.old}, tolerance {args.tolerance:.1f} ps "
                 f"(loss: ps worse, the worst table point of each group)"]
    bad = 0
    for group in sorted(worst):
        loss, pin, table, point, before, after = worst[group]
        verdict = "ok" if loss <= args.tolerance else "WORSE"
        if loss > args.tolerance:
            bad += 1
        lines.append(f"{verdict:5s} {group[0]:16s} {group[1]:20s} {group[2]:5s} loss {loss:7.2f} ps  "
                     f"({pin} {table} at {','.join(f'{v:g}' for v in point)}: {before:.2f} -> {after:.2f})")
    for key in missing:
        lines.append(f"MISSING {key}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    if missing:
        print(f"FAIL: {len(missing)} arcs of {args.old} missing in {args.new}")
        sys.exit(2)
    if bad:
        print(f"FAIL: {bad} groups worse than {args.tolerance:.1f} ps in {judged} arcs")
        sys.exit(1)
    print(f"PASS: {judged} arcs within {args.tolerance:.1f} ps")


if __name__ == "__main__":
    main()
