"""Floorplan and scan target check"""
import json
import os
import re
import sys

import odb

level = os.environ["LEVEL"]
database = os.environ["DATABASE"]
pin_order = os.environ["PIN_ORDER"]
max_layer = os.environ["MAX_LAYER"]
halo_um = float(os.environ["HALO"])
halo_y_um = float(os.environ.get("HALO_Y", os.environ["HALO"]))
chain_file = os.environ.get("CHAIN_FILE", "")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def um(value):
    return value / units


def report(name, passed, text):
    print(f"check_floorplan: {level}: {name}: {'pass' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(name)


def pin_side(inst):
    # Side of the macro that carries its signal pins, after orientation
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box_of_pin = iterm.getBBox()
        xs.append((box_of_pin.xMin() + box_of_pin.xMax()) / 2)
    if not xs:
        return "none"
    mean = sum(xs) / len(xs)
    return "west" if mean < centre else "east"


macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# check the outline
width = um(die.dx())
height = um(die.dy())
if level == "stq_slice":
    ratio = width / height
    report("outline", abs(ratio - 1.6) <= 0.005, f"{width:.3f} x {height:.3f} um, ratio {ratio:.4f} (1.6 wanted)")
else:
    report("outline", width > 0 and height > 0, f"{width:.3f} x {height:.3f} um")

# check utilization: cells, taps and macros over the core
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if inst.getMaster().getType() not in ("CORE_SPACER",) and not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilization = (cell_area + macro_area) / (core.dx() * core.dy())
if level == "stq_slice":
    target = float(os.environ["UTILIZATION"])
    report("utilization", 0.45 <= utilization <= target + 0.005,
           f"{100 * utilization:.1f}% of the core (at most {100 * target:.0f}%, scan and repair still to come before routing)")
else:
    report("utilization", utilization <= 0.9, f"{100 * utilization:.1f}% of the core")

# check every instance is placed
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
report("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))

# check macros lie inside the core and keep their halo clear
halo = int(round(halo_um * units))
halo_y = int(round(halo_y_um * units))
inside = all(core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
             and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax() for inst in macros)
report("macros_inside", inside, f"{len(macros)} macros inside the core")
intruders = []
for macro in macros:
    box = macro.getBBox()
    for cell in cells:
        if cell.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        other = cell.getBBox()
        if (other.xMax() > box.xMin() - halo and other.xMin() < box.xMax() + halo
                and other.yMax() > box.yMin() - halo_y and other.yMin() < box.yMax() + halo_y):
            intruders.append(f"{cell.getName()} near {macro.getName()}")
report("keepouts", not intruders, f"{len(intruders)} cells inside the macro halos ({halo_um} um, {halo_y_um} um north and south)" + (f", first {intruders[0]}" if intruders else ""))

# check macro orientation against the data flow
if level == "stq_slice":
    counters = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    pools = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"), key=lambda inst: inst.getBBox().xMin())
    facing = [pin_side(inst) for inst in counters]
    report("counter_orientation", len(counters) == 2 and facing == ["west", "west"], f"counter SRAM pins face {facing}")
    column = len({inst.getBBox().xMin() for inst in counters}) == 1
    report("counter_column", column, "counter SRAMs stacked in one column" if column else "counter SRAMs not in one column")
    facing = [pin_side(inst) for inst in pools]
    report("pool_orientation", len(pools) == 2 and facing == ["east", "west"], f"pool SRAMs, west to east, face {facing}")
else:
    slices = sorted((inst for inst in macros if inst.getMaster().getName() == "stq_slice"), key=lambda inst: -inst.getBBox().yMin())
    orients = [inst.getOrient() for inst in slices]
    names = [inst.getName() for inst in slices]
    report("slice_orientation", len(slices) == 4 and set(orients) == {"R0"}, f"slices {orients}")
    report("slice_order", names == sorted(names), f"north to south {names}")
    gaps = [um(upper.getBBox().yMin() - lower.getBBox().yMax()) for upper, lower in zip(slices, slices[1:])]
    report("channels", all(0 <= gap <= 12.0 for gap in gaps), f"channels between slices {[round(gap, 3) for gap in gaps]} um (at most 12)")
    fifos = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
    facing = [pin_side(inst) for inst in fifos]
    report("fifo_orientation", len(fifos) == 4 and set(facing) == {"east"}, f"skid FIFO SRAM pins face {facing}")

# check pin sides from the written pin order
sides = {}
edge = None
with open(pin_order) as handle:
    for line in handle:
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "edge":
            edge = words[1]
            continue
        for word in words:
            sides[re.sub(r"\[\d+:\d+\]$", "", word)] = edge
wrong = []
missing = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    base = re.sub(r"\[\d+\]$", "", bterm.getName())
    wanted = sides.get(base)
    if wanted is None:
        missing.append(bterm.getName())
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            side = "west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax() else "inside"
            if side != wanted:
                wrong.append(f"{bterm.getName()} on {side}")
report("pin_sides", not wrong and not missing,
       f"{len(wrong)} pins off their edge, {len(missing)} ports not in the pin order" + (f", first {(wrong + missing)[0]}" if wrong or missing else ""))

# check routing layers
top_index = tech.findLayer(max_layer).getRoutingLevel()
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for bpin in bterm.getBPins() for box in bpin.getBoxes() if box.getTechLayer().getRoutingLevel() > top_index]
high_wires = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireShapeItr()
    decoder.begin(net.getWire())
    while True:
        shape = odb.dbShape()
        if not decoder.next(shape):
            break
        layer = shape.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_index:
            high_wires.append(net.getName())
            break
report("routing_layers", not high_pins and not high_wires,
       f"signal pins and wires up to {max_layer}: {len(high_pins)} pins and {len(high_wires)} nets above it")

# check scan chains once stitched
if chain_file and os.path.exists(chain_file):
    with open(chain_file) as handle:
        chains = json.load(handle)
    longest = max(len(chain["flops"]) for chain in chains)
    mixed = [chain["name"] for chain in chains if len({flop["clock"] for flop in chain["flops"]}) > 1]
    wanted_chains = 9 if level == "stq_slice" else 8
    report("chains", len(chains) == wanted_chains and longest <= 600 and not mixed,
           f"{len(chains)} chains ({wanted_chains} wanted), longest {longest} flops (600 at most), {len(mixed)} mixing clocks")
else:
    print(f"check_floorplan: {level}: chains: not checked, because the database is from before scan stitching")

if failures:
    print(f"check_floorplan: {level}: FAIL ({', '.join(failures)})")
    sys.exit(1)
print(f"check_floorplan: {level}: PASS")
