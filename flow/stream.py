import os
import re
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
design = "sic"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef = os.path.join(platform, "lef")
gds = os.path.join(platform, "gds")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# the technology file names its LEF relative to the DEF, so the paths are given here
options.lefdef_config.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeregfile_64x64.lef")]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(source, options)
top = layout.cell(design)

# cell views come from the kit's GDS, so the abstracts from the LEF are dropped
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(gds, name))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# the memories are abstracts without a layout
errors = 0
empty_allowed = re.compile(r"fake(ram|regfile).*")
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"stream: {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

result.write(target)
print(f"stream: {target}, {errors} errors")
sys.exit(1 if errors else 0)
