import re

import pya

# units by the first level of the instance name, first match wins
UNITS = [
    ("lanes 0-7", r"gen_lane\[[0-7]\]\.", 0x2e8b3a),
    ("lanes 8-15", r"gen_lane\[([89]|1[0-5])\]\.", 0x86cf6b),
    ("load-store unit", r"u_lsu$", 0xf28e1c),
    ("bank registers", r"gen_bank\[", 0x17a9c8),
    ("stream input", r"u_stream_in$", 0x2f5fb3),
    ("stream output", r"u_stream_out$", 0x9b59c6),
    ("sequencer", r"u_seq$", 0xd62728),
    ("issue", r"u_issue$", 0xe8c31c),
    ("control, reset sync", r"u_(csr|reset_sync)$", 0x8c564b),
    ("program store", r"u_prog_store$", 0xe377c2),
]
BUFFERS = ("buffers (clock, repair, hold)", 0xa8a8a8)

PINS = [
    ("ISP input stream", r"isp_", 0x2f5fb3),
    ("NoC output stream", r"noc_", 0x9b59c6),
    ("clk, rst_n, irq", r"(clk|rst_n|irq)$", 0x000000),
    ("scan, test_mode", r"(scan_|test_mode)", 0x707070),
    ("other", r"", 0x404040),
]

MACROS = {"u_prog_store": "program store"}
MACRO_FILL = 0xeeeeee
MACRO_FRAME = 0x303030
TEXT = 0x202020

die = None
cells = {}
macros = []
pins = []
with open(dump) as file:
    for line in file:
        fields = line.split()
        if fields[0] == "die":
            die = pya.DBox(*map(float, fields[1:5]))
        elif fields[0] == "cell":
            label = BUFFERS[0]
            if fields[2] == "logic":
                label = next((name for name, pattern, color in UNITS if re.match(pattern, fields[1])), label)
            cells.setdefault(label, []).append(pya.DBox(*map(float, fields[3:7])))
        elif fields[0] == "macro":
            macros.append((fields[1], pya.DBox(*map(float, fields[3:7]))))
        elif fields[0] == "pin":
            pins.append((fields[1], float(fields[2]), float(fields[3])))

# sizes in um, from the picture width
width = int(width)
margin = 0.03 * die.width()
scale = width / (die.width() + 2 * margin)
pixel = 1.0 / scale
text_height = 15 * pixel
tick = 7 * pixel
legend_row = 24 * pixel

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
generator = pya.TextGenerator.default_generator()
styles = []


def layer(color, frame=None, line=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, color, color if frame is None else frame, line))
    return top.shapes(index)


