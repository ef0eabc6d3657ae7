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
stage = os.environ.get("STAGE", "place")
die_limit = float(os.environ["DIE_AREA"]) if os.environ.get("DIE_AREA") else None
channel_limit = float(os.environ.get("CHANNEL", "12.0"))

if not os.path.isfile(database):
    print(f"check_floorplan: {level}: FAIL (no database {database})")
    sys.exit(1)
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
if die_limit is not None:
    report("die_area", width * height <= die_limit, f"{width * height:,.0f} um2 (at most {die_limit:,.0f})")
elif stage == "final":
    report("die_area", False, "no DIE_AREA limit given for the final database")

# check utilization: cells, taps and macros over the core
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if inst.getMaster().getType() not in ("CORE_SPACER",) and not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilization = (cell_area + macro_area) / (core.dx() * core.dy())
if level == "stq_slice":
    target = float(os.environ["UTILIZATION"])
    note = "after routing" if stage == "final" else "scan and repair still to come before routing"
    report("utilization", 0.45 <= utilization <= target + 0.005,
           f"{100 * utilization:.1f}% of the core ({100 * target:.0f}% wanted, 45% to {100 * target + 0.5:.1f}% taken, {note})")
else:
    report("utilization", utilization <= 0.9, f"{100 * utilization:.1f}% of the core")

