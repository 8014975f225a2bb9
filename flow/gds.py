# Vidalia-RCU GDS stream and merge

import os
import re

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ["GDS_TOP"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
black_boxes = re.compile(os.environ.get("GDS_BLACK_BOXES", "^$"))


# Stop with a failing exit status
# The layout viewer ends a script with status 0 even after sys.exit, so the process is ended directly.
def fail(message):
    print(message, flush=True)
    os._exit(1)


# Technology, layer map and LEF views
# The LEF files are given by absolute path, so the vias of the DEF resolve wherever the DEF lies.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lef_files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128"):
    lef_files.append(os.path.join(lef_dir, f"{macro}.lef"))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the routed DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"gds: {def_file} holds no cell {top_name}")
print(f"gds: read {def_file}")

# Empty the cell views, so that the cell GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Cell layouts
for vt in ("R", "L", "SL"):
    gds_file = os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    layout.read(gds_file)
    print(f"gds: merged {gds_file}")

# Keep only the tree of the top cell
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Check for cells without a layout
# The SRAM macros have no GDS in the kit and stay empty as black boxes.
errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if black_boxes.match(cell.name):
        print(f"gds: {cell.name} kept as a black box")
    else:
        print(f"gds: error: {cell.name} has no layout")
        errors += 1
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"gds: {errors} errors, {out_file} not written")

merged.write(out_file)
print(f"gds: wrote {out_file}")
