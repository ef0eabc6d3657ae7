"""Unit pictures of a level"""
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["stq_top", "stq_slice"])
parser.add_argument("--tables", required=True, help="table prefix written by flow/unit_dump.py")
parser.add_argument("--out", required=True)
parser.add_argument("--run", default="", help="run named in the title")
parser.add_argument("--stage", default="final", help="stage whose database is drawn")
parser.add_argument("--die-pixels", type=int, default=760, help="pixels along the die's longer side")
parser.add_argument("--other-limit", type=float, default=0.10, help="largest share of logic cells left in other")
parser.add_argument("--max-kb", type=int, default=200)
parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                    help="rename a prefix of the unit map, as an RTL rename would")
arguments = parser.parse_args()

# Units of each level, from the module instances of rtl/top/stq_top.sv and
# rtl/slice/stq_slice.sv: legend text, colour and instance name prefixes.
UNITS = {
    "stq_top": [
        ("ingress decode (host slave, post serializer, write response)", 0x2f6fd0,
         ["u_host_slave.", "u_post_serializer.", "u_write_response."]),
        ("skid FIFOs", 0xf08a00, ["g_fifo["]),
        ("egress lanes", 0xd62728, ["g_egress["]),
        ("completion engine (with event steering)", 0x8e44c8, ["u_completion_engine.", "u_event_steer."]),
        ("ring node (with top registers)", 0x1f9e5a, ["u_ring_node.", "u_registers."]),
    ],
    "stq_slice": [
        ("matcher and parking buffer (with input stage)", 0x2f6fd0, ["u_input.", "u_matcher.", "u_park."]),
        ("counters (counter banks, slice registers)", 0xf08a00, ["u_matcher.g_bank[", "u_regs."]),
        ("pool", 0x17becf, ["u_read.g_pool["]),
        ("descriptor read and output (with release queue)", 0xd62728, ["u_read.", "u_output."]),
        ("completion tracking", 0x8e44c8, ["u_track."]),
        ("ring node", 0x1f9e5a, ["u_ring_node."]),
    ],
}
OTHER = "other"
OTHER_LEGEND = "other: clock tree, repair and port buffers, unmapped logic"
OTHER_COLOUR = 0x9a9a9a
PHYSICAL = "physical"
PHYSICAL_LEGEND = "fill, taps and ties"
PHYSICAL_COLOUR = 0xe4e4e4
SLICE_FILL, SLICE_FRAME = 0xeef2f8, 0x34466a
SRAM_FILL, SRAM_FRAME = 0xf6eccb, 0x6b5a2a

# Buffers that clock tree synthesis and repair insert, by the names they are given
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|delaybuf)_|^(core|ring)_clk_(blocks?_[a-z]+|delay_)\d*")
REPAIR_NAMES = re.compile(r"^(hold|place|wire|input|output|max_length|load_slew|rebuffer|split|"
                          r"plan_[a-z]+|bypass_port_hold)\d+$")
# Clock and scan pins tie every flop of a level together, so the search leaves them out
SKIPPED_PINS = {"CLK", "GCLK", "SE", "SI"}
LARGEST_NET = 32


def fail(message):
    print(f"unit_picture: {arguments.level}: {message}")
    print("unit_picture: FAIL")
    sys.exit(1)


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"missing {path}; run flow/unit_dump.py first")
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    if len(lines) < 2:
        fail(f"{path} holds no rows")
    return lines[0], lines[1:]


# apply the renames to the unit map
units = [(legend, colour, list(prefixes)) for legend, colour, prefixes in UNITS[arguments.level]]
for rename in arguments.rename:
    old, _, new = rename.partition("=")
    found = False
    for _, _, prefixes in units:
        for index, prefix in enumerate(prefixes):
            if prefix == old:
                prefixes[index] = new
                found = True
    if not found:
        fail(f"--rename {rename}: no unit has the prefix {old}")
    print(f"unit_picture: {arguments.level}: unit map prefix {old} renamed to {new}")
