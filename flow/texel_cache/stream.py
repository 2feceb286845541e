import os
import re
import sys

import pya

# Run as klayout -zz -r stream.py with -rd platform_dir, def_file, bank_gds, bank_lef and out.
# allow_empty names the cells that may stay empty, by default the fakeram and fakeregfile macros,
# for which the platform ships no layout.
design = "texel_cache"
allowed = re.compile(globals().get("allow_empty", "fake.*"))

# LAYER MAP AND LEF
# The platform's technology file holds the DEF layer map. LEF paths count from the DEF's folder,
# so every path is made absolute here, or the vias are lost with only a warning.
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef_dir = f"{platform_dir}/lef"
options.lefdef_config.lef_files = [
    f"{lef_dir}/asap7_tech_1x_201209.lef",
    f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_dir}/fakeram7_64x256.lef",
    f"{lef_dir}/fakeregfile_64x64.lef",
    os.path.abspath(bank_lef),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The LEF views are emptied and filled from the cells' own GDS. Vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

gds_files = [f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
gds_files.append(bank_gds)
for path in gds_files:
    print(f"reading {path}")
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(layout.cell(design))

# CHECKS
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

streamed.write(out)
print(f"wrote {out}, {sum(1 for _ in streamed.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
