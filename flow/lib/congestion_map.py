# ===========================================================================
# congestion_map.py      PNG of global route demand over capacity
# ===========================================================================

import re
import struct
import sys
import zlib

import numpy as np

segments_file, def_file, picture, *blocked_masters = sys.argv[1:]

# Pitch and direction of each routing layer (ASAP7 technology LEF), and the
# share of tracks that the global router keeps back
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
ADJUSTMENT = {"M2": 0.3, "M3": 0.2, "M4": 0.2, "M5": 0.2, "M6": 0.2, "M7": 0.2}
BLOCK_LAYERS = {"M2", "M3", "M4", "M5"}

# ---------------------------------------------------------------------------
# Die and blocks from the DEF
# ---------------------------------------------------------------------------
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
blocks = []
sizes = {}
for master in blocked_masters:
    name, width, height = master.split(":")
    sizes[name] = (float(width), float(height))
for name, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text):
    if name in sizes:
        width, height = sizes[name]
        blocks.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))

# ---------------------------------------------------------------------------
# Demand by gcell and layer
# ---------------------------------------------------------------------------
wires = []
for line in open(segments_file):
    parts = line.split()
    if len(parts) == 6 and parts[2] == parts[5] and parts[2] in PITCH:
        x0, y0, x1, y1 = int(parts[0]), int(parts[1]), int(parts[3]), int(parts[4])
        if (x0, y0) != (x1, y1):
            wires.append((parts[2], x0, y0, x1, y1))
xs = sorted({wire[1] for wire in wires} | {wire[3] for wire in wires})
steps = np.diff(xs)
gcell = int(np.min(steps[steps > 0]))
columns = (die[2] - die[0]) // gcell + 1
rows = (die[3] - die[1]) // gcell + 1
demand = {layer: np.zeros((rows, columns)) for layer in PITCH}
for layer, x0, y0, x1, y1 in wires:
    if layer in HORIZONTAL:
        row = y0 // gcell
        for column in range(min(x0, x1) // gcell, max(x0, x1) // gcell):
            demand[layer][row, column] += 1
    else:
        column = x0 // gcell
        for row in range(min(y0, y1) // gcell, max(y0, y1) // gcell):
            demand[layer][row, column] += 1

# ---------------------------------------------------------------------------
# Usage against capacity, worst layer of each gcell
# ---------------------------------------------------------------------------
size = gcell / units
usage = np.zeros((rows, columns))
# A gcell counts as over a block only if it lies wholly inside it, since the
# tiles' pins sit on their edges
low_x = np.arange(columns) * size
low_y = np.arange(rows) * size
over_block = np.zeros((rows, columns), dtype=bool)
for bx0, by0, bx1, by1 in blocks:
    over_block |= ((low_y[:, None] >= by0) & (low_y[:, None] + size <= by1) & (low_x[None, :] >= bx0) & (low_x[None, :] + size <= bx1))
worst = {}
for layer, pitch in PITCH.items():
    capacity = np.full((rows, columns), size / pitch * (1 - ADJUSTMENT[layer]))
    if layer in BLOCK_LAYERS:
        capacity[over_block] = 0
    share = np.where(capacity > 0, demand[layer] / np.maximum(capacity, 1e-9), np.where(demand[layer] > 0, 9.0, 0.0))
    usage = np.maximum(usage, share)
    worst[layer] = float(share.max())
    print(f"{layer}: largest usage {100 * worst[layer]:.0f}% of the adjusted tracks")

# ---------------------------------------------------------------------------
# Picture: white below 50%, then yellow to red at 100%, black above
# ---------------------------------------------------------------------------
scale = max(1, 900 // columns)
level = np.clip((usage - 0.5) / 0.5, 0, 1)
red = np.where(usage > 0.5, 255, 255)
green = np.where(usage > 0.5, 255 * (1 - level), 255)
blue = np.where(usage > 0.5, 0, 255)
image = np.stack([red, green, blue], axis=-1).astype(np.uint8)
image[over_block & (usage <= 0.5)] = (200, 200, 220)
image[usage > 1.0] = (0, 0, 0)
image = np.flipud(image).repeat(scale, axis=0).repeat(scale, axis=1)

height, width, _ = image.shape
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{picture}: {columns} x {rows} gcells of {size:.2f} um, {int((usage > 1.0).sum())} above capacity")
