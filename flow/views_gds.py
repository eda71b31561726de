# GDS view of a derivative: the final GDS with its top cell under the part's name
#
# Run as: klayout -zz -r flow/views_gds.py -rd gds=F.gds -rd out=V.gds -rd part=NAME
import sys

import pya


def setting(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"views_gds: missing -rd {name}")
    return value


gds_file = setting("gds")
out_file = setting("out")
part = setting("part")

layout = pya.Layout()
layout.read(gds_file)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"views_gds: {gds_file} has {len(tops)} top cells")
top = tops[0]
if layout.has_cell(part):
    sys.exit(f"views_gds: {gds_file} already holds a cell {part}")

name = top.name
top.name = part
layout.write(out_file)
print(f"views_gds: wrote {out_file} ({name} renamed {part}, {layout.cells()} cells)")
