# GDS of the block from the final DEF and the cells' layouts

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "bistort_dqe"
flavors = ["L", "SL", "R"]
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]

# The kit ships no layout of its SRAMs, so they stay empty black boxes
empty_allowed = re.compile(r"fakeram_256x(64|128)$")

# Read the DEF with the technology's layer map and every LEF named outright
# The LEF paths of the technology file count from the DEF's folder, which would
# drop the vias, so they are given in full here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
print(f"read {def_file}: {top.child_instances()} instances", flush=True)

# Empty the cells that the LEF views made, keeping vias and fill
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# Merge the cells' layouts
for path in cell_gds:
    layout.read(path)
    print(f"merged {path}", flush=True)

# Keep the top's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Check for empty and stray cells
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"error: cell {cell.name} has no layout", flush=True)
        errors += 1
    elif cell.is_empty():
        print(f"note: cell {cell.name} is an empty black box", flush=True)
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere", flush=True)
        errors += 1
if errors:
    sys.exit(1)

# Write without time stamps, so that equal DEFs give equal files
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"wrote {gds_file} with {merged.cells()} cells", flush=True)