names = [legend for legend, _, _ in units]
prefix_units = sorted(((prefix, legend) for legend, _, prefixes in units for prefix in prefixes),
                      key=lambda entry: -len(entry[0]))


def unit_by_name(name):
    for prefix, legend in prefix_units:
        if name.startswith(prefix):
            return legend
    return None


# read the instances
header, rows = read_rows(f"{arguments.tables}.cells.tsv")
if header != ["name", "master", "type", "x_min", "y_min", "x_max", "y_max"]:
    fail(f"{arguments.tables}.cells.tsv has the header {header}")
die = None
cells = {}
slices = []
srams = []
for number, row in enumerate(rows, start=3):
    if len(row) != 7:
        fail(f"{arguments.tables}.cells.tsv line {number} could not be read")
    name, master, kind = row[0].replace("\\", ""), row[1], row[2]
    try:
        box = db.DBox(*[float(value) for value in row[3:]])
    except ValueError:
        fail(f"{arguments.tables}.cells.tsv line {number} could not be read")
    if kind == "DIE":
        die = box
    elif kind == "BLOCK" and master.startswith(("fakeram", "fakeregfile")):
        srams.append((name, master, box))
        cells[name] = ["sram", unit_by_name(name), box, "name"]
    elif kind == "BLOCK":
        slices.append((name, master, box))
    elif kind != "CORE":
        cells[name] = ["physical", PHYSICAL, box, "type"]
    elif CLOCK_NAMES.match(name):
        cells[name] = ["clock", OTHER, box, "name"]
    elif REPAIR_NAMES.match(name):
        cells[name] = ["repair", OTHER, box, "name"]
    else:
        unit = unit_by_name(name)
        if unit is None and "." in name:
            unit = OTHER
        cells[name] = ["logic", unit, box, "name" if unit else None]
if die is None:
    fail(f"{arguments.tables}.cells.tsv names no die")
logic = [name for name, cell in cells.items() if cell[0] == "logic"]
if not logic:
    fail("no logic cell in the database")

# read the nets, and join the nets on either side of each repair buffer
header, rows = read_rows(f"{arguments.tables}.nets.tsv")
if header != ["net", "type", "pins"]:
    fail(f"{arguments.tables}.nets.tsv has the header {header}")
parent = list(range(len(rows)))


