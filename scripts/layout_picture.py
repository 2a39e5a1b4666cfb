# ============================================================================
# layout_picture.py : unit map of the routed block for the README
# ============================================================================
# Run as: $PYTHON_EXE scripts/layout_picture.py build/dce2/final.def runs/layout.png \
#           --lef <technology LEF> <cell LEFs> <SRAM LEFs>

import argparse
import pathlib
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db

parser = argparse.ArgumentParser(description="Draw the unit map of a placed or routed DEF as a PNG.")
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--top", default="dce")
parser.add_argument("--width", type=int, default=1400)
args = parser.parse_args()


def fail(message):
    sys.exit("layout_picture: " + message)


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
macro_size = {}
macro_class = {}
for lef in args.lef:
    name = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif name and words[0] == "CLASS" and name not in macro_class:
            macro_class[name] = words[1]
        elif name and words[0] == "SIZE":
            macro_size[name] = (float(words[1]), float(words[3]))
if not macro_size:
    fail("no MACRO SIZE in the LEF files")

# ----------------------------------------------------------------------------
# DEF components, pins and nets
# ----------------------------------------------------------------------------
component_names = []
component_cells = []
component_boxes = []
pins = {}
net_cells = []
net_pins = []
die = None
dbu = None

connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placement = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

section = None
statement = ""
with open(args.def_file) as stream:
    for line in stream:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif text.startswith(("COMPONENTS", "PINS", "NETS")):
                section = text.split()[0]
            continue
        if text.startswith("END " + section):
            section = None
            continue

        if section == "COMPONENTS":
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            found = placement.search(statement)
            statement = ""
            if not found:
                continue
            cell = words[2]
            if cell not in macro_size:
                fail("no LEF size for cell " + cell)
            width, height = macro_size[cell]
            if found.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(1)), int(found.group(2))
            component_names.append(words[1].replace("\\", ""))
            component_cells.append(cell)
            component_boxes.append((x, y, x + round(width * dbu), y + round(height * dbu)))

        elif section == "PINS":
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            found = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            statement = ""
            if found and "SPECIAL" not in words:
                pins[words[1].replace("\\", "")] = (int(found.group(1)), int(found.group(2)))

        elif section == "NETS":
            # Only the connection list matters, which ends at the first "+".
            if text.startswith("- "):
                statement = text[2:]
                collecting = True
            elif not collecting:
                continue
            else:
                statement += " " + text
            if "+" in statement or statement.endswith(";"):
                head = statement.split("+")[0]
                name = head.split()[0] if head.split() else ""
                if name not in ("VDD", "VSS"):
                    members = connection.findall(head)
                    net_cells.append([member[0].replace("\\", "") for member in members if member[0] != "PIN"])
                    net_pins.append([member[1] for member in members if member[0] != "PIN"])
                collecting = False
                statement = ""

if die is None or dbu is None:
    fail("no DIEAREA or UNITS in " + args.def_file)
if not component_names or not net_cells:
    fail("no placed components or nets in " + args.def_file)
print("read %d components, %d pins, %d nets" % (len(component_names), len(pins), len(net_cells)))

# ----------------------------------------------------------------------------
# Unit of every register
# ----------------------------------------------------------------------------
# Flattening names most registers after their unit instance (u_lane_3.head_valid),
# but a register that drives a unit output takes the name of the top-level wire
# it drives (bus_command[5]), so wires are traced back to their driving instance.
ports_of = {}
for source in pathlib.Path(args.rtl).glob("*.sv"):
    code = re.sub(r"//.*", "", source.read_text())
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", code, re.S):
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)",
                                       module.group(2)):
            directions[declaration.group(2)] = declaration.group(1)
        ports_of[module.group(1)] = directions

top_file = pathlib.Path(args.rtl) / (args.top + ".sv")
if not top_file.exists() or not ports_of:
    fail("no RTL under " + args.rtl)
