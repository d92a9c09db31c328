import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["L", "SL", "R"]
macros = ["fakeram_256x64", "fakeram7_64x28"]

# layout from the DEF
# The LEF files are given with full paths, since the technology file names them relative to the
# folder of the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# cell layouts
# Each standard cell takes the kit's drawn layout in place of its LEF view. The macros have no
# drawn layout and keep their LEF view.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

drawn = {layout.cell(index).name for index in top.called_cells() if not layout.cell(index).is_empty()}
missing = sorted(name for name in used if name not in drawn and name not in macros)
empty = sorted(name for name in used if name not in macros and layout.cell(name).bbox().empty())
if missing or empty:
    sys.exit(f"gds: no layout for {', '.join(missing + empty)}")

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(used)} cells, {len(macros)} macros without a drawn layout")
