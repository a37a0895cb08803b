#!/usr/bin/env python3
"""Total power of two tiles by class of cell, for the release record.

    power_by_class.py BEFORE.tsv AFTER.tsv

Both inputs are a sign-off power check's power/instances.tsv (instance,
cell, internal, switching, leakage and total power in watts), here the
power-only runs at TT of release 1.1's and release 1.3's tile. Each cell
falls in one class: registers, clock gates, clock tree buffers (by the
tree's instance names), repair buffers (the resizer's rebuffer*),
other buffers (hold, port-path and input buffers), and logic with
inverters; fill, tap and decap cells carry no power and are left out.
The table gives each class's count and total power in uW in both runs,
and the change split into dynamic (internal plus switching) and leakage.
Stops on a missing column, an unparsed figure, or a file with no cell
outside fill, taps and decaps.
"""
import csv
import re
import sys

CLASSES = [
    "registers",
    "clock gates",
    "clock tree buffers",
    "repair buffers",
    "other buffers",
    "logic and inverters",
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def kind(instance, cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"(FILLER|TAP|DECAP)", base):
        return None
    if re.match(r"(S?DF|DHL|DLL|ASYNC)", base):
        return "registers"
    if base.startswith("ICG"):
        return "clock gates"
    if re.search(r"clkbuf|cts|clkload", instance, re.I):
        return "clock tree buffers"
    if re.match(r"(BUF|HB)", base):
        return "repair buffers" if instance.startswith("rebuffer") else "other buffers"
    return "logic and inverters"


def read(path):
    table = {name: [0, 0.0, 0.0] for name in CLASSES}
    rows = 0
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or any(c not in reader.fieldnames for c in COLUMNS):
            sys.exit(f"{path}: expected the columns {' '.join(COLUMNS)}")
        for row in reader:
            rows += 1
            try:
                dynamic = float(row["internal_w"]) + float(row["switching_w"])
                leakage = float(row["leakage_w"])
                float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{path}: unparsed figure at {row['instance']}")
            name = kind(row["instance"], row["cell"])
            if name is None:
                continue
            entry = table[name]
            entry[0] += 1
            entry[1] += dynamic * 1e6
            entry[2] += leakage * 1e6
    if rows == 0 or sum(entry[0] for entry in table.values()) == 0:
        sys.exit(f"{path}: no instances outside fill, tap and decap cells")
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = read(sys.argv[1]), read(sys.argv[2])
    print(f"# written by scripts/power_by_class.py: power by class, {sys.argv[1]} -> {sys.argv[2]} (uW)")
    print("class\tcells_before\tcells_after\tpower_before\tpower_after\tchange\tdynamic_change\tleakage_change")
    totals = [0, 0, 0.0, 0.0, 0.0, 0.0]
    for name in CLASSES:
        b, a = before[name], after[name]
        pb, pa = b[1] + b[2], a[1] + a[2]
        row = [b[0], a[0], pb, pa, a[1] - b[1], a[2] - b[2]]
        print(f"{name}\t{b[0]}\t{a[0]}\t{pb:.1f}\t{pa:.1f}\t{pa - pb:+.1f}\t{row[4]:+.1f}\t{row[5]:+.1f}")
        totals = [t + r for t, r in zip(totals, row)]
    print(f"total\t{totals[0]}\t{totals[1]}\t{totals[2]:.1f}\t{totals[3]:.1f}\t{totals[3] - totals[2]:+.1f}"
          f"\t{totals[4]:+.1f}\t{totals[5]:+.1f}")


if __name__ == "__main__":
    main()
