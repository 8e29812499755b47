import os

import pya

# klayout -rd sets def_file, gds_file, platform_dir and pdk_dir.
lef_dir = os.path.join(platform_dir, "lef")  # noqa: F821
kit_gds = [
    os.path.join(pdk_dir, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),  # noqa: F821
    os.path.join(pdk_dir, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x48_c2_bm_bist.gds"),  # noqa: F821
    os.path.join(pdk_dir, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x64_c2_bm_bist.gds"),  # noqa: F821
]

# ROUTED BLOCK
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "sg13g2_tech.lef"),
    os.path.join(lef_dir, "sg13g2_stdcell.lef"),
    os.path.join(lef_dir, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(lef_dir, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")  # noqa: F821

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# CELL AND MACRO LAYOUTS
# Each abstract cell that the DEF made is replaced by the kit's own layout,
# texts included, since LVS finds the pins by their labels.
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
replaced = set()
for path in kit_gds:
    library = pya.Layout()
    library.read(path)
    for library_cell in library.each_cell():
        if library_cell.name not in abstracts or library_cell.name in replaced:
            continue
        cell = layout.cell(library_cell.name)
        cell.clear()
        cell.copy_tree(library_cell)
        replaced.add(library_cell.name)

# The DEF's via cells are drawn by the reader and stay as they are.
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used - replaced if not name.startswith("VIA_"))
if missing:
    raise RuntimeError("no layout for " + ", ".join(missing))
print(f"merge_gds: {len(replaced)} cells from the kit's layouts")

layout.write(gds_file)  # noqa: F821
