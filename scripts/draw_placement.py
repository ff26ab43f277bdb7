"""Draw a placement dump as a PNG: cells coloured by unit, the banks numbered, the ports by interface.

usage: klayout -zz -r scripts/draw_placement.py -rd dump=FILE -rd png=PNG [-rd size=700]
"""
import re
import sys

import pya

# unit of an instance by its name, first match wins
UNITS = [
    ("queue ports", r"u_queue_ports", "#3a7bd5"),
    ("dependency matrix", r"u_dep_matrix", "#e0533d"),
    ("allocator", r"u_allocator", "#f2b134"),
    ("checkpoint", r"u_checkpoint", "#7bc043"),
    ("report links", r"u_report_in|u_resolve", "#c05fd6"),
    ("age select, recovery", r"u_age_select|u_recovery", "#ff8c42"),
    ("register port", r"u_csr", "#20c5c5"),
]
OTHER = "#8a8a8a"
MACRO = "#404040"
ROWS = "#1c1c1c"

# port groups of the pin table in the integration notes
PORTS = [
    ("reports", r"^rpt_", "#7b1fa2"),
    ("kill and clear", r"^kc_", "#0d47a1"),
    ("rename", r"^rn_", "#1b5e20"),
    ("register port", r"^(csr_|reg_clk|reg_rst_n)", "#00838f"),
    ("test", r"^(scan_|test_mode)", "#000000"),
    ("core clock, reset", r"^core_(clk|rst_n)$", "#d81b60"),
]

UM = 1000
MARK = 4 * UM
MARK_WIDTH = UM // 2
TEXT = 5.0

# A group of a few pins is drawn longer and wider, or its marks vanish among
# their neighbours at 700 pixels.
FEW = 8

layout = pya.Layout()
layout.dbu = 1.0 / UM
top = layout.create_cell("placement")
layers = {}


def layer(name, colour):
    if name not in layers:
        layers[name] = (layout.layer(len(layers) + 1, 0), colour)
    return layers[name][0]


def text(string, size, x, y, centred=False):
    """A text as polygons, its lower left at (x, y), or its centre with centred."""
    region = pya.TextGenerator.default_generator().text(string, layout.dbu, size)
    box = region.bbox()
    if centred:
        return region.moved(x - box.center().x, y - box.center().y)
    return region.moved(x - box.left, y - box.bottom)


# klayout returns 0 from a SystemExit with a message, so exit with a code
def fail(message):
    print(f"draw placement: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def group(name, table):
    return next(((label, colour) for label, pattern, colour in table if re.search(pattern, name)), None)


rows = pya.Region()
banks = []
pins = []
outline = None
with open(dump) as source:
    for line in source:
        words = line.split()
        if words[0] == "row":
            rows.insert(pya.Box(*map(int, words[1:5])))
        elif words[0] == "outline":
            values = list(map(int, words[1:]))
            outline = pya.Polygon([pya.Point(x, y) for x, y in zip(values[::2], values[1::2])])
        elif words[0] == "pin":
            pins.append((words[1], pya.Box(*map(int, words[2:6]))))
        elif words[0] == "inst":
            name, master = words[1].replace("\\", ""), words[2]
            box = pya.Box(*map(int, words[3:7]))
            if master.startswith("fakeram"):
                top.shapes(layer("macro", MACRO)).insert(box)
                number = re.search(r"g_bank\[(\d+)\]", name)
                banks.append((number.group(1) if number else "?", box))
                continue
            unit, colour = group(name, UNITS) or ("other", OTHER)
            top.shapes(layer(unit, colour)).insert(box)
if outline is None or not pins:
    fail(f"{dump} has no outline or no pins; rewrite it with scripts/dump_placement.tcl")

# the rows show the L
top.shapes(layer("rows", ROWS)).insert(rows.merged())

# banks numbered
for number, box in banks:
    labels = top.shapes(layer("bank labels", "#ffffff"))
    labels.insert(text(number, 10.0, box.center().x, box.center().y + 1 * UM, centred=True))
    labels.insert(text("bank", 3.5, box.center().x, box.bottom + 3 * UM, centred=True))

# ports as marks out of the edge they sit on, into the notch on its two edges
die = outline.bbox()
corner = next(point for point in outline.each_point_hull() if die.left < point.x < die.right and die.bottom < point.y < die.top)
members = {}
for name, box in pins:
    found = group(name, PORTS)
    if found is None:
        fail(f"port {name} is in no group of the pin table")
    members.setdefault(found, []).append(box)

for (label, colour), boxes in members.items():
    length, half = (2 * MARK, 2 * MARK_WIDTH) if len(boxes) < FEW else (MARK, MARK_WIDTH)
    for box in boxes:
        x, y = box.center().x, box.center().y
        edges = [
            (x - die.left, pya.Box(die.left - length, y - half, die.left, y + half)),
            (y - die.bottom, pya.Box(x - half, die.bottom - length, x + half, die.bottom)),
            (die.right - x, pya.Box(die.right, y - half, die.right + length, y + half)),
            (die.top - y, pya.Box(x - half, die.top, x + half, die.top + length)),
        ]
        if y > corner.y:
            edges.append((abs(x - corner.x), pya.Box(corner.x, y - half, corner.x + length, y + half)))
        if x > corner.x:
            edges.append((abs(y - corner.y), pya.Box(x - half, corner.y, x + half, corner.y + length)))
        top.shapes(layer("port " + label, colour)).insert(min(edges, key=lambda edge: edge[0])[1])

# legend below the die, cells on the left and ports on the right
legend = top.shapes(layer("legend text", "#000000"))
pitch = 7 * UM
column = (die.width() + 4 * MARK) // 2
entries = [[(label, colour) for label, _, colour in UNITS] + [("other logic", OTHER), ("checkpoint bank", MACRO),
            ("empty rows", ROWS)],
           [(label, colour) for label, _, colour in PORTS]]
for index, (title, items) in enumerate(zip(("cells", "ports"), entries)):
    left = die.left - 2 * MARK + index * column
    y = die.bottom - 2 * MARK - 3 * UM - pitch
    legend.insert(text(title, TEXT, left, y))
    for label, colour in items:
        y -= pitch
        swatch = pya.Box(left, y, left + 4 * UM, y + 4 * UM)
        if index == 0:
            top.shapes(layer("legend " + label, colour)).insert(swatch)
        else:
            top.shapes(layer("legend port " + label, colour)).insert(swatch)
        legend.insert(text(label, TEXT, left + 6 * UM, y))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for name, (number, colour) in sorted(layers.items(), key=lambda item: item[0] != "rows"):
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(number).layer}/0@{index + 1}"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    props.name = name
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width = int(globals().get("size", "700"))
scene = top.bbox()
view.save_image(png, width, round(width * scene.height() / scene.width()))
