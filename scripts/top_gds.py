import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# the reader takes relative LEF and GDS paths from the DEF's folder
def_file, engine_lef, engine_gds, out = (os.path.abspath(path) for path in sys.argv[1:5])

cell_lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
cell_gds = []
for vt in ("R", "L", "SL"):
    cell_lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    cell_gds.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
for path in [def_file, engine_lef, engine_gds] + cell_lefs + cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"top_gds: {path} is missing")

# the platform's layer map and reader settings, with absolute LEF paths
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = cell_lefs + [engine_lef]
lefdef.macro_layout_files = cell_gds + [engine_gds]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != "machias":
    sys.exit(f"top_gds: top cell is {top.name}, machias wanted")

# every placed cell must carry its drawn layout, the engines above all
empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and child.child_cells() == 0:
        empty.append(child.name)
engine = layout.cell("lookup_engine")
if engine is None or engine.child_cells() == 0:
    sys.exit("top_gds: lookup_engine has no drawn layout in " + engine_gds)
engines = sum(1 for inst in top.each_inst() if inst.cell.name == "lookup_engine")
if engines != 8:
    sys.exit(f"top_gds: {engines} engine instances, 8 wanted")
if empty:
    sys.exit("top_gds: cells without layout: " + " ".join(sorted(empty)[:20]))

layout.write(out)
print(f"top_gds: {out} with {engines} engines from {engine_gds}")
