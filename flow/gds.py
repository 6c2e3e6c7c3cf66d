import glob
import os
import re
import sys

import pya

# inputs from klayout -rd: def_file, gds_file, platform_dir, design
platform = os.path.realpath(platform_dir)  # noqa: F821
tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64")]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# the SRAM views have no layout in the kit and stay empty cells, as black boxes
may_be_empty = re.compile(r"^fakeram_")

# the technology's DEF reader settings and layer map, with the LEF files named in full so that vias are not lost
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
reader = options.lefdef_config
reader.lef_files = lef_files
reader.read_lef_with_def = False
options.lefdef_config = reader

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821
if top is None:
    sys.exit(f"gds: {def_file} has no cell {design}")  # noqa: F821

# the LEF abstracts give way to the cells' drawn layout
macros = set()
for lef in lef_files:
    with open(lef) as handle:
        macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

# only what the design places, each library cell drawn unless it may be empty
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)  # noqa: F821
missing = []
for cell in result.each_cell():
    if cell.name in macros and cell.is_empty() and not may_be_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)))
result.write(gds_file)  # noqa: F821
print(f"gds: wrote {gds_file} with {result.cells()} cells")  # noqa: F821
