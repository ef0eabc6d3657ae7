"""Scan insertion"""
import json
import os
import re

import odb

level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
longest = int(os.environ["SCAN_LIMIT"])

db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/global_place.odb")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def find_master(name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    raise SystemExit(f"scan: master {name} is not in the libraries")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan: {level} has no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_{pin}")
        iterm.connect(net)
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Read the chains from SCAN_CHAINS, such as "core_clk:0-7 ring_clk:8"
ports_of_clock = {}
for item in os.environ["SCAN_CHAINS"].split():
    clock, bits = item.split(":")
    first, _, last = bits.partition("-")
    ports_of_clock[clock] = list(range(int(first), int(last or first) + 1))

# Swap each DFFHQN for the SDFH of the same drive and Vt. The kit's SDFH has only QN, so
# the swap keeps the flop's function and every chain inverts at each stage.
scan_en = port_net("scan_en")
flops = []
for inst in list(block.getInsts()):
    match = re.fullmatch(r"DFFHQNx(\d+)_(ASAP7_75t_\w+)", inst.getMaster().getName())
    if not match:
        continue
    name = inst.getName()
    connections = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    location = inst.getLocation()
    orientation = inst.getOrient()
    status = inst.getPlacementStatus()
    swapped = odb.dbInst_create(block, find_master(f"SDFHx{match.group(1)}_{match.group(2)}"), f"{name}__scan")
    for pin, net in connections.items():
        if net is not None:
            swapped.findITerm(pin).connect(net)
    swapped.findITerm("SE").connect(scan_en)
    odb.dbInst_destroy(inst)
    swapped.rename(name)
    swapped.setOrient(orientation)
    swapped.setLocation(*location)
    swapped.setPlacementStatus(status)
    flops.append(swapped)
print(f"{level}: swapped {len(flops)} flops for scan flops")

