# Floorplan picture generated from the final database: placed cells by unit, macros, M7 band and signal pins
#   env INPUT_ODB=DB OUTPUT_PNG=PNG openroad -python -no_init -no_splash -exit flow/scripts/picture_floorplan.py
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb
import klayout.lay as klay
import odb

input_odb = os.environ.get("INPUT_ODB", "build/flow/results/6_final.odb")
output_png = os.environ.get("OUTPUT_PNG", "build/flow/ravine_tmx_floorplan.png")
if not os.path.isfile(input_odb):
    sys.exit(f"picture: no database {input_odb}")

db = odb.dbDatabase.create()
odb.read_db(db, input_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


# Units by top-level instance name, in legend order
units = [
    ("lanes", "g_lane, g_lane_tx", 0x1f77b4),
    ("deskew", "u_deskew_ctrl", 0x17becf),
    ("rx_slot", "u_rx_slot", 0xd62728),
    ("rx_scatter", "u_rx_scatter", 0xff9896),
    ("rx_trace", "u_rx_trace", 0x8c564b),
    ("tx_slot", "u_tx_slot", 0x2ca02c),
    ("tx_gather", "u_tx_gather", 0x98df8a),
    ("tx_trace", "u_tx_trace", 0xbcbd22),
    ("probe", "u_probe_compress", 0xff7f0e),
    ("merge", "u_trace_merge", 0x9467bd),
    ("ring", "u_ring_ctrl", 0xe377c2),
    ("control", "u_csr, u_apb_bridge", 0x7f7f7f),
    ("clock", "clock tree buffers", 0x202020),
    ("other", "not traced to a unit", 0xd0d0d0),
]
prefixes = {
    "g_lane": "lanes",
    "g_lane_tx": "lanes",
    "u_rst_sync_rx0": "lanes",
    "u_rst_sync_rx1": "lanes",
    "u_rst_sync_rx2": "lanes",
    "u_rst_sync_rx3": "lanes",
    "u_deskew_ctrl": "deskew",
    "u_rx_slot": "rx_slot",
    "u_rx_scatter": "rx_scatter",
    "u_rx_trace": "rx_trace",
    "u_tx_slot": "tx_slot",
    "u_tx_gather": "tx_gather",
    "u_tx_trace": "tx_trace",
    "u_probe_compress": "probe",
    "u_trace_merge": "merge",
    "u_ring_ctrl": "ring",
    "u_csr": "control",
    "u_apb_bridge": "control",
    "u_rst_sync_core": "control",
    "u_rst_sync_apb": "control",
    "u_rst_sync_bridge": "control",
}
clock_names = re.compile(r"^(clkbuf|clkload|delaybuf|sram_clkbuf|sram_tapbuf)")

# Clock, scan and very wide nets would join unrelated units, so cells are
# traced through narrow data nets only.
skipped_pins = {"CLK", "GCLK", "SI", "SE", "clk"}
widest_net = 16

cells = []
macros = []
index_of = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    index_of[inst.getName()] = len(cells)
    cells.append(inst)

unit_of = [None] * len(cells)
for index, inst in enumerate(cells):
    name = plain(inst.getName())
    top = re.sub(r"\[\d+\]$", "", name.split(".")[0])
    if "." in name and top in prefixes:
        unit_of[index] = prefixes[top]
    elif clock_names.match(name):
        unit_of[index] = "clock"

neighbours = defaultdict(set)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = [index_of[iterm.getInst().getName()] for iterm in net.getITerms()
               if iterm.getMTerm().getName() not in skipped_pins
               and iterm.getInst().getName() in index_of]
    if 2 <= len(members) <= widest_net:
        for member in members:
            neighbours[member].update(members)

# Each untraced cell takes the unit most common among its traced neighbours,
# one ring of neighbours at a time.
frontier = [index for index, unit in enumerate(unit_of) if unit is not None and unit != "clock"]
while frontier:
    votes = defaultdict(Counter)
    for index in frontier:
        for other in neighbours[index]:
            if unit_of[other] is None:
                votes[other][unit_of[index]] += 1
    frontier = sorted(votes)
    for index in frontier:
        unit_of[index] = min(votes[index].items(), key=lambda item: (-item[1], item[0]))[0]
unit_of = [unit or "other" for unit in unit_of]
counts = Counter(unit_of)

# Picture layout, drawn in um
layout = kdb.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(x1, y1, x2, y2):
    return kdb.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


text_height = 3.2
alignments = {"left": kdb.HAlign.HAlignLeft, "right": kdb.HAlign.HAlignRight,
              "centre": kdb.HAlign.HAlignCenter}


def text(string, x, y, height=text_height, anchor="left"):
    label = kdb.DText(string, x, y)
    label.size = height
    label.font = 2
    label.halign = alignments[anchor]
    label.valign = kdb.VAlign.VAlignCenter
    top_cell.shapes(layer("text")).insert(label)


shapes = top_cell.shapes
die = block.getDieArea()
die_width = um(die.xMax())
die_height = um(die.yMax())

for index, inst in enumerate(cells):
    bounds = inst.getBBox()
    shapes(layer(unit_of[index])).insert(
        box(um(bounds.xMin()), um(bounds.yMin()), um(bounds.xMax()), um(bounds.yMax())))

# Macros
for inst in macros:
    bounds = inst.getBBox()
    x1, y1, x2, y2 = um(bounds.xMin()), um(bounds.yMin()), um(bounds.xMax()), um(bounds.yMax())
    shapes(layer("macro")).insert(box(x1, y1, x2, y2))
    name = plain(inst.getName())
    match = re.match(r"u_ring_ctrl\.g_bank\[(\d)\]\.u_(high|low)", name)
    if match:
        lines = ["bank " + match.group(1), match.group(2)]
    else:
        lines = [name.split(".")[0].replace("u_", ""), "table"]
    centre_x = (x1 + x2) / 2
    centre_y = (y1 + y2) / 2
    for line_index, line in enumerate(lines):
        text(line, centre_x, centre_y + 2.2 - 4.4 * line_index, 2.5, "centre")

# Reserved M7 band: the block's own M7 obstruction
band = None
for obstruction in block.getObstructions():
    bounds = obstruction.getBBox()
    if obstruction.getInstance() is None and bounds.getTechLayer().getName() == "M7":
        band = (um(bounds.xMin()), um(bounds.xMax()))
        shapes(layer("band")).insert(box(band[0], 0, band[1], die_height))
if band is None:
    sys.exit(f"picture: {input_odb} has no M7 band obstruction")

shapes(layer("outline")).insert(kdb.DPath([kdb.DPoint(0, 0), kdb.DPoint(die_width, 0),
                                           kdb.DPoint(die_width, die_height), kdb.DPoint(0, die_height),
                                           kdb.DPoint(0, 0)], 0.4))

# Signal pins, drawn as ticks outside the die edge, and their groups
pin_groups = [
    (r"lane_(rx|tx)(\d)_|rst_rx(\d)_n", lambda match: "lane " + (match.group(2) or match.group(3))),
    (r"rx_clk(\d)$", lambda match: match.group(0)),
    (r"core_clk$|rst_core_n$", lambda match: "core_clk, rst_core_n"),
    (r"fab_tx", lambda match: "fab_tx"),
    (r"fab_rx", lambda match: "fab_rx"),
    (r"probe", lambda match: "probe"),
    (r"apb_|pclk$|rst_apb_n$|trig_in$", lambda match: "APB, pclk, trig_in"),
    (r"scan_", lambda match: "scan"),
]
clock_ports = {"core_clk", "pclk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"}
tick = 2.4
group_spans = defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = plain(bterm.getName())
    clock = name in clock_ports
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            x = um(pin_box.xMin() + pin_box.xMax()) / 2
            y = um(pin_box.yMin() + pin_box.yMax()) / 2
            half = 0.7 if clock else 0.05
            length = tick * 1.8 if clock else tick
            if x <= 0.5:
                edge, position, mark = "west", y, box(-length, y - half, 0, y + half)
            elif x >= die_width - 0.5:
                edge, position, mark = "east", y, box(die_width, y - half, die_width + length, y + half)
            elif y <= 0.5:
                edge, position, mark = "south", x, box(x - half, -length, x + half, 0)
            else:
                edge, position, mark = "north", x, box(x - half, die_height, x + half, die_height + length)
            shapes(layer("clock_pin" if clock else "pin")).insert(mark)
            for pattern, label in pin_groups:
                match = re.match(pattern, name)
                if match:
                    group_spans[(edge, label(match))].append(position)
                    break

# Group labels, spread apart along each edge so that they never overlap
gap = text_height * 1.5
for edge in ("west", "east", "south", "north"):
    labels = sorted((sum(spots) / len(spots), label) for (side, label), spots in group_spans.items()
                    if side == edge)
    placed = []
    for centre, label in labels:
        if placed and centre - placed[-1][0] < gap:
            centre = placed[-1][0] + gap
        placed.append((centre, label))
    for centre, label in placed:
        if edge == "west":
            text(label, -tick * 2.2, centre, anchor="right")
        elif edge == "east":
            text(label, die_width + tick * 1.6, centre)
        elif edge == "south":
            text(label, centre, -tick - text_height, anchor="centre")
        else:
            text(label, centre, die_height + tick + text_height, anchor="centre")

# Legend
legend_x = die_width + 34
row = die_height - 2
text(f"ravine_tmx, {die_width:.2f} x {die_height:.2f} um", legend_x, row, 3.6)
row -= 9
text("Placed cells by unit", legend_x, row)
row -= 6
swatch = 3.2
for key, label, colour in units:
    if counts[key] == 0:
        continue
    shapes(layer(key)).insert(box(legend_x, row - swatch / 2, legend_x + swatch, row + swatch / 2))
    text(f"{label} ({counts[key]:,})", legend_x + swatch + 2, row)
    row -= 5.6
row -= 3
for key, label in (("macro", "fakeram macro"), ("band", f"M7 reserved, x {band[0]:.2f} to {band[1]:.2f} um"),
                   ("pin", "signal pin"), ("clock_pin", "clock pin")):
    shapes(layer(key)).insert(box(legend_x, row - swatch / 2, legend_x + swatch, row + swatch / 2))
    text(label, legend_x + swatch + 2, row)
    row -= 5.6
text("Cells without a unit name take the unit", legend_x, row - 2, 2.4)
text("of the cells they connect to.", legend_x, row - 6, 2.4)

# Drawing, each layer over the ones before it
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
cellview = view.cellview(view.create_layout(True))
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
view.max_hier()

# KLayout marks the origin of every text in the frame colour, so the text
# layer's frame is white.
styles = [(key, colour, 0, colour) for key, label, colour in units]
styles += [("macro", 0xf4f4f4, 0, 0x000000), ("band", 0xff8c00, 5, 0xff8c00),
           ("outline", 0x606060, 0, 0x606060), ("pin", 0x006400, 0, 0x006400),
           ("clock_pin", 0xd00000, 0, 0xd00000), ("text", 0x000000, 1, 0xffffff)]
for key, fill, dither, frame in styles:
    if key not in layers:
        continue
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 2 if key in ("macro", "band") else 1
    view.insert_layer(view.end_layers(), properties)

# Texts have no extent of their own, so the frame leaves room for the longest labels
extent = kdb.DBox(-58, -12, legend_x + 96, die_height + 12)
long_side = 1200
if extent.width() >= extent.height():
    width, height = long_side, round(long_side * extent.height() / extent.width())
else:
    width, height = round(long_side * extent.width() / extent.height()), long_side
view.zoom_box(extent)
view.save_image(output_png, width, height)
print(f"picture: {len(cells)} cells, {counts['other']} not traced to a unit, {len(macros)} macros, "
      f"M7 band {band[0]:.2f} to {band[1]:.2f} um, wrote {output_png} ({width} x {height})")
