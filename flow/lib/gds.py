# ===========================================================================
# gds.py                 stream a routed level to GDS with KLayout
# ===========================================================================

import os
import sys

import klayout.db as db

design, def_file, gds_file = sys.argv[1:4]
block_gds = sys.argv[4:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ---------------------------------------------------------------------------
# DEF with the platform's layer map
# ---------------------------------------------------------------------------
# LEF paths are given in full: the technology file names them relative to
# its own folder, and a GDS streamed from elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
if design == "mpic_top":
    lefs.append("build/mpic_tile/views/mpic_tile.lef")
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------
# Each LEF view that the DEF reader made is replaced by the cell's layout,
# so that the cells stay instances. The tile's own GDS replaces its
# abstract at the top.
sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
sources += block_gds
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for source in sources:
    layout.read(source, merge)

# Cells of the libraries that the design does not place
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
if empty:
    sys.exit(f"cells without layout: {', '.join(empty[:10])}")
if len(layout.top_cells()) != 1:
    sys.exit("more than one top cell: " + ", ".join(cell.name for cell in layout.top_cells()))

layout.write(gds_file)
print(f"{gds_file}: {len(used)} cells under {design}, unit {layout.dbu} um")