top_code = re.sub(r"//.*", "", top_file.read_text())
wire_driver = {}
instance_module = {}
for found in re.finditer(r"\b(u_\w+)\s*\(", top_code):
    statement_start = top_code.rfind(";", 0, found.start()) + 1
    module = re.match(r"\s*(\w+)", top_code[statement_start:]).group(1)
    depth = 0
    for position in range(found.end() - 1, len(top_code)):
        depth += {"(": 1, ")": -1}.get(top_code[position], 0)
        if depth == 0:
            break
    body = top_code[found.end():position]
    instance_module[found.group(1)] = module
    for port, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
        wire = re.match(r"\w+", expression)
        if wire and ports_of.get(module, {}).get(port) == "output":
            wire_driver[wire.group(0)] = found.group(1)
if not instance_module:
    fail("no unit instances found in " + str(top_file))


def unit_of(instance):
    if "." in instance and instance.startswith("u_"):
        return instance.split(".")[0]
    base = re.match(r"[A-Za-z]\w*?(?=\[|\$|$)", instance)
    if base and "$" in instance:
        return wire_driver.get(base.group(0))
    return None


# ----------------------------------------------------------------------------
# Drawing groups
# ----------------------------------------------------------------------------
# Each unit group lists instance prefixes; the first match wins.
groups = [
    ("lane 0", ["u_lane_0"], (0x1f, 0x4e, 0x9c)),
    ("lane 1", ["u_lane_1"], (0x6f, 0xa8, 0xe8)),
    ("lane 2", ["u_lane_2"], (0x13, 0x7a, 0x78)),
    ("lane 3", ["u_lane_3"], (0x6c, 0xc9, 0xc3)),
    ("lane 4", ["u_lane_4"], (0x3b, 0x3f, 0x9e)),
    ("lane 5", ["u_lane_5"], (0x9a, 0x9e, 0xe6)),
    ("lane 6", ["u_lane_6"], (0x25, 0x66, 0x8c)),
    ("lane 7", ["u_lane_7"], (0x8c, 0xc3, 0xe0)),
    ("arbiter", ["u_arbiter"], (0xf0, 0x8a, 0x00)),
    ("window", ["u_window"], (0x2e, 0x9e, 0x4f)),
    ("splitter", ["u_splitter"], (0x8e, 0x44, 0xad)),
    ("egress DMA", ["u_egress_dma"], (0xd9, 0x3b, 0x8c)),
    ("egress NTX", ["u_egress_ntx"], (0xb0, 0x1e, 0x60)),
    ("scoreboard", ["u_scoreboard"], (0xd6, 0x27, 0x28)),
    ("APB", ["u_apb"], (0xe6, 0xc2, 0x00)),
    ("registers", ["u_registers"], (0xb8, 0x96, 0x00)),
    ("BIST", ["u_mbist"], (0x6b, 0x8e, 0x23)),
    ("clock and reset", ["u_clock_mux", "u_core_reset_sync", "u_apb_reset_sync", "clkbuf_", "delaybuf_"],
     (0x55, 0x55, 0x55)),
    ("buffers", ["load_slew", "hold", "wire", "rebuffer", "split", "clone", "input", "output"],
     (0xa8, 0xa8, 0xa8)),
]
unit_groups = 17
clock_group = 17
physical = ("TAPCELL", "FILLER", "DECAP")

# Spare cells are named spare_<region>_<number>_<kind> and drawn as one marker per group.
spare_name = re.compile(r"spare_(lane[0-7]|middle|splitter|egress_dma|egress_ntx|scoreboard_dma|scoreboard_ntx)_(\d+)_[a-z]+\d*")


def group_of(name):
    for index, (_, prefixes, _) in enumerate(groups):
        for prefix in prefixes:
            if name == prefix or name.startswith(prefix + ".") or (index >= clock_group and name.startswith(prefix)):
                return index
    return -1


