# ===========================================================================
# eco_picture.py         PNG of the ECO window, new cells highlighted
# ===========================================================================

import os
import re
import struct
import sys
import zlib

import numpy

def_file, png_file = sys.argv[1:3]
margin = 2.0
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# ---------------------------------------------------------------------------
# Cell sizes
# ---------------------------------------------------------------------------
sizes = {}
for vt in ("R", "L", "SL"):
    text = open(os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# ---------------------------------------------------------------------------
# Placed cells
# ---------------------------------------------------------------------------
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)

# Window: the new cells with a margin
new_places = [(int(x) / units, int(y) / units) for name, master, x, y, orient in cells if name.startswith("eco_order_")]
if not new_places:
    sys.exit(f"{def_file} holds no cell eco_order_*")
x0 = min(x for x, y in new_places) - margin
y0 = min(y for x, y in new_places) - margin
x1 = max(x for x, y in new_places) + margin + 1.0
y1 = max(y for x, y in new_places) + margin + 0.27

# Colours: release logic, release fill and taps, new cells, new fill
colours = {
    "logic": (150, 150, 150),
    "fill": (60, 60, 60),
    "new": (230, 40, 40),
    "new_fill": (70, 90, 160),
}
scale = 40.0
width = int((x1 - x0) * scale)
height = int((y1 - y0) * scale)
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
counts = dict.fromkeys(colours, 0)
for name, master, x, y, orient in cells:
    if master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    left = int(x) / units
    bottom = int(y) / units
    if left + cell_width < x0 or left > x1 or bottom + cell_height < y0 or bottom > y1:
        continue
    if name.startswith("eco_order_"):
        kind = "new"
    elif name.startswith("ECO_FILLER_"):
        kind = "new_fill"
    elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
        kind = "fill"
    else:
        kind = "logic"
    counts[kind] += 1
    column0 = max(0, int((left - x0) * scale))
    column1 = min(width, int((left + cell_width - x0) * scale))
    row0 = max(0, int((y1 - bottom - cell_height) * scale))
    row1 = min(height, int((y1 - bottom) * scale))
    image[row0:row1, column0:column1] = colours[kind]
    if column1 - column0 > 2 and row1 - row0 > 2:
        image[row0:row1, column0] = 0
        image[row0, column0:column1] = 0

# ---------------------------------------------------------------------------
# PNG
# ---------------------------------------------------------------------------
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(" ".join(f"{kind} {count}" for kind, count in counts.items()))
