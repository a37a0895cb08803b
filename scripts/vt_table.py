#!/usr/bin/env python3
"""Threshold flavours of the kit's standard cells, from its Liberty.

Usage: vt_table.py LIB_DIR OUT.tsv

Writes one row a cell of the R, L and SL flavours: its name, the name
without the flavour suffix, the flavour, its leakage at SS and at TT in pW
and the least max_capacitance of its outputs at SS in fF. A cell's leakage
is the Liberty's leakage_power without a 'when' condition, the value that
holds when no state is known; where a cell has none, the mean of its
state-dependent values. Supply-ground (VSS) entries are zero in the kit and
are left out.

The recovery stage takes its candidates' order from this table. The file is
made at build time from the kit's files, which stay where they lie.
"""

import gzip
import os
import re
import sys

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ["SS", "TT"]

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
LEAK_RE = re.compile(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", re.S)
VALUE_RE = re.compile(r"value\s*:\s*\"?([-0-9.eE+]+)\"?\s*;")
WHEN_RE = re.compile(r"\bwhen\s*:")
PG_RE = re.compile(r"related_pg_pin\s*:\s*\"?(\w+)\"?\s*;")
PIN_RE = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
DIR_RE = re.compile(r"direction\s*:\s*(\w+)\s*;")
MAXCAP_RE = re.compile(r"max_capacitance\s*:\s*([-0-9.eE+]+)\s*;")


def liberty_files(lib_dir, flavour, corner):
    names = os.listdir(lib_dir)
    found = []
    for group in GROUPS:
        prefix = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_"
        hits = [n for n in names if n.startswith(prefix) and (n.endswith(".lib") or n.endswith(".lib.gz"))]
        if len(hits) != 1:
            sys.exit(f"vt_table: {len(hits)} Liberty files for {group} {flavour} {corner} in {lib_dir}, wanted 1")
        found.append(os.path.join(lib_dir, hits[0]))
    return found


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells_of(text, path):
    starts = [(m.start(), m.group(1)) for m in CELL_RE.finditer(text)]
    if not starts:
        sys.exit(f"vt_table: no cells in {path}")
    result = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        plain, states = [], []
        for group in LEAK_RE.finditer(body):
            inner = group.group(1)
            pg = PG_RE.search(inner)
            if pg and pg.group(1) != "VDD":
                continue
            value = VALUE_RE.search(inner)
            if not value:
                sys.exit(f"vt_table: {path}: {name} has a leakage group without a value")
            (states if WHEN_RE.search(inner) else plain).append(float(value.group(1)))
        if plain:
            leak = plain[0]
        elif states:
            leak = sum(states) / len(states)
        else:
            sys.exit(f"vt_table: {path}: {name} has no leakage")
        pins = [(m.start(), m.group(1)) for m in PIN_RE.finditer(body)]
        caps = []
        for pin_index, (pin_start, pin) in enumerate(pins):
            pin_end = pins[pin_index + 1][0] if pin_index + 1 < len(pins) else len(body)
            pin_body = body[pin_start:pin_end]
            direction = DIR_RE.search(pin_body)
            if direction and direction.group(1) == "output":
                cap = MAXCAP_RE.search(pin_body)
                if cap:
                    caps.append(float(cap.group(1)))
        result[name] = (leak, min(caps) if caps else 0.0)
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lib_dir, out_path = sys.argv[1], sys.argv[2]
    table = {}
    for flavour, suffix in FLAVOURS.items():
        for corner in CORNERS:
            for path in liberty_files(lib_dir, flavour, corner):
                for name, (leak, cap) in cells_of(read_text(path), path).items():
                    if not name.endswith("_ASAP7_75t_" + suffix):
                        sys.exit(f"vt_table: {path}: {name} is not of flavour {suffix}")
                    row = table.setdefault(name, {"flavour": suffix})
                    row["leak_" + corner] = leak
                    if corner == "SS":
                        row["max_cap"] = cap
    rows = []
    for name in sorted(table):
        row = table[name]
        missing = [c for c in CORNERS if "leak_" + c not in row]
        if missing:
            sys.exit(f"vt_table: {name} has no Liberty at {' '.join(missing)}")
        base = name[: -len("_ASAP7_75t_" + row["flavour"])]
        rows.append(f"{name}\t{base}\t{row['flavour']}\t{row['leak_SS']:.1f}\t{row['leak_TT']:.1f}\t{row['max_cap']:.2f}")
    if len(rows) < 3 * 150:
        sys.exit(f"vt_table: only {len(rows)} cells read")
    with open(out_path, "w") as out:
        out.write("cell\tbase\tflavour\tleak_SS_pW\tleak_TT_pW\tmax_cap_fF\n")
        out.write("\n".join(rows) + "\n")
    print(f"vt_table: {len(rows)} cells written to {out_path}")


if __name__ == "__main__":
    main()
