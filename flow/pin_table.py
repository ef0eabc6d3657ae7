"""Pin order tables"""
import os
import re
import sys

build = os.environ.get("BUILD", "build")
output = sys.argv[1] if len(sys.argv) > 1 else "doc/pins.rst"
slice_def = f"{build}/stq_slice/final.def"
top_def = f"{build}/stq_top/final.def"
slice_lef = f"{build}/stq_slice/stq_slice.lef"
slice_order = os.environ.get("SLICE_PIN_ORDER", "flow/stq_slice.pins")
top_order = os.environ.get("TOP_PIN_ORDER", "flow/stq_top.pins")
slice_run = os.environ.get("SLICE_RUN", "")
top_run = os.environ.get("TOP_RUN", "")
if not slice_run or not top_run:
    raise SystemExit("pin_table: SLICE_RUN and TOP_RUN must name the runs that wrote the final DEFs")
failures = []


def fail(text):
    print(f"pin_table: FAIL: {text}")
    failures.append(text)


def statements(path, section):
    # Yield the statements of one DEF section, each as a list of words
    with open(path) as handle:
        inside = False
        words = []
        for line in handle:
            if not inside:
                inside = line.startswith(f"{section} ")
                continue
            if line.startswith(f"END {section}"):
                return
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    yield words
                    words = []
                else:
                    words.append(word)
    raise SystemExit(f"pin_table: {path} has no complete {section} section")


def header(path):
    units = die = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                break
    if units is None or die is None:
        raise SystemExit(f"pin_table: {path} has no UNITS or DIEAREA line")
    return units, die, rows


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_pins(path):
    # Signal pins only: name to (layer, centre x, centre y)
    pins = {}
    for words in statements(path, "PINS"):
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        if words.count("PORT") > 1 or words.count("LAYER") != 1 or "POLYGON" in words or "VIA" in words:
            raise SystemExit(f"pin_table: {path}: pin {name} has a shape that this script does not read")
        layer_at = words.index("LAYER")
        layer = words[layer_at + 1]
        box = [int(words[layer_at + index]) for index in (3, 4, 7, 8)]
        place_at = next((index for index, word in enumerate(words) if word in ("FIXED", "PLACED", "COVER")), None)
        if place_at is None:
            raise SystemExit(f"pin_table: {path}: pin {name} is not placed")
        origin_x, origin_y, orient = int(words[place_at + 2]), int(words[place_at + 3]), words[place_at + 5]
        corners = [turn(box[0], box[1], orient), turn(box[2], box[3], orient)]
        x = origin_x + (corners[0][0] + corners[1][0]) // 2
        y = origin_y + (corners[0][1] + corners[1][1]) // 2
        pins[name] = (layer, x, y, origin_x + min(c[0] for c in corners), origin_x + max(c[0] for c in corners))
    return pins


