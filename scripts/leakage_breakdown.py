#!/usr/bin/env python3
"""Leakage of a level by threshold class and by kind of cell.

Usage: leakage_breakdown.py INSTANCES.tsv LEVEL.def [LABEL]

INSTANCES.tsv is the per-instance table that a sign-off power run writes
(power/instances.tsv: instance, cell, internal_w, switching_w, leakage_w,
total_w). LEVEL.def is the level's final DEF, from which the clock network
is read: clock gates, and the cells that drive a net of USE CLOCK.

Prints one row per class (SLVT, LVT, RVT) and kind (flops, clock network,
logic, physical and tie cells) with its cell count and leakage in uW, the
rows of other cells (hardened blocks), each class's cells without physical
ones, and the total, which must equal the sum of the table's leakage
column.
"""

import re
import sys

FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def clock_drivers(def_path):
    drivers = set()
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {def_path}")
    for statement in text[start:end].split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if pin in OUTPUT_PINS and inst != "PIN":
                drivers.add(inst.replace("\\", ""))
    if not drivers:
        fail(f"no clock net driver in {def_path}")
    return drivers


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    table, def_path = sys.argv[1], sys.argv[2]
    label = sys.argv[3] if len(sys.argv) == 4 else table
    drivers = clock_drivers(def_path)
    rows = {}
    total = 0.0
    count = 0
    try:
        lines = open(table).read().splitlines()
    except OSError as error:
        fail(f"cannot read {table}: {error}")
    if not lines or lines[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        fail(f"{table} has no instance table header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unread line in {table}: {line}")
        name, cell = fields[0], fields[1]
        try:
            leakage = float(fields[4])
        except ValueError:
            fail(f"unread leakage in {table}: {line}")
        total += leakage
        count += 1
        flavour = next((f for suffix, f in FLAVOURS if cell.endswith(suffix)), None)
        if flavour is None:
            key = ("other", cell)
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")):
            key = (flavour, "physical and tie")
        elif cell.startswith("ICG") or name in drivers:
            key = (flavour, "clock network")
        elif re.match(r"(DFF|SDF|DHL|DLL)", cell):
            key = (flavour, "flops")
        else:
            key = (flavour, "logic")
        entry = rows.setdefault(key, [0, 0.0])
        entry[0] += 1
        entry[1] += leakage
    if count == 0:
        fail(f"no instances in {table}")
    print(f"leakage by class and kind: {label}")
    print(f"{'class':6} {'kind':18} {'cells':>7} {'uW':>10} {'share':>7}")
    order = {"SLVT": 0, "LVT": 1, "RVT": 2, "other": 3}
    listed = 0.0
    for (flavour, kind), (cells, leakage) in sorted(rows.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        listed += leakage
        share = 100.0 * leakage / total if total else 0.0
        print(f"{flavour:6} {kind:18} {cells:7d} {leakage * 1e6:10.2f} {share:6.1f}%")
    for flavour in ("SLVT", "LVT", "RVT"):
        chosen = [v for k, v in rows.items() if k[0] == flavour and k[1] != "physical and tie"]
        cells = sum(v[0] for v in chosen)
        leakage = sum(v[1] for v in chosen)
        print(f"{flavour:6} {'logic cells':18} {cells:7d} {leakage * 1e6:10.2f} {100.0 * leakage / total if total else 0:6.1f}%")
    print(f"{'total':6} {'':18} {count:7d} {total * 1e6:10.2f}")
    if abs(listed - total) > 1e-12:
        fail("rows do not add up to the total")


if __name__ == "__main__":
    main()
