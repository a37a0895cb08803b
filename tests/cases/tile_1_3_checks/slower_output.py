#!/usr/bin/env python3
"""Write a copy of a tile timing view whose res_data[0] is 3 ps later.

    slower_output.py IN.lib OUT.lib

Every value of the late clk-to-output tables (cell_rise, cell_fall in the
rising_edge groups without an sdf_cond) of pin res_data[0] grows by 3 ps.
A bad input for scripts/check_port_arcs.py (make test-tile-1-3-checks).
"""
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("res_data[0]")')
end = text.index("pin(", start + 10)
pin = text[start:end]
groups = pin.split("timing()")
changed = 0
for number, group in enumerate(groups):
    if "rising_edge" not in group or "sdf_cond" in group:
        continue
    def later(match):
        values = [f"{float(v) + 3.0:g}" for v in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'
    head, _, tail = group.partition("cell_rise")
    group = head + "cell_rise" + re.sub(r'"([-0-9.,]+)"', later, tail)
    groups[number] = group
    changed += 1
if not changed:
    sys.exit("no late rising_edge group found in res_data[0]")
with open(sys.argv[2], "w") as out:
    out.write(text[:start] + "timing()".join(groups) + text[end:])
print(f"{sys.argv[2]}: res_data[0] 3 ps later in {changed} group(s)")
