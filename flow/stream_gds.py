import collections
import re
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


lef_paths = lef_files.split()
library_paths = gds_files.split()
black_boxes = set(empty_cells.split())

# the technology's layer map and reader settings, with every LEF named by its
# full path: the technology file counts its own LEF path from the DEF's
# folder, and a via whose LEF is not found is dropped with a warning only
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every via of the DEF must be in the layout
keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP"}
with open(def_file) as text:
    design = text.read()
wanted = collections.Counter()
for section in re.findall(r"^(?:SPECIAL)?NETS \d+ ;(.*?)^END (?:SPECIAL)?NETS", design, re.MULTILINE | re.DOTALL):
    for name in re.findall(r"\)\s+([A-Za-z_]\w*)", section):
        if name not in keywords:
            wanted[name] += 1
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
lost = {name: count - placed[f"VIA_{name}"] for name, count in wanted.items() if placed[f"VIA_{name}"] != count}
if lost:
    fail(f"vias lost from the DEF: {dict(list(lost.items())[:5])}")
print(f"gds: {sum(wanted.values())} vias of {len(wanted)} kinds read from the DEF")

# cells take their own layouts; macros without one stay empty
libraries = pya.Layout()
for path in library_paths:
    libraries.read(path)
drawn = {cell.name for cell in libraries.each_cell()}
masters = {instance.cell.name for instance in top.each_inst() if not instance.cell.name.startswith("VIA_")}
missing = sorted(masters - drawn - black_boxes)
if missing:
    fail(f"cells without a layout: {missing[:10]}")
for name in masters:
    layout.cell(name).clear()
for path in library_paths:
    layout.read(path)

# the design's own tree alone, cells kept as instances
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(gds_file)
empty = sorted(name for name in masters if result.cell(name) is not None and result.cell(name).is_empty())
print(f"gds: wrote {gds_file}, {len(masters)} masters, empty: {empty}")
if set(empty) - black_boxes:
    fail(f"empty cells that should have a layout: {sorted(set(empty) - black_boxes)}")