count = len(component_names)
label = np.full(count, -1)
drawn = np.full(count, -1)
is_macro = np.zeros(count, bool)
skip = np.zeros(count, bool)
spare_groups = {}
for index, (name, cell) in enumerate(zip(component_names, component_cells)):
    if name.startswith("spare_"):
        found = spare_name.fullmatch(name)
        if not found:
            fail("spare cell %s does not name its group" % name)
        spare_groups.setdefault(found.group(1, 2), []).append(index)
        skip[index] = True
        continue
    if cell.startswith(physical):
        skip[index] = True
        continue
    if macro_class.get(cell) == "BLOCK":
        is_macro[index] = True
    group = group_of(name)
    if group < 0:
        unit = unit_of(name)
        if unit:
            group = group_of(unit)
    drawn[index] = group
    if 0 <= group < unit_groups:
        label[index] = group
named = int((label >= 0).sum())

# ----------------------------------------------------------------------------
# Unit of the unnamed logic
# ----------------------------------------------------------------------------
# Flattened logic gates carry no unit name. Each takes the majority unit of the
# cells it shares nets with, spreading outwards from the named registers. Clock,
# reset, scan and other wide nets are left out, as they join every unit.
index_of = {name: index for index, name in enumerate(component_names)}
edge_cells = []
edge_nets = []
for net, (cells, pin_names) in enumerate(zip(net_cells, net_pins)):
    members = [index_of[cell] for cell, pin in zip(cells, pin_names)
               if pin not in ("SI", "SE", "CLK") and cell in index_of]
    if 2 <= len(members) <= 24:
        edge_cells.extend(members)
        edge_nets.extend([net] * len(members))
edge_cells = np.array(edge_cells)
edge_nets = np.array(edge_nets)
carrier = (drawn != clock_group) & ~skip
keep = carrier[edge_cells]
edge_cells, edge_nets = edge_cells[keep], edge_nets[keep]

for rounds in range(1, 200):
    known = label[edge_cells] >= 0
    votes = np.zeros((len(net_cells), unit_groups))
    np.add.at(votes, (edge_nets[known], label[edge_cells[known]]), 1)
    tally = np.zeros((count, unit_groups))
    np.add.at(tally, edge_cells, votes[edge_nets])
    open_cells = (label < 0) & carrier & (tally.sum(axis=1) > 0)
    if not open_cells.any():
        break
    label[open_cells] = tally[open_cells].argmax(axis=1)
unassigned = (drawn < 0) & (label < 0) & carrier
traced = int(((drawn < 0) & (label >= 0)).sum())
drawn = np.where(drawn < 0, label, drawn)
print("units: %d cells named, %d traced over nets in %d rounds, %d unconnected and not drawn"
      % (named, traced, rounds, int(unassigned.sum())))

# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------
# Everything is drawn in pixel units (10 database units each) with y upwards,
# then rasterized with area coverage and flipped into image rows.
sub = 10
left, right, top, bottom, legend = 96, 24, 72, 52, 108
die_width_um = (die[2] - die[0]) / dbu
die_height_um = (die[3] - die[1]) / dbu
scale = (args.width - left - right) / die_width_um
die_width_px = round(die_width_um * scale)
die_height_px = round(die_height_um * scale)
width = args.width
height = top + die_height_px + bottom + legend
die_left = left
die_bottom = legend + bottom

to_canvas = db.ICplxTrans(scale * sub / dbu, 0, False, db.Vector(die_left * sub, die_bottom * sub))
to_canvas = to_canvas * db.ICplxTrans(db.Vector(-die[0], -die[1]))


def pixel(x_um, y_um):
    return die_left + x_um * scale, die_bottom + y_um * scale


def canvas_point(x_um, y_um):
    return db.Point(round((die_left + x_um * scale) * sub), round((die_bottom + y_um * scale) * sub))


def coverage(region):
    cover = region.rasterize(db.Point(0, 0), db.Vector(sub, sub), width, height)
    return np.array(cover, float)[::-1] / (sub * sub)


font = db.TextGenerator.default_generator()


