import glob
import os

import pya

# klayout -rd sets def_file, gds_file and platform_dir.
lef_dir = os.path.join(platform_dir, "lef")  # noqa: F821

# The cells' and macros' own layouts stand in for their abstract views.
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "sg13g2_tech.lef"),
    os.path.join(lef_dir, "sg13g2_stdcell.lef"),
    os.path.join(lef_dir, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(lef_dir, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")  # noqa: F821
options.lefdef_config.macro_layout_files = sorted(glob.glob(os.path.join(platform_dir, "gds", "*.gds")))  # noqa: F821

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
layout.write(gds_file)  # noqa: F821