def read_components(path):
    # Master, placed origin and orientation of each component
    found = {}
    for words in statements(path, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            continue
        place_at = next((index for index, word in enumerate(words) if word in ("FIXED", "PLACED", "COVER")), None)
        if place_at is None:
            raise SystemExit(f"pin_table: {path}: component {words[1]} is not placed")
        found[words[1]] = (words[2], int(words[place_at + 2]), int(words[place_at + 3]), words[place_at + 5])
    return found


def matching(components, pattern):
    wanted = re.compile(pattern)
    return {name: item for name, item in components.items() if wanted.match(name)}


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def wanted_order(path, pins):
    # Expand a pin order file as the pin placement does: a bus from its highest bit down,
    # unless a range such as data[0:63] is written
    bits_of = {}
    for name in pins:
        base, bit = split_bit(name)
        bits_of.setdefault(base, set()).add(bit)
    edges = {}
    edge = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "edge":
                edge = words[1]
                edges[edge] = []
                continue
            if edge is None:
                raise SystemExit(f"pin_table: {path}:{number}: a port before the first edge")
            for word in words:
                match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", word)
                base = match.group(1) if match else word
                if base not in bits_of:
                    raise SystemExit(f"pin_table: {path}:{number}: no pin {base} in the DEF")
                if match:
                    first, last = int(match.group(2)), int(match.group(3))
                    step = 1 if last >= first else -1
                    bits = list(range(first, last + step, step))
                elif bits_of[base] == {None}:
                    bits = [None]
                else:
                    bits = sorted(bits_of[base], reverse=True)
                for bit in bits:
                    edges[edge].append(base if bit is None else f"{base}[{bit}]")
    return edges


def edge_of(pin, die):
    layer, x, y, x_min, x_max = pin
    if x_min <= die[0]:
        return "west"
    if x_max >= die[2]:
        return "east"
    return "none"


def groups(names):
    # Join the bits of a bus that follow each other on the edge into one row
    rows = []
    for index, name in enumerate(names):
        base, bit = split_bit(name)
        if rows and bit is not None:
            row = rows[-1]
            if row["base"] == base and row["last_bit"] is not None:
                step = bit - row["last_bit"]
                if abs(step) == 1 and row["step"] in (None, step):
                    row.update(last=index, last_bit=bit, step=step)
                    continue
        rows.append({"base": base, "first": index, "last": index, "first_bit": bit, "last_bit": bit, "step": None})
    return rows


def um(value, units):
    return f"{value / units:.3f}"


# read the pin order and the DEF of each level
levels = {}
for level, def_path, order_path in (("stq_slice", slice_def, slice_order), ("stq_top", top_def, top_order)):
    print(f"pin_table: reading {def_path} and {order_path}")
    units, die, rows = header(def_path)
    pins = read_pins(def_path)
    wanted = wanted_order(order_path, pins)
    levels[level] = {"units": units, "die": die, "rows": rows, "pins": pins, "edges": {}}

    # compare the DEF order, north to south, with the pin order file
    placed = {}
    for name, pin in pins.items():
        placed.setdefault(edge_of(pin, die), []).append(name)
    if "none" in placed:
        fail(f"{level}: {len(placed['none'])} pins on no edge, first {placed['none'][0]}")
    for edge, names in wanted.items():
        found = sorted(placed.get(edge, []), key=lambda name: (-pins[name][2], name))
        levels[level]["edges"][edge] = found
        if found == names:
            print(f"pin_table: {level}: {edge} edge: {len(found)} pins in the written order")
            continue
        mismatch = next((index for index, (left, right) in enumerate(zip(found, names)) if left != right),
                        min(len(found), len(names)))
        seen = found[mismatch] if mismatch < len(found) else "nothing"
        written = names[mismatch] if mismatch < len(names) else "nothing"
        fail(f"{level}: {edge} edge: pin {mismatch + 1} is {seen} in the DEF and {written} in {order_path}")
    for edge in placed:
        if edge not in wanted and edge != "none":
            fail(f"{level}: {len(placed[edge])} pins on the {edge} edge, which {order_path} does not name")

# compare the slice's abstract with its final DEF
units = levels["stq_slice"]["units"]
abstract = {}
with open(slice_lef) as handle:
    pin = layer = None
    for line in handle:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["LAYER"] and pin:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin and pin not in abstract:
            box = [round(float(word) * units) for word in words[1:5]]
            abstract[pin] = (layer, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
moved = [name for name, pin in levels["stq_slice"]["pins"].items() if abstract.get(name) != pin[:3]]
if moved:
    fail(f"stq_slice: {len(moved)} pins of {slice_lef} differ from the final DEF, first {moved[0]}")
else:
    print(f"pin_table: stq_slice: the abstract's {len(levels['stq_slice']['pins'])} signal pins match the final DEF")

# place the slices' pins in the top
top = levels["stq_top"]
top_units = top["units"]
components = read_components(top_def)
slices = matching(components, r"u_slice\d$")
if sorted(slices) != [f"u_slice{index}" for index in range(4)]:
    raise SystemExit(f"pin_table: {top_def} has slices {sorted(slices)}, not u_slice0 to u_slice3")
slice_width = levels["stq_slice"]["die"][2] * top_units // units
slice_height = levels["stq_slice"]["die"][3] * top_units // units
for name, (_, _, _, orient) in slices.items():
    if orient != "N":
        fail(f"stq_top: {name} is placed {orient}, so its pins are not on the edges of the slice pin order")
column_west = min(x for _, x, _, _ in slices.values())
column_east = max(x for _, x, _, _ in slices.values()) + slice_width
west_rows = [row for row in top["rows"] if row[2] <= column_west]
east_rows = [row for row in top["rows"] if row[0] >= column_east]
if not west_rows or not east_rows:
    raise SystemExit("pin_table: stq_top has no rows west or east of the slice column")
row_ys = sorted({row[1] for row in top["rows"]})
row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
west_strip = (min(row[0] for row in west_rows), max(row[2] for row in west_rows))
east_strip = (min(row[0] for row in east_rows), max(row[2] for row in east_rows))
print(f"pin_table: stq_top: slice column {um(column_west, top_units)} to {um(column_east, top_units)} um,"
      f" west strip rows {um(west_strip[0], top_units)} to {um(west_strip[1], top_units)} um,"
      f" east strip rows {um(east_strip[0], top_units)} to {um(east_strip[1], top_units)} um")


def pin_span(slice_name, prefixes):
    y = slices[slice_name][2]
    ys = [y + pin[2] * top_units // units for name, pin in levels["stq_slice"]["pins"].items()
          if name.startswith(prefixes)]
    return min(ys), max(ys)


def cell_span(pattern):
    found = matching(components, pattern)
    if not found:
        raise SystemExit(f"pin_table: {top_def} has no component matching {pattern}")
    ys = [y for _, _, y, _ in found.values()]
    return min(ys), max(ys) + row_height


def span_text(span):
    return f"{span[1] / top_units:.1f} to {span[0] / top_units:.1f}"


# read the skid FIFO SRAM's height from its LEF
fifo_lef = os.environ.get("FIFO_LEF", "")
if not os.path.isfile(fifo_lef):
    raise SystemExit(f"pin_table: FIFO_LEF must name the LEF of fakeregfile_64x64, not '{fifo_lef}'")
with open(fifo_lef) as handle:
    sizes = [line.split() for line in handle if line.split()[:1] == ["SIZE"]]
if len(sizes) != 1:
    raise SystemExit(f"pin_table: {fifo_lef} has {len(sizes)} SIZE lines, one wanted")
fifo_height = round(float(sizes[0][3]) * top_units)

# measure each slice against its skid FIFO and egress lane
alignment = []
for index in range(4):
    name = f"u_slice{index}"
    y = slices[name][2]
    sram = matching(components, rf"g_fifo\\\[{index}\\\]\.u_fifo\.u_sram\.u_macro$")
    if len(sram) != 1:
        raise SystemExit(f"pin_table: {top_def} has no skid FIFO SRAM {index}")
    sram_y = next(iter(sram.values()))[2]
    lane_pins = [pin[2] for pin_name, pin in top["pins"].items() if pin_name.startswith(f"desc{index}_")]
    alignment.append({
        "slice": name,
        "outline": (y, y + slice_height),
        "db": pin_span(name, ("db_",)),
        "fifo": (sram_y, sram_y + fifo_height),
        "desc": pin_span(name, ("desc_",)),
        "lane": cell_span(rf"g_egress\\\[{index}\\\]\."),
        "top_desc": (min(lane_pins), max(lane_pins)),
    })
    print(f"pin_table: {name}: db_* {span_text(alignment[-1]['db'])} um, skid FIFO SRAM {span_text(alignment[-1]['fifo'])} um,"
          f" desc_* {span_text(alignment[-1]['desc'])} um, egress lane {span_text(alignment[-1]['lane'])} um")
steering = cell_span(r"u_event_steer\.")
event_pins = [pin[2] for name, pin in top["pins"].items() if name.startswith("cevt_")]
west_gap = column_west - west_strip[1]
east_gap = east_strip[0] - column_east

# compare each slice's pins with its skid FIFO and egress lane
def midpoint(span):
    return (span[0] + span[1]) / 2


def covered(span, other):
    return max(0, min(span[1], other[1]) - max(span[0], other[0])) / (span[1] - span[0])


def offset_text(values):
    low, high = min(values) / top_units, max(values) / top_units
    if low >= 0:
        return f"{low:.1f} to {high:.1f} um north of"
    if high <= 0:
        return f"{-high:.1f} to {-low:.1f} um south of"
    return f"from {-low:.1f} um south to {high:.1f} um north of"


fifo_offsets = [midpoint(item["fifo"]) - midpoint(item["db"]) for item in alignment]
lane_cover = [covered(item["desc"], item["lane"]) for item in alignment]
lane_offsets = [midpoint(item["top_desc"]) - midpoint(item["desc"]) for item in alignment]
channel = (alignment[2]["outline"][1], alignment[1]["outline"][0])

# write the tables
lines = [
    "Pin order",
    "=========",
    "",
    "These tables are generated by ``make pin-table`` (``flow/pin_table.py``) from the pin",
    f"order files ``{slice_order}`` and ``{top_order}`` and from the final DEF of",
    f"each level, which for this copy were the slice of run {slice_run} and the top of run",
    f"{top_run}. Edit the pin order files and run the command again rather than editing",
    "the tables. The command fails when the order in a DEF differs from its pin order file,",
    "or when the slice's abstract differs from its final DEF.",
    "",
    "Pins are listed north to south. A bus whose bits follow each other on the edge takes",
    "one row, with the centre of its first and of its last bit. Positions are the y of the",
    "pin centres in um from the south edge of the level's outline.",
    "",
]
for level, title in (("stq_slice", "Slice"), ("stq_top", "Top")):
    data = levels[level]
    level_units = data["units"]
    die = data["die"]
    centres = {edge: sorted({um(data["pins"][name][1], level_units) for name in names})
               for edge, names in data["edges"].items()}
    lines += [title, "-" * len(title), "",
              f"The outline is {um(die[2] - die[0], level_units)} x {um(die[3] - die[1], level_units)} um."
              f" Pin centres lie at x = {' and '.join(', '.join(values) for values in centres.values())} um"
              f" on the {' and '.join(centres)} edges.", ""]
    lines += [f".. list-table:: {title} pins, north to south", "   :header-rows: 1", "   :widths: 10 12 36 10 32", "",
              "   * - Side", "     - Order", "     - Pin or bus", "     - Layer", "     - y (um)"]
    for edge, names in data["edges"].items():
        for row in groups(names):
            first, last = data["pins"][names[row["first"]]], data["pins"][names[row["last"]]]
            if row["first"] == row["last"]:
                order = f"{row['first'] + 1}"
                label = names[row["first"]]
                position = um(first[2], level_units)
            else:
                order = f"{row['first'] + 1} to {row['last'] + 1}"
                label = f"{row['base']}[{row['first_bit']}:{row['last_bit']}]"
                position = f"{um(first[2], level_units)} to {um(last[2], level_units)}"
            layers = sorted({data["pins"][name][0] for name in names[row["first"]:row["last"] + 1]})
            lines += [f"   * - {edge}", f"     - {order}", f"     - ``{label}``", f"     - {', '.join(layers)}",
                      f"     - {position}"]
    lines.append("")

lines += [
    "Slices in the top",
    "-----------------",
    "",
    "The slices are placed in R0, so each slice's west pins face the west strip and its east",
    f"pins face the east strip. The slice column runs from x = {um(column_west, top_units)} to"
    f" {um(column_east, top_units)} um. The west",
    f"strip's rows end {um(west_gap, top_units)} um west of the slices' west pins, and the east strip's"
    f" rows start {um(east_gap, top_units)} um",
    "east of their east pins.",
    "",
    "On the west side, the ``db_*`` pins of ``u_sliceN`` take the doorbells from skid FIFO N.",
    f"The centre of skid FIFO SRAM N lies {offset_text(fifo_offsets)} the midpoint of those pins.",
    "On the east side, egress lane N takes the ``desc_*`` pins of ``u_sliceN``, and its cells",
    f"cover {100 * min(lane_cover):.0f}% to {100 * max(lane_cover):.0f}% of the rows of those pins."
    " The top's ``descN_*`` pins spread over",
    "the east edge in the written order, so the midpoint of each lane's top pins lies",
    f"{offset_text(lane_offsets)} the midpoint of the slice's ``desc_*`` pins. The top's",
    f"``cevt_*`` pins lie at y = {span_text((min(event_pins), max(event_pins)))} um and the event steering"
    f" cells at {span_text(steering)} um,",
    f"about the channel between ``u_slice1`` and ``u_slice2`` at {span_text(channel)} um.",
    "",
    ".. list-table:: Slice pins against the strips (y in um, north to south)",
    "   :header-rows: 1",
    "   :widths: 14 14 14 14 14 14 16",
    "",
    "   * - Slice",
    "     - Outline",
    "     - ``db_*`` pins",
    "     - Skid FIFO SRAM",
    "     - ``desc_*`` pins",
    "     - Egress lane cells",
    "     - Top's ``descN_*`` pins",
]
for item in alignment:
    lines += [f"   * - ``{item['slice']}``"] + [f"     - {span_text(item[key])}" for key in
                                                   ("outline", "db", "fifo", "desc", "lane", "top_desc")]
lines.append("")

if failures:
    print(f"pin_table: FAIL ({len(failures)} problems), {output} not written")
    sys.exit(1)
os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
with open(output, "w") as handle:
    handle.write("\n".join(lines))
print(f"pin_table: wrote {output}")
print("pin_table: PASS")
