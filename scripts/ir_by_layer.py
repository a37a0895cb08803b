#!/usr/bin/env python3
# ===========================================================================
# ir_by_layer.py         the top's static drop by layer and via level
# ===========================================================================
# The sign-off's ir check writes, for each rail, the voltage at every cell
# and block terminal (NET.voltage.csv) and the current in every grid
# segment and via (NET.current.csv, magnitudes in A), but no voltage of
# the grid's own nodes. This script rebuilds the top's grid from M5 to M9
# out of the current file's segments and solves it again, so that the
# drop can be read on each layer above a point:
#
# - each segment gets a resistance: a metal segment its layer's sheet
#   resistance times length over the strap width of that layer, a via its
#   level's resistance a cut over the cuts of the level's via array (the
#   grid settings' widths and cut counts, given as options);
# - the feed points of the bumps TOML hold the rail's ideal voltage;
# - each tile draws its power (--tile-mw) evenly from its M5 straps, at
#   each strap's node nearest the tile's centre line, where the check
#   connects it. The top's own
#   cells are left out (their share of the power is given with --own-mw
#   and printed);
# - the nodes are solved by conjugate gradients, and the voltage on each
#   layer and via level above the point is printed, with the model's
#   drop at the point beside the check's.
#
# With --scale LAYER=F (a metal's strap width times F, or a via level's
# cuts times F), the same model estimates a change of the grid before a
# run: the gain is the difference between the two solves.
#
#   ir_by_layer.py --csv-dir DIR --net VDD --supply 0.63 --sources BUMPS.toml
#                  --def TOP.def --tile-mw 4.4386 [--at X Y]
#                  --width M5=0.12 ... --cuts V5=2 ... [--scale M8=2 ...]
#
# Fails on a missing file, a line it can't read, a layer or level without
# a resistance, a tile without load nodes, or a solve that doesn't
# converge.

import argparse
import csv
import math
import re
import sys
import tomllib

import numpy as np

