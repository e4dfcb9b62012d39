import os
import re
import sys

import pya

# klayout -rd sets platform, in_def and out_gds
lef_dir = os.path.join(platform, "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += ["fakeram7_128x64.lef", "fakeregfile_128x64.lef"]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# the SRAMs are abstracts with no layout in the kit, so they stay empty cells in the stream
empty_allowed = re.compile(r"fake.*")

# layer map from the platform's technology, with every LEF named by its full path, so that no via is lost
# to a path that the technology file gives relative to the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# cell views from the kit replace the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top.name)
stream_top.copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"gds: {cell.name} is an abstract without layout, left empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is an orphan cell")
        errors += 1

stream.write(out_gds)
print(f"gds: {out_gds} written with {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