def text(shapes, string, x, y, anchor="left", angle=0):
    region = generator.text(string, layout.dbu, text_height / generator.dheight())
    box = region.bbox()
    dx = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[anchor]
    region.move(dx, -box.center().y)
    transform = pya.ICplxTrans(1.0, angle, False, int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    shapes.insert(region.transformed(transform))


def text_width(string):
    return generator.text(string, layout.dbu, text_height / generator.dheight()).bbox().width() * layout.dbu


# die and macros
layer(0xffffff, frame=0x000000).insert(die)
macro_shapes = layer(MACRO_FILL, frame=MACRO_FRAME, line=2)
for name, box in macros:
    macro_shapes.insert(box)

# cells by unit
colors = {name: color for name, pattern, color in UNITS}
colors[BUFFERS[0]] = BUFFERS[1]
for label, boxes in cells.items():
    shapes = layer(colors[label])
    for box in boxes:
        shapes.insert(box)

# macro names, upright where the macro is tall
labels = layer(TEXT)
for name, box in macros:
    match = re.match(r"gen_bank\[(\d+)\]", name)
    string = f"bank {match.group(1)}" if match else MACROS.get(name.split("/")[0], name.split("/")[0])
    angle = 90 if box.height() > box.width() else 0
    text(labels, string, box.center().x, box.center().y, "centre", angle)

# pin ticks
pin_layers = {name: layer(color) for name, pattern, color in PINS}
pin_labels = {name: layer(color) for name, pattern, color in PINS}
edges = {}
for name, x, y in pins:
    group = next(label for label, pattern, color in PINS if re.match(pattern, name))
    distances = {"north": die.top - y, "south": y - die.bottom, "west": x - die.left, "east": die.right - x}
    edge = min(distances, key=distances.get)
    if edge == "north":
        box = pya.DBox(x - pixel, die.top, x + pixel, die.top + tick)
    elif edge == "south":
        box = pya.DBox(x - pixel, die.bottom - tick, x + pixel, die.bottom)
    elif edge == "west":
        box = pya.DBox(die.left - tick, y - pixel, die.left, y + pixel)
    else:
        box = pya.DBox(die.right, y - pixel, die.right + tick, y + pixel)
    pin_layers[group].insert(box)
    edges.setdefault(edge, []).append((x if edge in ("north", "south") else y, group))


def runs(places):
    groups = []
    for along, group in sorted(places):
        if groups and groups[-1][0] == group:
            groups[-1][1].append(along)
        else:
            groups.append((group, [along]))
    return groups


def free_spot(taken, low, high, length, first, last):
    # the middle of the widest gap that the labels placed so far leave beside the run
    best = None
    start = low
    for taken_low, taken_high in sorted(taken) + [(high, high)]:
        if taken_low - start >= length:
            overlap_low, overlap_high = max(start, first), min(taken_low, last)
            if overlap_high >= overlap_low:
                middle = (overlap_low + overlap_high) / 2
                spot = min(max(middle, start + length / 2), taken_low - length / 2)
                if best is None or overlap_high - overlap_low > best[0]:
                    best = (overlap_high - overlap_low, spot)
        start = max(start, taken_high)
    return None if best is None else best[1]


# edge labels: beside the ticks along north and south, in the margin along
# west and east, shortest runs first
for edge, places in edges.items():
    taken = []
    for group, run in sorted(runs(places), key=lambda item: len(item[1])):
        first, last = min(run), max(run)
        if edge in ("north", "south"):
            string = f"{group}, {len(run)} pin{'s' if len(run) > 1 else ''}"
            offset = text_height / 2 + 2 * pixel
            y = die.top + offset if edge == "north" else die.bottom - offset
            text(pin_labels[group], string, first - 3 * tick, y, "right")
            continue
        for string in (group, group.split(",")[0]):
            length = text_width(string) + 2 * tick
            spot = free_spot(taken, die.bottom, die.top, length, first, last)
            if spot is not None:
                taken.append((spot - length / 2, spot + length / 2))
                x = die.left - tick - text_height if edge == "west" else die.right + tick + text_height
                text(pin_labels[group], string, x, spot, "centre", 90 if edge == "west" else 270)
                break

# legend, wrapped to the die width
entries = [(name, color) for name, pattern, color in UNITS if name in cells]
entries += [BUFFERS] if BUFFERS[0] in cells else []
entries += [("SRAM macro", MACRO_FILL)]
swatches = {}
size = text_height * 0.9
x = die.left
y = die.bottom - text_height - 12 * pixel - legend_row / 2
for name, color in entries:
    length = size + 6 * pixel + text_width(name)
    if x + length > die.right:
        x = die.left
        y -= legend_row
    if color not in swatches:
        swatches[color] = layer(color, frame=MACRO_FRAME if color == MACRO_FILL else None)
    swatches[color].insert(pya.DBox(x, y - size / 2, x + size, y + size / 2))
    text(labels, name, x + size + 6 * pixel, y)
    x += length + 24 * pixel

# view
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, color, frame, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

area = top.dbbox()
area = pya.DBox(die.left - margin, area.bottom - 6 * pixel, die.right + margin, area.top + 8 * pixel)
height = int(round(area.height() * scale))
view.save_image_with_options(picture, width, height, 0, 3, 0, area, False)
