# Stream the routed DEF to GDS with the cells' own layouts
#
# Run as: klayout -zz -r flow/merge_gds.py -rd def=F.def -rd out=F.gds \
#           -rd lefs="A.lef B.lef" -rd gds="C.gds D.gds" -rd lyt=T.lyt [-rd empty="fake.*"]
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"merge_gds: missing -rd {name}")
    return value


def_file = setting("def")
out_file = setting("out")
lef_files = setting("lefs").split()
gds_files = setting("gds").split()
empty_pattern = re.compile(setting("empty", "fake.*"))

# LEF/DEF layer names come from the kit's technology file, read in place
tech = ElementTree.parse(setting("lyt")).getroot()
layer_map = tech.find("reader-options/lefdef/layer-map").text

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = ""
lefdef.layer_map = pya.LayerMap.from_string(
    "\n".join(part.strip(" '") for part in layer_map[len("layer_map("):-1].split("';'"))
)
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.macro_layout_files = gds_files
lefdef.macro_resolution_mode = 0
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.dbu = 0.00025

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Memories have no drawn view: keep them as empty boxes
missing = []
for cell in layout.each_cell():
    if empty_pattern.fullmatch(cell.name):
        cell.clear_shapes()
        cell.clear_insts()
    elif cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.is_ghost_cell():
        missing.append(cell.name)

if missing:
    sys.exit("merge_gds: no layout for " + " ".join(sorted(set(missing))))

layout.write(out_file)
print(f"merge_gds: wrote {out_file} ({top.name}, {layout.cells()} cells)")