def root(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


members = []
buffer_nets = collections.defaultdict(list)
for index, row in enumerate(rows):
    if len(row) < 2:
        fail(f"{arguments.tables}.nets.tsv line {index + 3} could not be read")
    found = []
    if row[1] != "CLOCK":
        for pin in row[2:]:
            instance, _, terminal = pin.rpartition("/")
            instance = instance.replace("\\", "")
            cell = cells.get(instance)
            if cell is None or terminal in SKIPPED_PINS:
                continue
            if cell[0] == "repair":
                buffer_nets[instance].append(index)
            elif cell[0] in ("logic", "sram"):
                found.append(instance)
    members.append(found)
for nets in buffer_nets.values():
    for index in nets[1:]:
        parent[root(index)] = root(nets[0])
groups = collections.defaultdict(set)
for index, found in enumerate(members):
    groups[root(index)].update(found)
groups = [sorted(group) for group in groups.values() if 1 < len(group) <= LARGEST_NET]

# Give each cell without a unit in its name the unit most of its nearest named
# neighbours have, one net further out each round.
order = {legend: index for index, legend in enumerate(names + [OTHER])}
rounds = 0
while True:
    votes = collections.defaultdict(collections.Counter)
    for group in groups:
        tally = collections.Counter(cells[name][1] for name in group if cells[name][1] is not None)
        if not tally:
            continue
        for name in group:
            if cells[name][1] is None:
                votes[name].update(tally)
    if not votes:
        break
    rounds += 1
    for name, tally in votes.items():
        cells[name][1] = max(tally, key=lambda legend: (tally[legend], -order[legend]))
        cells[name][3] = "net"
for name in logic:
    if cells[name][1] is None:
        cells[name][1] = OTHER
        cells[name][3] = "none"

# report the cells of each unit
print(f"unit_picture: {arguments.level}: {len(logic)} logic cells, {rounds} rounds of the net search")
print(f"unit_picture: {arguments.level}: {'unit':<62} {'by name':>8} {'by net':>8} {'cells':>8}")
counts = collections.Counter((cell[1], cell[3]) for name, cell in cells.items() if cell[0] == "logic")
for legend in names + [OTHER]:
    by_name, by_net = counts[(legend, "name")], counts[(legend, "net")] + counts[(legend, "none")]
    print(f"unit_picture: {arguments.level}: {legend:<62} {by_name:>8} {by_net:>8} {by_name + by_net:>8}")
kinds = collections.Counter(cell[0] for cell in cells.values())
print(f"unit_picture: {arguments.level}: also {kinds['clock']} clock tree buffers, {kinds['repair']} repair and "
      f"port buffers (both other), {kinds['physical']} fill, tap and tie cells, {len(srams)} SRAMs, "
      f"{len(slices)} slice instances")

# check the unit map against the names
empty = [legend for legend in names if counts[(legend, "name")] == 0]
other = counts[(OTHER, "name")] + counts[(OTHER, "net")] + counts[(OTHER, "none")]
share = other / len(logic)
print(f"unit_picture: {arguments.level}: {other} of {len(logic)} logic cells ({100 * share:.1f}%) are other, "
      f"limit {100 * arguments.other_limit:.0f}%")
if share > arguments.other_limit:
    unmatched = collections.Counter(name.split(".")[0] for name in logic
                                    if cells[name][1] == OTHER and cells[name][3] == "name")
    if unmatched:
        print(f"unit_picture: {arguments.level}: prefixes in no unit: "
              + ", ".join(f"{prefix} ({count})" for prefix, count in unmatched.most_common(8)))
    fail(f"{100 * share:.1f}% of the logic cells are other, more than {100 * arguments.other_limit:.0f}%")
if empty:
    fail(f"no cell has a name of unit {', '.join(empty)}; the unit map does not match the RTL")

# size the picture
scale = max(die.width(), die.height()) / arguments.die_pixels
text_size = 12 * scale
legend_rows = [(legend, colour) for legend, colour, _ in units]
legend_rows += [(OTHER_LEGEND, OTHER_COLOUR), (PHYSICAL_LEGEND, PHYSICAL_COLOUR)]

# build a layout with one layer per unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(arguments.level)
styles = []


def layer(fill, frame, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame, width))
    return top.shapes(index)


# The view draws each layer over the ones before it
die_shapes = layer(0xffffff, 0x000000)
unit_shapes = {PHYSICAL: layer(PHYSICAL_COLOUR, PHYSICAL_COLOUR), OTHER: layer(OTHER_COLOUR, OTHER_COLOUR)}
for legend, colour in legend_rows[:-2]:
    unit_shapes[legend] = layer(colour, colour)
sram_shapes = layer(SRAM_FILL, SRAM_FRAME, 2)
slice_shapes = layer(SLICE_FILL, SLICE_FRAME, 2)
sram_label_shapes = layer(SRAM_FRAME, SRAM_FRAME)
slice_label_shapes = layer(SLICE_FRAME, SLICE_FRAME)
label_shapes = layer(0x000000, 0x000000)


spans = [db.DBox(die)]
origins = []


def text(shapes, string, x, y, size, vertical=False, centred=False):
    label = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
    label.size = size
    label.font = 2
    if centred:
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)
    origins.append((x, y))
    length = 0.8 * size * len(string)
    if not centred:
        spans.append(db.DBox(x, y - 0.3 * size, x + length, y + size))