def text(string, x, y, size, anchor="left", rotate=False):
    shape = font.text(string, font.dbu()).transformed(db.ICplxTrans(size * sub / font.height()))
    box = shape.bbox()
    shift = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
    shape.move(shift - box.left, -round(0.4 * size * sub))
    if rotate:
        shape = shape.transformed(db.ICplxTrans(1, 90, False, 0, 0))
    shape.move(round(x * sub), round(y * sub))
    return shape


def arrow(x0, y0, x1, y1, shaft=1.6, head=7.0):
    start = np.array([x0, y0], float)
    end = np.array([x1, y1], float)
    length = np.linalg.norm(end - start)
    along = (end - start) / length
    across = np.array([-along[1], along[0]])
    neck = end - along * head * 1.4
    outline = [start + across * shaft, neck + across * shaft, neck + across * head, end,
               neck - across * head, neck - across * shaft, start - across * shaft]
    return db.Region(db.Polygon([db.Point(round(px * sub), round(py * sub)) for px, py in outline]))


def frame(box, thickness):
    outer = db.Region(box)
    return outer - outer.sized(-round(thickness * sub))


layers = []

# Core area and cells
core = db.Region(db.Box(die[0], die[1], die[2], die[3])).transformed(to_canvas)
layers.append((coverage(core), (0xf3, 0xf0, 0xe8)))

cell_regions = [db.Region() for _ in groups]
for index in np.nonzero((drawn >= 0) & ~is_macro & ~skip)[0]:
    cell_regions[drawn[index]].insert(db.Box(*component_boxes[index]))
cover = np.stack([coverage(region.transformed(to_canvas)) for region in cell_regions])

# A 5 x 5 box filter turns single cells into placement density.
padded = np.pad(cover, ((0, 0), (2, 2), (2, 2)))
smooth = sum(padded[:, row:row + height, column:column + width] for row in range(5) for column in range(5)) / 25
total = smooth.sum(axis=0)
dominant = smooth.argmax(axis=0)
density = np.clip(total / 0.75, 0, 1)
for index, (_, _, colour) in enumerate(groups):
    mask = (dominant == index) * density
    layers.append((mask, colour))

# SRAM macros
macro_fill = db.Region()
macro_line = db.Region()
labels = db.Region()
for index in np.nonzero(is_macro)[0]:
    box = db.Box(*component_boxes[index]).transformed(to_canvas)
    macro_fill.insert(box)
    macro_line += frame(box, 1.6)
    parts = [part[2:] if part.startswith("u_") else part for part in component_names[index].split(".")[:-1]]
    if parts[0].startswith("lane_"):
        name = "queue " + parts[0].split("_")[1]
    else:
        name = re.sub(r"_sram$", "", parts[-1]).replace("_", " ")
        name = re.sub(r"(\D)(\d)$", r"\1 \2", name)
    centre = box.center()
    tall = box.height() > 1.5 * box.width()
    labels += text(name, centre.x / sub, centre.y / sub, 11, "centre", rotate=tall)
layers.append((coverage(macro_fill), (0xfa, 0xfa, 0xfa)))
layers.append((coverage(macro_line), (0x22, 0x22, 0x22)))
layers.append((coverage(labels), (0x22, 0x22, 0x22)))

# Spare groups, a marker at the mean of the members' centres
marker_size = 10


def marker(x, y):
    half = marker_size * sub // 2
    box = db.Box(round(x * sub) - half, round(y * sub) - half, round(x * sub) + half, round(y * sub) + half)
    return db.Region(box), frame(box, 1.5)


spare_fill = db.Region()
spare_line = db.Region()
for members in spare_groups.values():
    x = sum(component_boxes[index][0] + component_boxes[index][2] for index in members) / (2.0 * len(members))
    y = sum(component_boxes[index][1] + component_boxes[index][3] for index in members) / (2.0 * len(members))
    fill, line = marker(*pixel((x - die[0]) / dbu, (y - die[1]) / dbu))
    spare_fill += fill
    spare_line += line

