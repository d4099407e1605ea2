# GDS merge of the final layout

import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
flow_dir = os.environ["FLOW_DIR"]
cells_gds = [os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
             os.path.join(kit, "libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds")]
lefs = [os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
        os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
        os.path.join(kit, "libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef")]

# Read the cell layouts, which replace the LEF views of the DEF's cells
libraries = []
for path in cells_gds:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print("read %s" % path)

# Read the DEF with the kit's layer map
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layouts = libraries
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(os.path.join(flow_dir, "final.def"), options)
top = layout.top_cell()
print("read %s, top cell %s" % (os.path.join(flow_dir, "final.def"), top.name))

# Fail on a cell of the DEF that has no layout
# Only the top cell's own children count, since the SRAM layout holds a few
# empty cells of its own.
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise RuntimeError("cells without layout: %s" % ", ".join(sorted(empty)[:20]))

# Write without time stamps, so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(flow_dir, "final.gds"), save)
print("wrote %s" % os.path.join(flow_dir, "final.gds"))
