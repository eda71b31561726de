# Floorplan picture of the final DEF: named macros, cell area, pin edges and M9 straps
#
# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/floorplan_picture.py \
#           -rd def=F.def -rd out=F.png -rd lefs="A.lef B.lef" [-rd width=1200] [-rd part=NAME]
#
# The text is painted with Qt's fonts, which need -z rather than -zz.
import os
import re
import sys

import pya


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"floorplan_picture: missing -rd {name}")
    return value


def_file = setting("def")
out_file = setting("out")
lef_files = [os.path.abspath(lef) for lef in setting("lefs").split()]
image_width = int(setting("width", "1200"))

# Layout without signal routing
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_special_routing = True
lefdef.special_routing_suffix = ".SPNET"
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.produce_lef_pins = True
lefdef.lef_pins_suffix = ".LEFPIN"
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_regions = False
lefdef.instance_property_name = "name"
lefdef.pin_property_name = "pin"
lefdef.net_property_name = "net"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu


def layers_named(pattern):
    return [index for index in layout.layer_indexes() if re.fullmatch(pattern, layout.get_info(index).name)]


def region_of(cell, indexes):
    region = pya.Region()
    for index in indexes:
        region.insert(cell.shapes(index))
    return region


outline_layer = layers_named("OUTLINE")[0]
die = region_of(top, [outline_layer]).bbox()
if die.empty():
    sys.exit("floorplan_picture: no die area in " + def_file)

# Rows, as the DEF gives them
# The reader draws no rows, so they are taken from the ROW statements, which come
# before the first TRACKS statement. The row height is the site height.
rows = pya.Region()
site_heights = {}
for lef in lef_files:
    with open(lef) as lef_text:
        text = lef_text.read()
    for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        if size:
            site_heights[name] = round(float(size.group(2)) / dbu)
def_unit = 1000
with open(def_file) as def_text:
    for line in def_text:
        units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if units:
            def_unit = int(units.group(1))
        row = re.match(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+"
                       r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
        if row:
            site, x, y, across, up, step_x, step_y = row.groups()
            scale = 1 / (def_unit * dbu)
            left = round(int(x) * scale)
            bottom = round(int(y) * scale)
            width = round(int(across) * max(int(step_x), 1) * scale)
            height = max(int(up) * round(int(step_y) * scale), site_heights.get(site, 0))
            rows.insert(pya.Box(left, bottom, left + width, bottom + height))
        elif line.startswith(("TRACKS", "COMPONENTS")):
            break
rows.merge()

# Macros and standard cells
# A macro is any instance taller than two rows. Vias have no outline, and taps, fillers
# and decaps are left out.
macros = []
cells = pya.Region()
spare_groups = {}
spare_name = re.compile(r"spare_g(\d+)_.*")
physical_only = re.compile(r"(TAPCELL|FILLER|DECAP).*")
pin_layers = layers_named(r".*\.LEFPIN")
row_height = max(site_heights.values(), default=round(1 / dbu))
for inst in top.each_inst():
    master = inst.cell
    box = inst.bbox(outline_layer)
    if box.empty():
        continue
    if box.height() > 2 * row_height:
        # Pin edge: the cell edge that most of the signal pin shapes touch
        edges = {"left": 0, "right": 0, "bottom": 0, "top": 0}
        frame = master.bbox(outline_layer)
        for index in pin_layers:
            for shape in master.shapes(index).each():
                pin = shape.bbox()
                if pin.width() > frame.width() / 2 or pin.height() > frame.height() / 2:
                    continue
                edges["left"] += pin.left == frame.left
                edges["right"] += pin.right == frame.right
                edges["bottom"] += pin.bottom == frame.bottom
                edges["top"] += pin.top == frame.top
        side = max(edges, key=edges.get)
        depth = round(0.8 / dbu)
        strip = {
            "left": pya.Box(frame.left, frame.bottom, frame.left + depth, frame.top),
            "right": pya.Box(frame.right - depth, frame.bottom, frame.right, frame.top),
            "bottom": pya.Box(frame.left, frame.bottom, frame.right, frame.bottom + depth),
            "top": pya.Box(frame.left, frame.top - depth, frame.right, frame.top),
        }[side]
        macros.append((inst.property("name") or master.name, master.name, box, strip.transformed(inst.trans)))
    elif not physical_only.fullmatch(master.name):
        cells.insert(box)
        spare = spare_name.fullmatch(inst.property("name") or "")
        if spare:
            spare_groups[spare.group(1)] = spare_groups.get(spare.group(1), pya.Box()) + box
cells.merge()
if not macros:
    sys.exit("floorplan_picture: no macros in " + def_file)

channels = region_of(top, layers_named("PLACEMENT_BLK"))

# Supply straps on M9
straps = {}
for index in layers_named(r"M9\.SPNET"):
    for shape in top.shapes(index).each():
        straps.setdefault(shape.property("net") or "supply", pya.Region()).insert(shape.bbox())

# Pins by edge and port group
groups = [
    ("quad link", re.compile(r"quad_.*"), "#1565c0"),
    ("warp link", re.compile(r"warp_.*"), "#6a1b9a"),
    ("completion and grant", re.compile(r"(cmpl|grant)_.*"), "#c62828"),
    ("APB", re.compile(r"apb_.*"), "#2e7d32"),
    ("scan chains", re.compile(r"scan_(in|out)\b.*"), "#ef6c00"),
    ("clocks, resets, test", re.compile(r".*"), "#000000"),
]
supply_nets = set(straps) | {"VDD", "VSS"}
pins = {}
for index in layers_named(r".*\.PIN"):
    for shape in top.shapes(index).each():
        name = shape.property("pin")
        if name is None or name in supply_nets:
            continue
        box = shape.bbox()
        distance = {
            "west": box.left - die.left,
            "east": die.right - box.right,
            "south": box.bottom - die.bottom,
            "north": die.top - box.top,
        }
        edge = min(distance, key=distance.get)
        group = next(label for label, pattern, color in groups if pattern.fullmatch(name))
        pins.setdefault((edge, group), []).append((name, box))

# Shapes
# Each colour gets a layer of a new layout, which KLayout draws in list order, so later
# layers lie on top. The text is painted onto the image afterwards.
art = pya.Layout()
art.dbu = dbu
canvas = art.create_cell("FLOORPLAN")
styles = []


def layer(fill, frame=None, pattern=0, width=1):
    index = art.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame or fill, pattern, width))
    return index


