# Wight-DPD stream-out

import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
def_path = "build/wight_dpd/7_final.def"
gds_path = "build/wight_dpd/7_final.gds"
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
    "fakeram7_256x32.lef",
]
cell_gds = ["asap7sc7p5t_28_%s_220121a.gds" % flavor for flavor in ("L", "R", "SL")]

# Read the DEF with the kit's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print("gds: read %s" % def_path)

# Replace the LEF views of the standard cells by their layouts
for name in cell_gds:
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", name))
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
    print("gds: merged %s" % name)

layout.write(gds_path)
print("gds: wrote %s" % gds_path)
