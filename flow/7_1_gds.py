#!/usr/bin/env python3
# ============================================================================
# 7_1_gds.py : final GDS from the routed DEF and cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flow_dir = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
def_path = os.path.join(flow_dir, "final.def")
gds_path = os.path.join(flow_dir, "final.gds")

# The SRAM views are those of the macros that the DEF places: the capture
# buffers and the window history, three 64x256 or one 256x256.
sram_masters = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_256x256"]
with open(def_path) as handle:
    placed = set(re.findall(r"^\s*- \S+ (fakeram\w+)", handle.read(), re.MULTILINE))
unknown = sorted(placed - set(sram_masters))
if unknown:
    sys.exit("no view for macros: " + ", ".join(unknown))

lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
] + [f"{name}.lef" for name in sram_masters if name in placed]
cell_layouts = [
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
]

# The SRAMs ship no layout and stay empty black boxes, as sign-off expects.
empty_allowed = re.compile(r"^fakeram")

# ----------------------------------------------------------------------------
# Read the DEF with the platform's layer map
# ----------------------------------------------------------------------------

# LEF paths are given in full, because the technology file names them
# relative to the DEF's folder and a miss there only drops the vias.
technology = db.Technology.create_technology("asap7_block")
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Replace cell abstracts by their layouts
# ----------------------------------------------------------------------------

masters = set()
for name in lef_files[1:]:
    with open(os.path.join(platform, "lef", name)) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

abstracts = {}
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
        abstracts[cell.name] = cell

filled = set()
for name in cell_layouts:
    source = db.Layout()
    source.read(os.path.join(platform, "gds", name))
    for source_cell in source.each_cell():
        target = abstracts.get(source_cell.name)
        if target is not None and source_cell.name not in filled:
            target.copy_tree(source_cell)
            filled.add(source_cell.name)

missing = sorted(name for name in abstracts if name not in filled and not empty_allowed.match(name))
if missing:
    sys.exit("no layout for cells: " + ", ".join(missing))

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

layout.write(gds_path)
print(f"GDS: {gds_path}, top cell {top.name}, {len(filled)} cell layouts, "
      f"{len(abstracts) - len(filled)} empty macros")