macro_styles = {
    "fakeram7_64x256": ("#90caf9", "#0d47a1", "quad buffer"),
    "fakeregfile_128x64": ("#a5d6a7", "#1b5e20", "scoreboard"),
    "fakeregfile_64x64": ("#a5d6a7", "#1b5e20", "scoreboard"),
    "fakeram_256x128": ("#ffcc80", "#e65100", "warp table"),
}
other_macro = ("#e0e0e0", "#424242", "other macro")
row_style = ("#f0f0f0", "#9e9e9e")
cell_style = ("#c5d0d6", "#c5d0d6")
channel_style = ("#fff3c4", "#f2b600", 0)
strap_styles = {"VDD": ("#e53935", "#b71c1c", 9), "VSS": ("#3949ab", "#1a237e", 9)}

canvas.shapes(layer(*row_style)).insert(rows)
canvas.shapes(layer(*channel_style)).insert(channels)
canvas.shapes(layer(*cell_style)).insert(cells)
canvas.shapes(layer("#ffffff", "#000000", 1, 2)).insert(die)
macro_layers = {}
edge_layers = {}
for name, master, box, strip in macros:
    fill, frame, role = macro_styles.get(master, other_macro)
    if master not in macro_layers:
        macro_layers[master] = layer(fill, frame, 0, 2)
        edge_layers[master] = layer(frame, frame)
    canvas.shapes(macro_layers[master]).insert(box)
    canvas.shapes(edge_layers[master]).insert(strip)
for net, region in sorted(straps.items()):
    canvas.shapes(layer(*strap_styles.get(net, strap_styles["VDD"]))).insert(region)