# Pins and data flow
die_box = db.Box(die_left * sub, die_bottom * sub, (die_left + die_width_px) * sub, (die_bottom + die_height_px) * sub)
outline = frame(die_box.enlarged(sub, sub), 1.0)
ticks = db.Region()
for (x, y) in pins.values():
    point = canvas_point((x - die[0]) / dbu, (y - die[1]) / dbu)
    if y >= die[3] - 200 or y <= die[1] + 200:
        ticks.insert(db.Box(point.x - 4, point.y - 4 * sub, point.x + 4, point.y + 4 * sub))
    else:
        ticks.insert(db.Box(point.x - 4 * sub, point.y - 4, point.x + 4 * sub, point.y + 4))


def pin_span(pattern):
    chosen = [(x, y) for name, (x, y) in pins.items() if re.fullmatch(pattern, name)]
    if not chosen:
        fail("no pin matches " + pattern)
    xs = [(x - die[0]) / dbu for x, _ in chosen]
    ys = [(y - die[1]) / dbu for _, y in chosen]
    return min(xs), max(xs), min(ys), max(ys)


flow = db.Region()
notes = db.Region()
colours = []
north_y = die_bottom + die_height_px
south_y = die_bottom

# Handler commands into the lanes
for lane in range(8):
    low, high, _, _ = pin_span(r"cmd_data\[(%s)\]" % "|".join(str(lane * 64 + bit) for bit in range(64)))
    x, _ = pixel((low + high) / 2, 0)
    flow += arrow(x, north_y + 34, x, north_y + 6)
notes += text("Commands in, events out: cmd_* and evt_* of handlers 0 to 7 (clk and rst_n at the centre)",
              die_left, north_y + 50, 12)

# Descriptors out, completions in
for port, anchor, side in (("dma", "right", -1), ("ntx", "left", 1)):
    low, high, _, _ = pin_span(port + r"_desc\[\d+\]")
    x, _ = pixel((low + high) / 2, 0)
    flow += arrow(x - 8, south_y - 6, x - 8, south_y - 34)
    flow += arrow(x + 8, south_y - 34, x + 8, south_y - 6)
    notes += text(port + "_desc out, " + port + "_cpl in", x + side * 22, south_y - 22, 12, anchor)

# APB and test on the west edge
west = [(["scan_in,", "scan_en"], r"scan_in\[\d+\]|scan_en"),
        (["APB, pclk,", "presetn,", "scan_out,", "scan_clk,", "test_mode"],
         r"apb_\w+(\[\d+\])?|pclk|presetn|scan_out\[\d+\]|scan_clk\d|test_mode")]
for lines, pattern in west:
    _, _, low, high = pin_span(pattern)
    _, y = pixel(0, (low + high) / 2)
    for number, line in enumerate(lines):
        notes += text(line, die_left - 10, y + (len(lines) / 2 - number - 0.5) * 14, 11, "right")

# Legend, laid out as the data flow
lane_colours = [groups[index][2] for index in range(8)]


def swatch(x, y, colour_list):
    stripe = 16 / len(colour_list)
    for number, colour in enumerate(colour_list):
        box = db.Box(round((x + number * stripe) * sub), (y - 6) * sub, round((x + (number + 1) * stripe) * sub), (y + 6) * sub)
        colours.append((db.Region(box), colour))


def legend_row(items, y):
    global notes, flow, spare_fill, spare_line
    x = left
    for item in items:
        if item == "to":
            flow += arrow(x, y, x + 22, y, shaft=1.0, head=4.5)
            x += 32
            continue
        caption, colour_list = item
        if colour_list == "macro":
            notes += frame(db.Box(round(x * sub), (y - 6) * sub, round((x + 16) * sub), (y + 6) * sub), 1.6)
            x += 22
        elif colour_list == "spare":
            fill, line = marker(x + 8, y)
            spare_fill += fill
            spare_line += line
            x += 22
        elif colour_list:
            swatch(x, y, colour_list)
            x += 22
        words = text(caption, x, y, 11)
        notes += words
        x += words.bbox().width() / sub + 12