# Sheet resistance of each metal (ohm a square) and of one cut of each via
# level (ohm), as the sign-off's ir check reads ASAP7
SHEET = {"M5": 0.463, "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}
LAYERS = ["M5", "M6", "M7", "M8", "M9"]
TILE_H = 126.900
TILE_W = 60.858


def pairs(values, kind):
    out = {}
    for value in values or []:
        match = re.fullmatch(r"(\w+)=([0-9.eE+-]+)", value)
        if not match:
            sys.exit(f"FAIL: can't read {kind} '{value}'")
        out[match.group(1)] = float(match.group(2))
    return out


def read_sources(path, net, half):
    try:
        data = tomllib.loads(open(path, "rb").read().decode())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL: {error}")
    points = data.get("power", {}).get("sources", {}).get(net, [])
    boxes = []
    for point in points:
        try:
            boxes.append((point[0], float(point[1]) - half, float(point[2]) - half,
                          float(point[1]) + half, float(point[2]) + half))
        except (IndexError, TypeError, ValueError):
            sys.exit(f"FAIL: {path}: can't read the source {point}")
    if not boxes:
        sys.exit(f"FAIL: no source of {net} in {path}")
    return boxes


def read_tiles(path):
    tiles = {}
    pattern = re.compile(r"-\s+(u_tile_\d+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)")
    try:
        with open(path) as handle:
            for line in handle:
                match = pattern.search(line)
                if match:
                    tiles[match.group(1)] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if len(tiles) != 16:
        sys.exit(f"FAIL: {path} places {len(tiles)} tiles, not 16")
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv-dir", required=True)
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--half", type=float, default=0.8)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-mw", type=float, required=True)
    parser.add_argument("--own-mw", type=float, default=0.0)
    parser.add_argument("--at", nargs=2, type=float)
    parser.add_argument("--width", nargs="*", default=[])
    parser.add_argument("--cuts", nargs="*", default=[])
    parser.add_argument("--scale", nargs="*", default=[])
    args = parser.parse_args()

    width = pairs(args.width, "width")
    cuts = pairs(args.cuts, "cuts")
    scale = pairs(args.scale, "scale")
    for part in LAYERS + list(CUT):
        if part not in (width if part.startswith("M") else cuts):
            sys.exit(f"FAIL: no {'width' if part.startswith('M') else 'cut count'} for {part}")

    def drop(volts):
        return args.supply - volts if args.net == "VDD" else volts

    # ---- the check's figure at the point ------------------------------------
    volts_path = f"{args.csv_dir}/{args.net}.voltage.csv"
    terminals = []
    try:
        with open(volts_path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, [""])[-1].strip() != "Voltage":
                sys.exit(f"FAIL: {volts_path} has no Voltage header")
            for number, row in enumerate(reader, start=2):
                try:
                    terminals.append((row[0], float(row[3]), float(row[4]), float(row[5])))
                except (IndexError, ValueError):
                    sys.exit(f"FAIL: {volts_path} line {number} can't be read")
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not terminals:
        sys.exit(f"FAIL: {volts_path} holds no terminal")
    worst = max(terminals, key=lambda t: drop(t[3]))
    at = worst if not args.at else min(terminals, key=lambda t: math.hypot(t[1] - args.at[0], t[2] - args.at[1]))

    # ---- the grid from M5 up --------------------------------------------------
    index = {}
    coords = []
    ea, eb, eg, epart = [], [], [], []

    def node(key):
        if key not in index:
            index[key] = len(coords)
            coords.append(key)
        return index[key]

    current_path = f"{args.csv_dir}/{args.net}.current.csv"
    try:
        with open(current_path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, [""])[-1].strip() != "Current":
                sys.exit(f"FAIL: {current_path} has no Current header")
            for number, row in enumerate(reader, start=2):
                try:
                    l0, x0, y0, l1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                    float(row[6])
                except (IndexError, ValueError):
                    sys.exit(f"FAIL: {current_path} line {number} can't be read")
                if l0 not in LAYERS or l1 not in LAYERS:
                    continue
                if l0 == l1:
                    part = l0
                    length = abs(x0 - x1) + abs(y0 - y1)
                    ohms = SHEET[part] * length / (width[part] * scale.get(part, 1.0))
                else:
                    part = f"V{min(int(l0[1:]), int(l1[1:]))}"
                    ohms = CUT[part] / (cuts[part] * scale.get(part, 1.0))
                if ohms <= 0:
                    continue
                ea.append(node((l0, x0, y0)))
                eb.append(node((l1, x1, y1)))
                eg.append(1.0 / ohms)
                epart.append(part)
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if not eg:
        sys.exit(f"FAIL: {current_path} holds no segment from M5 up")
    n = len(coords)
    ea, eb, eg = np.array(ea), np.array(eb), np.array(eg)
    xy = np.array([(c[1], c[2]) for c in coords])
    layer_of = np.array([c[0] for c in coords])

    # ---- feed points and loads ------------------------------------------------
    fixed = np.zeros(n, dtype=bool)
    for layer, x0, y0, x1, y1 in read_sources(args.sources, args.net, args.half):
        fixed |= (layer_of == layer) & (xy[:, 0] >= x0) & (xy[:, 0] <= x1) & (xy[:, 1] >= y0) & (xy[:, 1] <= y1)
    if not fixed.any():
        sys.exit("FAIL: no grid node lies on a feed point")
    load = np.zeros(n)
    amps = args.tile_mw / 1000.0 / args.supply
    for name, (tx, ty) in sorted(read_tiles(args.def_file).items()):
        centre = ty + TILE_H / 2
        # on each of the tile's M5 straps, the node nearest its centre line
        inside = np.where((layer_of == "M5") & (xy[:, 0] > tx) & (xy[:, 0] < tx + TILE_W)
                          & (np.abs(xy[:, 1] - centre) < 1.0))[0]
        nearest = {}
        for k in inside:
            x = round(xy[k, 0], 3)
            if x not in nearest or abs(xy[k, 1] - centre) < abs(xy[nearest[x], 1] - centre):
                nearest[x] = k
        if not nearest:
            sys.exit(f"FAIL: {name} has no M5 node within 1 um of its centre line ({centre:.3f})")
        on = np.array(list(nearest.values()))
        load[on] += amps / len(on)

    # ---- solve: drop d, d = 0 at the feed points, L d = load elsewhere -------
    free = ~fixed

    def apply(d):
        flow = eg * (d[ea] - d[eb])
        out = np.bincount(ea, flow, n) - np.bincount(eb, flow, n)
        out[fixed] = 0.0
        return out

    diag = np.bincount(ea, eg, n) + np.bincount(eb, eg, n)
    diag[diag == 0] = 1.0
    b = np.where(free, load, 0.0)
    d = np.zeros(n)
    r = b - apply(d)
    z = r / diag
    p = z.copy()
    rz = r @ z
    norm = np.linalg.norm(b)
    for step in range(20000):
        q = apply(p)
        alpha = rz / (p @ q)
        d += alpha * p
        r -= alpha * q
        if np.linalg.norm(r) < 1e-9 * norm:
            break
        z = r / diag
        rz_new = r @ z
        p = z + (rz_new / rz) * p
        rz = rz_new
    else:
        sys.exit("FAIL: the solve did not converge in 20,000 steps")

    # ---- the drop on each layer above the point ---------------------------------
    check = drop(at[3])
    here = np.array([at[1], at[2]])
    print(f"{args.net}: {at[0]} at ({at[1]:.3f}, {at[2]:.3f}); the check's drop {1000 * check:.2f} mV "
          f"({100 * check / args.supply:.3f}%); the rail's worst {1000 * drop(worst[3]):.2f} mV at {worst[0]}")
    print(f"model: grid M5 to M9, {n} nodes, {len(eg)} segments, {step + 1} steps; tiles {args.tile_mw:g} mW each"
          + (f"; the top's own cells ({args.own_mw:g} mW) left out" if args.own_mw else "")
          + (f"; scaled {' '.join(args.scale)}" if args.scale else ""))
    m5 = np.where(layer_of == "M5")[0]
    point = m5[np.argmin(np.hypot(*(xy[m5] - here).T))]
    print(f"model's drop at the point: {1000 * d[point]:.2f} mV ({100 * d[point] / args.supply:.3f}%); "
          f"its worst M5 node: {1000 * d[m5].max():.2f} mV ({100 * d[m5].max() / args.supply:.3f}%)")
    print(f"{'layer':6} {'drop mV':>8} {'% supply':>9}   node over the point")
    rows = []
    for layer in reversed(LAYERS):
        on = np.where(layer_of == layer)[0]
        distance = np.hypot(*(xy[on] - here).T)
        near = on[distance <= distance.min() + 1e-6]
        k = near[np.argmax(d[near])]
        rows.append((layer, d[k], xy[k]))
    previous = None
    for layer, value, (x, y) in rows:
        if previous is not None:
            via = f"V{layer[1:]}"
            print(f"  {via:4}  step {1000 * (value - previous):+.2f} mV (lateral on {layer} included)")
        print(f"{layer:6} {1000 * value:8.2f} {100 * value / args.supply:9.3f}   ({x:.3f}, {y:.3f})")
        previous = value
    share = {}
    for part in LAYERS + list(CUT):
        mask = np.array([p == part for p in epart])
        share[part] = float((eg[mask] * (d[ea[mask]] - d[eb[mask]]) ** 2).sum())
    total = sum(share.values())
    print("power lost in the grid by part: " + ", ".join(f"{k} {100 * v / total:.0f}%" for k, v in share.items()))


if __name__ == "__main__":
    main()
