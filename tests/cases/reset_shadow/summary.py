#!/usr/bin/env python3
# ===========================================================================
# summary.py             shadow tile figures of one bench log
# ===========================================================================
# Gathers the SHADOW lines of reset_shadow.sv into one line a reset, with
# the tiles that share a figure grouped. Fails when a log has not all
# sixteen tiles, when a window ends without a matching edge, or when a
# register other than the result register, or a collector read, differs
# after a release.
#
#   summary.py LOG

import re
import sys
from collections import defaultdict

TILES = 16


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def fields(text):
    words = text.split()
    return {words[i]: words[i + 1] for i in range(0, len(words) - 1, 2)}


def grouped(values):
    tiles_by_value = defaultdict(list)
    for tile in sorted(values):
        tiles_by_value[values[tile]].append(tile)
    common = max(tiles_by_value, key=lambda value: len(tiles_by_value[value]))
    others = [f"tile {' '.join(map(str, tiles))}: {value}" for value, tiles in tiles_by_value.items() if value != common]
    return f"{common} ({', '.join(others)})" if others else str(common)


def edge_or_none(values):
    return {tile: value if value else "none" for tile, value in values.items()}


if len(sys.argv) != 2:
    fail("usage: summary.py LOG")
try:
    lines = open(sys.argv[1]).read().splitlines()
except OSError as error:
    fail(f"{sys.argv[1]}: {error.strerror}")

windows = defaultdict(dict)
afters = defaultdict(dict)
totals = {}
problems = []

line_pattern = re.compile(r"^SHADOW tile (\d+) (reset (\d+) |totals )(.*)$")
for line in lines:
    found = line_pattern.match(line)
    if not found:
        continue
    tile = int(found.group(1))
    rest = found.group(4)
    if found.group(2) == "totals ":
        totals[tile] = {key: int(value) for key, value in fields(rest).items()}
        continue
    reset = int(found.group(3))
    if rest.startswith("edge1_ns"):
        windows[reset][tile] = fields(rest)
    elif rest.startswith("after_edges"):
        afters[reset][tile] = {key: int(value) for key, value in fields(rest).items()}

if sorted(totals) != list(range(TILES)):
    fail(f"totals for {len(totals)} of {TILES} tiles in {sys.argv[1]}")
if not windows:
    fail(f"no reset seen in {sys.argv[1]}")

# ---- one line a reset
print(f"{'reset':<9}{'edge 1 ns':>10}{'port low':>10}{'tile reset at':>15}  {'match from':<14}{'after release':<24}result register")
for reset in sorted(windows):
    window = windows[reset]
    after = afters.get(reset, {})
    if sorted(window) != list(range(TILES)):
        fail(f"reset {reset} seen in {len(window)} of {TILES} tiles")
    label = "start" if reset == 1 else f"later {reset - 1}"
    match_port = {tile: int(values["match_from"]) for tile, values in window.items()}
    tile_edge = {tile: int(values["tile_reset_edge"]) for tile, values in window.items()}
    match_tile = {tile: max(1, match_port[tile] - tile_edge[tile] + 1) if match_port[tile] and tile_edge[tile] else 0
                  for tile in window}
    for tile in window:
        if match_port[tile] == 0:
            problems.append(f"tile {tile} reset {reset}: no edge from which the registers match up to the release")
    result_from = grouped(edge_or_none({tile: int(values["result_match_from"]) for tile, values in window.items()}))
    if after:
        edges = grouped({tile: values["after_edges"] for tile, values in after.items()})
        bad = {tile: values["mismatching"] for tile, values in after.items()}
        for tile, count in bad.items():
            if count:
                problems.append(f"tile {tile} reset {reset}: {count} mismatching edges after the release, "
                                f"first at edge {after[tile]['first']} after it")
        after_text = f"{edges} edges, {sum(bad.values())} bad"
        result_text = (f"match from {result_from}, after release differs up to edge "
                       f"{grouped({tile: values['result_last'] for tile, values in after.items()})}")
    else:
        after_text = "run ended in reset"
        result_text = f"match from {result_from}"
    match_text = f"{grouped(edge_or_none(match_port))} / {grouped(edge_or_none(match_tile))}"
    print(f"{label:<9}{float(window[0]['edge1_ns']):>10.3f}{grouped({t: int(v['port_low_edges']) for t, v in window.items()}):>10}"
          f"{grouped(tile_edge):>15}  {match_text:<13} {after_text:<23} {result_text}")

# ---- totals
reads = sum(values["collector_reads"] for values in totals.values())
read_bad = sum(values["read_mismatches"] for values in totals.values())
if read_bad:
    problems.append(f"{read_bad} collector reads of a tile differ from its shadow")
print(f"edges {totals[0]['edges']}, registers a tile {totals[0]['registers']}, "
      f"comparisons {sum(v['comparisons'] for v in totals.values())} "
      f"({sum(v['bit_comparisons'] for v in totals.values())} bits), "
      f"collector reads {reads} with {read_bad} differing")

for problem in problems:
    print(f"MISMATCH {problem}")
if problems:
    fail(f"{len(problems)} mismatches between tiles and their shadows")
print("PASS: every tile matches its shadow from an edge of each reset on, and after every release")