def unit(name):
    return [groups[[group[0] for group in groups].index(name)][2]]


row = legend - 12
legend_row([("north edge", None), "to", ("lanes 0 to 7", lane_colours), "to", ("arbiter", unit("arbiter")), "to",
            ("window", unit("window")), "to", ("splitter", unit("splitter")), "to",
            ("egress DMA", unit("egress DMA")), ("egress NTX", unit("egress NTX")), "to", ("south edge", None)], row)
legend_row([("south edge", None), "to", ("scoreboard", unit("scoreboard")), "to", ("lanes (entry free)", lane_colours),
            "to", ("north edge (events)", None)], row - 22)
legend_row([("APB", unit("APB")), ("registers", unit("registers")), ("BIST", unit("BIST")),
            ("clock and reset", unit("clock and reset")), ("repair, hold and port buffers", unit("buffers")),
            ("SRAM macro", "macro")] + ([("spare group", "spare")] if spare_groups else []), row - 44)
run = pathlib.Path(args.def_file).resolve().parent.name
spare_note = ", %d spare groups" % len(spare_groups) if spare_groups else ""
notes += text("%s, run %s, %s: %d cells, %d SRAMs%s, north up. Generated by scripts/layout_picture.py."
              % (args.top, run, pathlib.Path(args.def_file).name, int((~skip & ~is_macro).sum()), int(is_macro.sum()),
                 spare_note),
              left, row - 68, 10)

for region, colour in colours:
    layers.append((coverage(region), colour))
layers.append((coverage(spare_fill), (0xff, 0xff, 0xff)))
layers.append((coverage(spare_line), (0x10, 0x10, 0x10)))
halo = flow.sized(round(1.5 * sub))
layers.append((coverage(halo), (0xff, 0xff, 0xff)))
layers.append((coverage(flow), (0x10, 0x10, 0x10)))
layers.append((coverage(outline + ticks + notes), (0x22, 0x22, 0x22)))

# ----------------------------------------------------------------------------
# Compose and write
# ----------------------------------------------------------------------------
image = np.full((height, width, 3), 255.0)
for alpha, colour in layers:
    alpha = np.clip(alpha, 0, 1)[:, :, None]
    image = image * (1 - alpha) + np.array(colour, float) * alpha

# A palette of 256 colours keeps the file small.
pixels = np.round(image).astype(np.uint8).reshape(-1, 3)
quantized = (pixels // 8).astype(np.int32)
keys = (quantized[:, 0] << 10) | (quantized[:, 1] << 5) | quantized[:, 2]
unique, inverse, counts = np.unique(keys, return_inverse=True, return_counts=True)
order = np.argsort(-counts)
palette_keys = unique[order[:256]]
palette = np.zeros((len(palette_keys), 3), np.int64)
for channel in range(3):
    sums = np.bincount(inverse, weights=pixels[:, channel], minlength=len(unique))
    palette[:, channel] = np.round(sums[order[:256]] / counts[order[:256]])
rank = np.empty(len(unique), np.int64)
rank[order] = np.arange(len(unique))
index_image = rank[inverse]
far = index_image >= 256
if far.any():
    distance = ((pixels[far, None, :].astype(np.int64) - palette[None, :, :]) ** 2).sum(axis=2)
    index_image[far] = distance.argmin(axis=1)
index_image = index_image.astype(np.uint8).reshape(height, width)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


raw = b"".join(b"\x00" + row.tobytes() for row in index_image)
png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
png += chunk(b"PLTE", palette.astype(np.uint8).tobytes())
png += chunk(b"tEXt", b"Software\x00scripts/layout_picture.py")
png += chunk(b"tEXt", b"Source\x00" + str(args.def_file).encode())
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.out).write_bytes(png)
print("wrote %s, %d x %d px, %d bytes" % (args.out, width, height, len(png)))