# check every instance is placed
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
report("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))

# check macros lie inside the core and keep their halo clear
halo = int(round(halo_um * units))
halo_y = int(round(halo_y_um * units))
outside = []
for inst in macros:
    box = inst.getBBox()
    over = max(core.xMin() - box.xMin(), box.xMax() - core.xMax(), core.yMin() - box.yMin(), box.yMax() - core.yMax())
    if over > 0:
        outside.append(f"{inst.getName()} by {um(over):.3f} um")
report("macros_inside", not outside, f"{len(macros) - len(outside)} of {len(macros)} macros inside the core"
       + (f", {', '.join(outside)} outside" if outside else ""))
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
    report("slice_order", names == [f"u_slice{index}" for index in range(4)], f"north to south {names}")
    gaps = [um(upper.getBBox().yMin() - lower.getBBox().yMax()) for upper, lower in zip(slices, slices[1:])]
    report("channels", len(gaps) == 3 and all(0 <= gap <= channel_limit for gap in gaps),
           f"channels between slices {[round(gap, 3) for gap in gaps]} um (at most {channel_limit:g})")

    # check the channels hold no rows and no cells, and are blocked for placement
    column_west = min((inst.getBBox().xMin() for inst in slices), default=0)
    column_east = max((inst.getBBox().xMax() for inst in slices), default=0)
    channels = [(column_west, lower.getBBox().yMax(), column_east, upper.getBBox().yMin())
                for upper, lower in zip(slices, slices[1:]) if upper.getBBox().yMin() > lower.getBBox().yMax()]

    def overlaps(box, area):
        return box.xMax() > area[0] and box.xMin() < area[2] and box.yMax() > area[1] and box.yMin() < area[3]

    rows_inside = [row.getName() for row in block.getRows() for area in channels if overlaps(row.getBBox(), area)]
    report("channel_rows", not rows_inside, f"{len(rows_inside)} rows in the channels"
           + (f", first {rows_inside[0]}" if rows_inside else ""))
    cells_inside = [cell.getName() for cell in cells for area in channels if overlaps(cell.getBBox(), area)]
    report("channel_cells", not cells_inside, f"{len(cells_inside)} cells in the channels"
           + (f", first {cells_inside[0]}" if cells_inside else ""))
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    open_channels = [index for index, area in enumerate(channels)
                     if not any(box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2]
                                and box.yMax() >= area[3] for box in blockages)]
    report("channel_blockages", len(channels) == 3 and not open_channels,
           f"{len(channels) - len(open_channels)} of {len(channels)} channels under a placement blockage")

    # check the SRAMs sit in the west strip, pins east to their logic
    fifos = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"), key=lambda inst: inst.getName())
    buffers = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    facing = [pin_side(inst) for inst in fifos]
    report("fifo_orientation", len(fifos) == 4 and set(facing) == {"east"}, f"skid FIFO SRAM pins face {facing}")
    facing = [pin_side(inst) for inst in buffers]
    report("buffer_orientation", len(buffers) == 1 and facing == ["east"], f"completion buffer SRAM pins face {facing}")
    strays = [inst.getName() for inst in fifos + buffers if inst.getBBox().xMax() > column_west]
    report("sram_strip", not strays and len(fifos + buffers) == 5,
           f"{len(fifos + buffers) - len(strays)} of 5 SRAMs in the west strip" + (f", first outside {strays[0]}" if strays else ""))
    southmost = min((inst.getBBox().yMin() for inst in fifos), default=0)
    report("buffer_south", len(buffers) == 1 and buffers[0].getBBox().yMax() <= southmost,
           "completion buffer SRAM south of every skid FIFO SRAM" if buffers and buffers[0].getBBox().yMax() <= southmost
           else "completion buffer SRAM not at the south end of the west strip")

    # check skid FIFO i lies beside slice i, centred on it
    row_height = min((row.getSite().getHeight() for row in block.getRows()), default=0)
    beside = []
    offsets = []
    by_name = {inst.getName(): inst for inst in slices}
    for index, fifo in enumerate(fifos):
        slice_inst = by_name.get(f"u_slice{index}")
        if slice_inst is None:
            beside.append(False)
            continue
        centre = (fifo.getBBox().yMin() + fifo.getBBox().yMax()) / 2
        slice_box = slice_inst.getBBox()
        beside.append(slice_box.yMin() <= centre <= slice_box.yMax())
        offsets.append((index, um(centre - (slice_box.yMin() + slice_box.yMax()) / 2)))
    report("fifo_beside", len(beside) == 4 and all(beside), f"skid FIFO SRAM i beside u_slice<i>: {beside}")
    # A FIFO whose centred place would reach into the completion buffer's halo stands
    # just north of that halo instead
    lowest = buffers[0].getBBox().yMax() + 2 * halo if len(buffers) == 1 else None
    pitch = db.getTech().findLayer("M4").getPitchY()
    pushed = set()
    for index, offset in offsets:
        fifo_box = fifos[index].getBBox()
        centred_bottom = fifo_box.yMin() - int(round(offset * units))
        if lowest is not None and offset > 0 and centred_bottom < lowest and abs(fifo_box.yMin() - lowest) <= pitch:
            pushed.add(index)
    off_centre = [f"FIFO {index} {offset:+.3f} um" for index, offset in offsets
                  if abs(offset) > um(row_height) and index not in pushed]
    report("fifo_centred", len(offsets) == 4 and not off_centre,
           f"skid FIFO SRAM centres against their slices' {[round(offset, 3) for _, offset in offsets]} um"
           f" (within one row, {um(row_height):.3f} um)" + (f", FIFO {sorted(pushed)} held north of the completion buffer's halo" if pushed else "")
           + (f", off centre {', '.join(off_centre)}" if off_centre else ""))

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
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    highest = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.TECH_VIA:
            highest = max(highest, decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.VIA:
            highest = max(highest, decoder.getVia().getTopLayer().getRoutingLevel())
        elif decoder.getLayer() is not None and decoder.getLayer().getType() == "ROUTING":
            highest = max(highest, decoder.getLayer().getRoutingLevel())
    if highest > top_index:
        high_wires.append(net.getName())
if stage == "final" and routed == 0:
    high_wires.append("no routed signal net in the final database")
report("routing_layers", not high_pins and not high_wires,
       f"signal pins and wires up to {max_layer}: {len(high_pins)} pins and {len(high_wires)} of {routed} routed nets above it"
       + (f", first {(high_pins + high_wires)[0]}" if high_pins or high_wires else ""))

# check scan chains as written and as stitched in the database
def single_input_cell(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB")) and not inst.getMaster().isBlock()


def output_of(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def scan_sinks(net):
    # Follow a scan net through buffers and inverters to the scan inputs and ports it feeds
    sinks = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                sinks.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                sinks.append(inst)
            elif single_input_cell(inst) and output_of(inst) is not None:
                frontier.append(output_of(inst).getNet())
    return sinks


def clock_port(flop):
    # Walk back from the clock pin through the tree's buffers and clock gates to a port
    net = flop.findITerm("CLK").getNet()
    for _ in range(40):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        gate = source.getInst()
        if gate.getMaster().getName().startswith("ICG"):
            net = gate.findITerm("CLK").getNet()
        elif single_input_cell(gate) or gate.getMaster().getName().startswith("CKINV"):
            net = next((iterm.getNet() for iterm in gate.getITerms() if iterm.isInputSignal()), None)
        else:
            return None
    return None


if chain_file and not os.path.exists(chain_file):
    report("chains", False, f"{chain_file} is missing")
elif chain_file:
    with open(chain_file) as handle:
        chains = json.load(handle)
    longest = max((len(chain["flops"]) for chain in chains), default=0)
    mixed = [chain["name"] for chain in chains if len({flop["clock"] for flop in chain["flops"]}) > 1]
    wanted_chains = 9 if level == "stq_slice" else 8
    report("chains", len(chains) == wanted_chains and longest <= 600 and not mixed,
           f"{len(chains)} chains ({wanted_chains} wanted), longest {longest} flops (600 at most), {len(mixed)} mixing clocks")

    # trace each chain from its scan_in port through the database
    traced = {}
    broken = []
    for chain in chains:
        order = []
        bterm = block.findBTerm(chain["scan_in"])
        net = bterm.getNet() if bterm is not None else None
        while net is not None:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                broken.append(f"{chain['name']} has {len(sinks)} scan sinks after {len(order)} flops")
                break
            if isinstance(sinks[0], str):
                if sinks[0] != chain["scan_out"]:
                    broken.append(f"{chain['name']} ends on {sinks[0]}")
                break
            order.append(sinks[0])
            if len(order) > 2 * 600:
                broken.append(f"{chain['name']} loops")
                break
            net = sinks[0].findITerm("QN").getNet()
        else:
            broken.append(f"{chain['name']} stops on an unconnected net after {len(order)} flops")
        traced[chain["name"]] = order
    differ = [name for name, order in traced.items()
              if [flop.getName() for flop in order] != [flop["name"] for flop in next(chain for chain in chains if chain["name"] == name)["flops"]]]
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    stitched = {flop.getName() for order in traced.values() for flop in order}
    loose = [flop.getName() for flop in scan_flops if flop.getName() not in stitched]
    report("chain_trace", not broken and not differ and not loose,
           f"{len(traced)} chains traced in the database, {len(stitched)} of {len(scan_flops)} scan flops,"
           f" {len(differ)} differing from {os.path.basename(chain_file)}"
           + (f", {broken[0]}" if broken else "") + (f", first loose flop {loose[0]}" if loose else ""))
    traced_longest = max((len(order) for order in traced.values()), default=0)
    report("chain_length", bool(traced) and traced_longest <= 600, f"longest chain in the database {traced_longest} flops (600 at most)")

    # check each chain's flops share one clock domain, traced to the clock ports
    domain = {flop.getName(): clock_port(flop) for flop in scan_flops}
    unknown = [name for name, clock in domain.items() if clock is None]
    mixed = [chain["name"] for chain in chains
             if {domain[flop.getName()] for flop in traced[chain["name"]]} - {chain["clock"]}]
    report("chain_domains", not unknown and not mixed and bool(traced),
           f"{len(mixed)} chains with a flop off the chain's clock domain, {len(unknown)} scan flops with no clock port traced"
           f" ({', '.join(sorted({clock for clock in domain.values() if clock}))} found)"
           + (f", first {(mixed + unknown)[0]}" if mixed or unknown else ""))

    # check no chain ends on a synchronizer's first stage, the stage1 register of the
    # synchronizer modules
    first_stages = {flop.getName() for flop in scan_flops
                    if re.search(r"(^|\.)stage1(\\?\[\d+\\?\])?_reg(\\?\[\d+\\?\])?$", flop.getName())}
    ends = [f"{name} on {order[-1].getName()}" for name, order in traced.items() if order and order[-1].getName() in first_stages]
    report("chain_ends", bool(first_stages) and not ends,
           f"{len(first_stages)} synchronizer first stages, {len(ends)} chains ending on one"
           + (f", first {ends[0]}" if ends else "") + ("" if first_stages else ", no synchronizer found"))
else:
    print(f"check_floorplan: {level}: chains: not checked, because no chain file was given")

if failures:
    print(f"check_floorplan: {level}: FAIL ({', '.join(failures)})")
    sys.exit(1)
print(f"check_floorplan: {level}: PASS")
