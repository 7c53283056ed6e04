# GDS merge

import os
import re
import sys

import klayout.db as db

block = os.environ["BLOCK"]
build = os.path.join("build", block)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.join(build, "final.def")
gds_file = os.path.join(build, "final.gds")

# Macros of the DEF, each a kit SRAM or a hardened block of this flow
with open(def_file) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
macro_lefs = []
macro_gds = []
for master in sorted(masters):
    kit_lef = os.path.join(platform, "lef", master + ".lef")
    own_lef = os.path.join("build", master, "views", master + ".lef")
    if os.path.exists(kit_lef):
        macro_lefs.append(kit_lef)
    elif os.path.exists(own_lef):
        macro_lefs.append(own_lef)
        macro_gds.append(os.path.join("build", master, "final.gds"))
print(f"gds: {block}, macros {' '.join(sorted(m for m in masters if not m.endswith(('_R', '_L', '_SL'))))}")

# Reader set up from the platform's technology, with paths from here
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + macro_lefs

# Cells and hardened blocks come from their own layouts; the kit's SRAMs have none and stay empty
# Mode 2 takes every macro from a layout file, never from its LEF geometry.
config.macro_resolution_mode = 2
config.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")
] + macro_gds

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Pin shapes also as drawn metal, so that wires of the level above end on metal
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251 or not 19 <= info.layer <= 90:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
print(f"gds: {copied} pin shapes copied to drawn metal")

# Cells with no layout
empty = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.bbox().empty()
)
allowed = re.compile(r"^fakeram")
missing = [name for name in empty if not allowed.match(name)]
if missing:
    sys.exit(f"gds: cells without layout: {' '.join(missing[:20])}")
print(f"gds: {len(empty)} macros without layout (kit SRAMs)")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
