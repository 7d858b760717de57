# Stream and merge the layout
import glob
import os

import pya

platform_dir = os.environ["PLATFORM_DIR"]
stage = os.environ.get("GDS_STAGE", "route")
def_file = f"build/{stage}/mts_sorter.def"
gds_file = f"build/{stage}/mts_sorter.gds"
macro_masters = ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64"]
print(f"GDS: streaming {def_file}", flush=True)

# Read the DEF with the platform's layer map
# The LEF files are named with full paths, because the technology file counts its own from the
# DEF's folder and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
cell_lefs = sorted(glob.glob(f"{platform_dir}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
macro_lefs = [f"{platform_dir}/lef/{macro}.lef" for macro in macro_masters]
lefdef.lef_files = [f"{platform_dir}/lef/asap7_tech_1x_201209.lef"] + cell_lefs + macro_lefs
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != "mts_sorter":
    raise RuntimeError(f"GDS: top cell is {top.name}, not mts_sorter")

# Merge the standard cells' layouts
# Each placeholder cell of the DEF takes the drawn cell of the same name, and the via cells stay as
# read. The memories have no layout in the kit, so they stay empty and are checked as black boxes.
cell_gds = sorted(glob.glob(f"{platform_dir}/gds/asap7sc7p5t_28_*_220121a.gds"))
library = pya.Layout()
for path in cell_gds:
    library.read(path)
merged = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in macro_masters:
        cell.clear()
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    merged += 1
if missing:
    raise RuntimeError(f"GDS: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
print(f"GDS: merged {merged} cells from {len(cell_gds)} libraries", flush=True)

# Write the GDS without time stamps, so that a rebuild gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"GDS: wrote {gds_file}", flush=True)
