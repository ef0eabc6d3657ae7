"""Pin placement in the written order"""
import math
import os
import re

import odb

level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
order_file = os.environ["PIN_ORDER"]
gap_tracks = 8

db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/macros.odb")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layer = db.getTech().findLayer("M4")
grid = block.findTrackGrid(layer)
track_pitch = layer.getPitchY()
track_offset = min(grid.getGridY())

# Group the ports by name, bus bits from the highest down
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.fullmatch(r"(.+)\[(\d+)\]", bterm.getName())
    base, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), -1)
    ports.setdefault(base, []).append((bit, bterm))
for bits in ports.values():
    bits.sort(key=lambda item: -item[0])

# Read the order: an edge name, then port names north to south, a blank line between interfaces
edges = {}
edge = None
with open(order_file) as handle:
    for number, line in enumerate(handle, 1):
        text = line.split("#")[0].strip()
        if not text:
            if edge is not None and edges[edge] and edges[edge][-1] is not None:
                edges[edge].append(None)
            continue
        words = text.split()
        if words[0] == "edge":
            edge = words[1]
            edges[edge] = []
            continue
        if edge is None:
            raise SystemExit(f"{order_file}:{number}: a port before the first edge")
        for word in words:
            # A bus goes from its highest bit down, unless a range such as data[0:63] is written
            match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", word)
            base = match.group(1) if match else word
            if base not in ports:
                raise SystemExit(f"{order_file}:{number}: no port {base} in {level}")
            bits = dict(ports[base])
            if match:
                first, last = int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                wanted = range(first, last + step, step)
            else:
                wanted = sorted(bits, reverse=True)
            for bit in wanted:
                if bit not in bits:
                    raise SystemExit(f"{order_file}:{number}: {base} has no bit {bit}")
                edges[edge].append(bits.pop(bit))
            ports[base] = [(bit, bterm) for bit, bterm in ports[base] if bit in bits]
            if not ports[base]:
                del ports[base]
if ports:
    raise SystemExit(f"{order_file}: ports without a place: {' '.join(sorted(ports))}")

# Size a pin to the layer's width and least area
width = layer.getWidth()
length = math.ceil(layer.getArea() * units * units / width / (width // 2)) * (width // 2)

for edge, items in edges.items():
    while items and items[-1] is None:
        items.pop()
    pins = sum(1 for item in items if item is not None)
    gaps = len(items) - pins
    tracks = (core.yMax() - core.yMin()) // track_pitch
    step = max(1, (tracks - gaps * gap_tracks) // max(pins, 1))
    used = pins * step + gaps * gap_tracks
    if used > tracks:
        raise SystemExit(f"pins: {pins} pins and {gaps} gaps do not fit the {edge} edge")
    first = core.yMax() - (tracks - used) // 2 * track_pitch
    track = (first - track_offset) // track_pitch
    if edge == "west":
        x_min, x_max = die.xMin(), die.xMin() + length
    elif edge == "east":
        x_min, x_max = die.xMax() - length, die.xMax()
    else:
        raise SystemExit(f"{order_file}: unknown edge {edge}")
    for item in items:
        if item is None:
            track -= gap_tracks
            continue
        y = track_offset + track * track_pitch
        for old in item.getBPins():
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin.create(item)
        odb.dbBox.create(pin, layer, x_min, y - width // 2, x_max, y + width // 2)
        pin.setPlacementStatus("FIRM")
        track -= step
    print(f"{level}: {pins} pins on the {edge} edge, {step * track_pitch / units:.3f} um apart")

odb.write_db(db, f"{build}/pins.odb")