# Sort each flop into the domain of the clock port that its clock comes from, through
# clock gates and buffers
by_clock = {clock: [] for clock in ports_of_clock}
for flop in flops:
    net = flop.findITerm("CLK").getNet()
    clock = None
    for _ in range(20):
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            clock = bterms[0].getName()
            break
        source = driver(net)
        if source is None:
            break
        gate = source.getInst()
        inputs = [iterm for iterm in gate.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if gate.getMaster().getName().startswith("ICG"):
            net = gate.findITerm("CLK").getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            break
    if clock not in by_clock:
        raise SystemExit(f"scan: {flop.getName()} is clocked from {clock}, which has no chain")
    by_clock[clock].append(flop)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def first_stage(inst):
    return re.search(r"(^|\.)stage1(\[\d+\])?_reg(\[\d+\])?$", inst.getName()) is not None


# Split the flops into the regions west and east of the hardened blocks, if the level has
# any, so that only the chains of the east region cross the blocks to reach the west pins
blocks = [inst for inst in block.getInsts() if inst.getMaster().getName() in os.environ.get("SCAN_BLOCKS", "").split()]
block_west = min((inst.getBBox().xMin() for inst in blocks), default=None)


def region(inst):
    return 0 if block_west is None or centre(inst)[0] < block_west else 1


# Share a domain's chains among its regions by flop count, with one chain at least in each
# region that holds flops
def share(counts, chains):
    shares = [1 if count else 0 for count in counts]
    while sum(shares) < chains:
        worst = max(range(len(counts)), key=lambda index: counts[index] / shares[index] if shares[index] else 0)
        shares[worst] += 1
    return shares


# Share a domain's chains between the regions when they split evenly. When they do not,
# one chain bridges them: each region keeps whole chains of about the mean length, and
# the bridge takes the rest of each region, so that it alone crosses between the
# regions once (the top's seven core chains: 2,553 flops west and 1,235 east).
def bridged_share(counts, chains):
    total = sum(counts)
    target = -(-total // chains)
    whole = [count // longest for count in counts]
    while sum(whole) > chains - 1:
        whole[whole.index(max(whole))] -= 1
    while sum(whole) < chains - 1:
        index = max(range(len(counts)), key=lambda index: counts[index] / (whole[index] + 1))
        whole[index] += 1
    rest = [max(count - number * target, 0) for count, number in zip(counts, whole)]
    if sum(rest) > longest:
        rest = [max(count - number * longest, 0) for count, number in zip(counts, whole)]
    if sum(rest) > longest or any(count - part > number * longest for count, part, number in zip(counts, rest, whole)):
        raise SystemExit(f"scan: {total} flops do not fit {chains} chains of at most {longest}")
    return whole, rest


# Cut a group of flops into chains of equal count from north to south, one chain a band.
# Each chain runs east along the north half of its band and back west along the south
# half, so it starts and ends near the scan pins on the west edge.
def bands(members_of, count):
    orders = []
    for index in range(count):
        band = members_of[index * len(members_of) // count:(index + 1) * len(members_of) // count]
        half = len(band) // 2
        north = sorted(band[:half], key=lambda inst: (centre(inst)[0], inst.getName()))
        south = sorted(band[half:], key=lambda inst: (-centre(inst)[0], inst.getName()))
        orders.append(north + south)
    return orders


chains = []
for clock, bits in ports_of_clock.items():
    members = sorted(by_clock[clock], key=lambda inst: (-centre(inst)[1], centre(inst)[0], inst.getName()))
    regions = [[inst for inst in members if region(inst) == index] for index in (0, 1)]
    shares = share([len(members_of) for members_of in regions], len(bits))
    orders = []
    if any(count and len(members_of) > count * longest for members_of, count in zip(regions, shares)):
        whole, rest = bridged_share([len(members_of) for members_of in regions], len(bits))
        bridge = []
        for members_of, number, part in zip(regions, whole, rest):
            kept = members_of[:len(members_of) - part]
            if number:
                orders += bands(kept, number)
            bridge += bands(members_of[len(members_of) - part:], 1)[0] if part else []
        orders.append(bridge)
        print(f"{level}: {clock}: the regions do not split evenly, so one chain of {len(bridge)} flops bridges them"
              f" ({rest[0]} west, {rest[1]} east)")
    else:
        for members_of, count in zip(regions, shares):
            if count:
                orders += bands(members_of, count)
    bits = sorted(bits, key=lambda bit: -block.findBTerm(f"scan_in[{bit}]").getBBox().yMin())
    if len(orders) != len(bits):
        raise SystemExit(f"scan: {clock} has {len(orders)} chains for {len(bits)} port bits")
    for bit, order in zip(bits, orders):
        # Never end a chain on a synchronizer's first stage, whose output would reach a port
        if order and first_stage(order[-1]):
            last = next(position for position in range(len(order) - 1, -1, -1) if not first_stage(order[position]))
            order.append(order.pop(last))
        if len(order) > longest:
            raise SystemExit(f"scan: chain {bit} holds {len(order)} flops, over the limit of {longest}")
        chains.append((bit, clock, order))

# Stitch each chain: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
for bit, clock, order in chains:
    previous = port_net(f"scan_in[{bit}]")
    for flop in order:
        flop.findITerm("SI").connect(previous)
        previous = output_net(flop, "QN")

    # Take scan_out off the constant that the RTL ties it to, and remove the tie logic that
    # then drives nothing
    bterm = block.findBTerm(f"scan_out[{bit}]")
    old = bterm.getNet()
    bterm.disconnect()
    bterm.connect(previous)
    while old is not None and not list(old.getBTerms()) and not [iterm for iterm in old.getITerms() if iterm.isInputSignal()]:
        source = driver(old)
        upstream = None
        if source is not None:
            gate = source.getInst()
            name = gate.getMaster().getName()
            if not re.match(r"(BUF|TIELO|TIEHI|INV)", name):
                raise SystemExit(f"scan: scan_out[{bit}] was driven by {gate.getName()} ({name}), not by a tie")
            inputs = [iterm.getNet() for iterm in gate.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            upstream = inputs[0] if inputs else None
            odb.dbInst_destroy(gate)
        odb.dbNet_destroy(old)
        old = upstream
    print(f"{level}: chain {bit} on {clock}: {len(order)} flops")

# Check every flop is in exactly one chain
stitched = [flop.getName() for _, _, order in chains for flop in order]
if len(stitched) != len(set(stitched)) or len(stitched) != len(flops):
    raise SystemExit(f"scan: {len(stitched)} flops stitched of {len(flops)}")

# Write the chains in shift order, from scan_in to scan_out
listing = []
for bit, clock, order in sorted(chains):
    listing.append({
        "name": f"chain{bit}",
        "scan_in": f"scan_in[{bit}]",
        "scan_out": f"scan_out[{bit}]",
        "clock": clock,
        "inverting": True,
        "flops": [{"name": flop.getName(), "clock": clock} for flop in order],
    })
with open(f"{build}/chains.json", "w") as handle:
    json.dump(listing, handle, indent=1)

odb.write_db(db, f"{build}/scan.odb")