# Spare groups, each drawn as its cells' bounding box grown to at least 3 um
spare_style = ("#f06292", "#880e4f")
spare_layer = layer(*spare_style, 0, 2)
least = round(3 / dbu)
for group, box in sorted(spare_groups.items()):
    grow_x = max(0, (least - box.width()) // 2)
    grow_y = max(0, (least - box.height()) // 2)
    canvas.shapes(spare_layer).insert(box.enlarged(grow_x, grow_y))

# Pin marks outside the die, 2 um deep
mark = round(2 / dbu)
for (edge, group), members in sorted(pins.items()):
    color = next(color for label, pattern, color in groups if label == group)
    index = layer(color)
    for name, box in members:
        canvas.shapes(index).insert({
            "west": pya.Box(die.left - mark, box.bottom, die.left, box.top),
            "east": pya.Box(die.right, box.bottom, die.right + mark, box.top),
            "north": pya.Box(box.left, die.top, box.right, die.top + mark),
            "south": pya.Box(box.left, die.bottom - mark, box.right, die.bottom),
        }[edge])

# Image
frame = pya.DBox(die.left * dbu - 20, die.bottom * dbu - 41, die.right * dbu + 20, die.top * dbu + 19)
image_height = round(image_width * frame.height() / frame.width())
scale = image_width / frame.width()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(art, False)
view.clear_layers()
for index, fill, border, pattern, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{art.get_info(index).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(border[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
image = view.get_image_with_options(image_width, image_height, 0, 2, 0, frame, False)

# Text
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def pixel(x, y):
    return (x - frame.left) * scale, (frame.top - y) * scale


def font_of(size, bold=False):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(max(1, round(size)))
    font.setBold(bold)
    return font


def text_width(text, size, bold=False):
    return pya.QFontMetrics(font_of(size, bold)).horizontalAdvance(text)


def write(text, x, y, size, color="#000000", angle=0, anchor="center", bold=False, at_pixel=False, halo=False):
    font = font_of(size, bold)
    metrics = pya.QFontMetrics(font)
    width = metrics.horizontalAdvance(text)
    shift = {"center": -width / 2, "left": 0, "right": -width}[anchor]
    left, top = (x, y) if at_pixel else pixel(x, y)
    path = pya.QPainterPath()
    path.addText(pya.QPointF(shift, (metrics.ascent() - metrics.descent()) / 2), font, text)
    painter.save()
    painter.translate(left, top)
    painter.rotate(-angle)
    if halo:
        painter.strokePath(path, pya.QPen(pya.QBrush(pya.QColor(255, 255, 255, 190)), 3))
    painter.fillPath(path, pya.QBrush(pya.QColor(color)))
    painter.restore()


# Macro names
# A label gives the instance path down to the bank, without the wrapper's u_bank.u_ram,
# u_bank.gen_ram.u_ram or u_ram, and the cell name below it where the macro has room
# for it.
for name, master, box, strip in macros:
    lines = re.sub(r"\.u_bank(\.gen_ram)?\.u_ram$|\.u_ram$", "", name).split(".")
    width = box.width() * dbu * scale
    height = box.height() * dbu * scale
    upright = height > 1.5 * width
    across, along = (width, height) if upright else (height, width)
    widest = max(text_width(line, 100, True) for line in lines + [master]) / 100
    size = min(16, 0.85 * along / widest, across / (1.25 * len(lines) + 1.4))
    entries = [(line, size, "#000000", True) for line in lines] + [(master, 0.8 * size, "#37474f", False)]
    if size < 11:
        size = min(16, 0.85 * along / widest, across / (1.25 * len(lines) + 0.4))
        entries = [(line, size, "#000000", True) for line in lines]
    pitch = [1.25 * entry[1] for entry in entries]
    offset = -sum(pitch) / 2
    center_x, center_y = pixel(box.center().x * dbu, box.center().y * dbu)
    for (line, line_size, color, bold), step in zip(entries, pitch):
        offset += step / 2
        if upright:
            write(line, center_x + offset, center_y, line_size, color, 90, bold=bold, at_pixel=True, halo=True)
        else:
            write(line, center_x, center_y + offset, line_size, color, bold=bold, at_pixel=True, halo=True)
        offset += step / 2

# Pin groups
def base_names(members, edge):
    along = (lambda box: box.center().y) if edge in ("west", "east") else (lambda box: box.center().x)
    names = []
    for name, box in sorted(members, key=lambda member: along(member[1])):
        base = re.sub(r"\[\d+\]$", "", name)
        if base not in names:
            names.append(base)
    return names


def wrapped(names, limit, size):
    lines = [""]
    for name in names:
        candidate = f"{lines[-1]}, {name}" if lines[-1] else name
        if lines[-1] and text_width(candidate + ",", size) > limit:
            lines[-1] += ","
            lines.append(name)
        else:
            lines[-1] = candidate
    return lines


die_left, die_bottom, die_right, die_top = die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu
north_captions = []
for (edge, group), members in sorted(pins.items()):
    color = next(color for label, pattern, color in groups if label == group)
    boxes = pya.Box()
    for name, box in members:
        boxes += box
    names = base_names(members, edge)
    if edge in ("west", "east"):
        # Rotated labels beside the marks, clamped to the die's height
        side = -1 if edge == "west" else 1
        x = (die_left if edge == "west" else die_right) + side * 5
        length = max(boxes.height() * dbu * scale, 220)
        heading = f"{edge}: {group}"
        half = max(text_width(heading, 14, True), length) / 2
        middle = boxes.center().y * dbu * scale
        middle = min(max(middle, die_bottom * scale + half), die_top * scale - half) / scale
        write(heading, x, middle, 14, color, 90, bold=True)
        for line in wrapped(names, length, 12):
            x += side * 3.6
            write(line, x, middle, 12, color, 90)
    elif edge == "north" and group == "scan chains":
        chains = {}
        for name, box in members:
            chain = re.search(r"\[(\d+)\]", name)
            chains.setdefault(chain.group(1) if chain else "", []).append(box.center().x * dbu)
        placed = []
        for chain, xs in sorted(chains.items(), key=lambda item: sum(item[1]) / len(item[1])):
            x = sum(xs) / len(xs)
            if placed and (x - placed[-1]) * scale < 22:
                x = placed[-1] + 22 / scale
            placed.append(x)
            write(chain, x, die_top + 4, 12, color, bold=True)
        north_captions.append(("scan_in[c] and scan_out[c] above chain number c", color))
    elif edge == "north":
        anchor = "right" if boxes.center().x < die.center().x else "left"
        x = boxes.right * dbu if anchor == "right" else boxes.left * dbu
        short = group if len(names) > 4 else ", ".join(names)
        write(short, x, die_top + 9.5, 13, color, anchor=anchor, bold=True)
        north_captions.append((group, color))
    else:
        write(f"{edge}: {group}", boxes.center().x * dbu, die_bottom - 4.5, 14, color, bold=True)
if north_captions:
    north_captions.sort(key=lambda caption: not caption[0].startswith("scan"))
    x, y = pixel(die_left, die_top + 15)
    write("north:", x, y, 14, "#000000", anchor="left", bold=True, at_pixel=True)
    x += text_width("north: ", 14, True)
    for number, (caption, color) in enumerate(north_captions):
        caption += "," if number < len(north_captions) - 1 else ""
        write(caption, x, y, 14, color, anchor="left", bold=True, at_pixel=True)
        x += text_width(caption + " ", 14, True)
if not any(edge == "south" for edge, group in pins):
    write("south: no signal pins", (die_left + die_right) / 2, die_bottom - 4.5, 13, "#616161")

# Legend
masters = sorted({master for name, master, box, strip in macros}, key=lambda master: list(macro_styles).index(master)
                 if master in macro_styles else len(macro_styles))
legend = [(f"{macro_styles.get(master, other_macro)[2]}, {master}", macro_styles.get(master, other_macro)[:2], 0)
          for master in masters]
legend += [
    ("macro pin edge", ("#455a64", "#455a64"), 0),
    ("standard cells", cell_style[:2], 0),
    ("cell rows", row_style[:2], 0),
    ("channel (soft placement blockage)", channel_style[:2], 0),
    (f"spare cell group ({len(spare_groups)})", spare_style, 0),
    ("M9 VDD strap", strap_styles["VDD"][:2], 1),
    ("M9 VSS strap", strap_styles["VSS"][:2], 1),
]
x, y = pixel(die_left, die_bottom - 12)
column = 0
for label, (fill, border), hatched in legend:
    brush = pya.QBrush(pya.QColor(fill), pya.Qt.BDiagPattern if hatched else pya.Qt.SolidPattern)
    painter.setBrush(brush)
    painter.setPen(pya.QColor(border))
    left = x + column * 380
    painter.drawRect(pya.QRectF(left, y - 7, 22, 14))
    write(label, left + 30, y, 13, "#000000", anchor="left", at_pixel=True)
    column += 1
    if column == 3:
        column = 0
        y += 24
if column:
    y += 24
title = (f"{setting('part', top.name)}: die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um, {len(macros)} macros, "
         f"from {os.path.basename(def_file)}")
write(title, x, y + 8, 14, anchor="left", bold=True, at_pixel=True)
painter.end()

if not image.save(out_file):
    sys.exit("floorplan_picture: could not write " + out_file)
print(f"floorplan_picture: {len(macros)} macros, {len(spare_groups)} spare groups, "
      f"{sum(len(m) for m in pins.values())} pins, wrote {out_file}")