# draw the die, the cells, the SRAMs and the slices
die_shapes.insert(die)
for name, cell in cells.items():
    if cell[0] != "sram":
        unit_shapes[cell[1]].insert(cell[2])
keys = []
for name, master, box in sorted(srams):
    sram_shapes.insert(box)
    vertical = box.height() > box.width()
    length, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
    size = min(text_size, 0.6 * across, length / (0.85 * len(name) + 1))
    if size >= 9 * scale:
        text(sram_label_shapes, name, box.center().x, box.center().y, size, vertical, True)
    else:
        keys.append(name)
        text(sram_label_shapes, f"M{len(keys)}", box.center().x, box.center().y,
             min(text_size, 0.45 * across), False, True)
for name, master, box in sorted(slices):
    slice_shapes.insert(box)
    label = f"{name} ({master})"
    text(slice_label_shapes, label, box.center().x, box.center().y,
         min(1.5 * text_size, 0.8 * box.width() / (0.85 * len(label))), False, True)

# add the title and the legend beside a tall die or below a wide one
entries = [(legend, unit_shapes[legend]) for legend, _ in legend_rows[:-2]]
entries += [(OTHER_LEGEND, unit_shapes[OTHER]), (PHYSICAL_LEGEND, unit_shapes[PHYSICAL]), ("SRAM", sram_shapes)]
if slices:
    entries.append(("slice instance", slice_shapes))
entries += [(f"M{index}: {name}", None) for index, name in enumerate(keys, start=1)]
entries.append((f"drawn by flow/unit_picture.py from the {arguments.stage} database", None))
line = 1.7 * text_size
if die.height() >= die.width():
    x, y = die.right + 3 * text_size, die.top - text_size
    characters = 40
else:
    x, y = die.left, die.bottom - 2.5 * text_size
    characters = int(die.width() / (0.8 * text_size)) - 3
title = f"{arguments.level}{', run ' + arguments.run if arguments.run else ''}: standard cells by unit"
text(label_shapes, title, x, y, 1.2 * text_size)
y -= 2 * line
for legend, shapes in entries:
    if shapes is not None:
        shapes.insert(db.DBox(x, y - 0.2 * text_size, x + text_size, y + 0.8 * text_size))
    words = legend.split(" ")
    while words:
        count = len(words)
        while count > 1 and len(" ".join(words[:count])) > characters:
            count -= 1
        text(label_shapes, " ".join(words[:count]), x + 1.6 * text_size, y - 0.2 * text_size, text_size)
        words = words[count:]
        y -= line if not words else 0.8 * line
extent = db.DBox()
for span in spans:
    extent += span
extent = extent.enlarged(db.DVector(text_size, text_size))
width = max(1, round(extent.width() / scale))
height = max(1, round(extent.height() / scale))

# render the layout with each layer filled in its colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
for number, fill, frame, line_width in styles:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(extent)
pixels = view.get_pixels(width, height)

# Clear the lone pixel that the view puts at each text's origin
background = pixels.pixel(0, 0)
for x, y in origins:
    column = round((x - extent.left) / scale)
    row = height - 1 - round((y - extent.bottom) / scale)
    for near_column in range(max(1, column - 2), min(width - 1, column + 3)):
        for near_row in range(max(1, row - 2), min(height - 1, row + 3)):
            around = [pixels.pixel(near_column + dx, near_row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]
            if around[4] != background and around.count(background) == 8:
                pixels.set_pixel(near_column, near_row, background)
os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
pixels.write_png(arguments.out)
size = os.path.getsize(arguments.out)
print(f"unit_picture: {arguments.level}: {arguments.out} ({width} x {height} px, {size / 1024:.0f} kB)")
if size > arguments.max_kb * 1024:
    fail(f"{arguments.out} is {size / 1024:.0f} kB, more than {arguments.max_kb} kB")
print("unit_picture: PASS")
