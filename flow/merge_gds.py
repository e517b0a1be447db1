# GDS merge

import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
print(f"Merging {def_file} into {gds_file}")

# Read the DEF with the platform's layer map, and its LEFs by absolute path
# The technology file names its LEFs relative to the DEF's folder, which would drop the vias of a DEF from elsewhere.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram7_64x256", "fakeram7_128x64", "fakeram7_64x28")]

# Take the cells' own layouts, kept as instances; the SRAMs keep their LEF views
lefdef.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "path_stepper":
    print("the DEF gave no top cell path_stepper")
    sys.exit(1)
print(f"{layout.cells()} cells, top {top.name}")
layout.write(gds_file)
print(f"Wrote {gds_file}")
