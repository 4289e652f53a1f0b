# GDS stream of the final DEF
import glob
import os
import re
import sys

import pya

# def_file, gds_file, design and platform come from klayout -rd
platform_dir = platform  # noqa: F821
lef_dir = os.path.join(platform_dir, "lef")

# Read the DEF with the platform's layer map and absolute LEF paths
# The technology file names its LEF relative to the DEF's folder, which loses
# the signal vias of a DEF written elsewhere.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(lef_dir, "fakeram_256x64.lef")]
config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {def_file}")  # noqa: F821
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(design).cell_index()  # noqa: F821

# Empty the cell abstracts so that the kit's layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" in gds:
        continue
    print(f"gds: merging {gds}")
    layout.read(gds)

# Copy the design's tree alone into the output
output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)  # noqa: F821
top.copy_tree(layout.cell(design))  # noqa: F821

# Every cell but the SRAM must have a layout
# The SRAM ships no GDS and stays an abstract, which sign-off reads as a
# black box.
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

output.write(gds_file)  # noqa: F821
print(f"gds: wrote {gds_file} with {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
