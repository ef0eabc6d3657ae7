"""Bad top floorplan for the final floorplan check"""
import json
import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DATABASE"])
block = db.getChip().getBlock()
with open(os.environ["CHAIN_FILE"]) as handle:
    chains = json.load(handle)


def fault(text):
    print(f"break_top: {text}")


def scan_in_net(flop):
    return flop.findITerm("SI").getNet()


# swap u_slice1 and u_slice2
north, south = block.findInst("u_slice1"), block.findInst("u_slice2")
north_at, south_at = north.getLocation(), south.getLocation()
for inst, location in ((north, south_at), (south, north_at)):
    inst.setPlacementStatus("PLACED")
    inst.setLocation(*location)
fault(f"u_slice1 now at y {north.getBBox().yMin() / 1000:.3f} um, u_slice2 at y {south.getBBox().yMin() / 1000:.3f} um")

# put a row and a cell into the channel below u_slice0
upper = block.findInst("u_slice0").getBBox()
lower = north if north.getBBox().yMax() > south.getBBox().yMax() else south
row = next(iter(block.getRows()))
site = row.getSite()
y = lower.getBBox().yMax() + site.getHeight()
odb.dbRow_create(block, "CHANNEL_ROW", site, upper.xMin(), y, "R0", "HORIZONTAL", 40, site.getWidth())
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("BUFx2"))
cell.setPlacementStatus("PLACED")
cell.setLocation(upper.xMin() + 10 * site.getWidth(), y)
fault(f"row CHANNEL_ROW and cell {cell.getName()} at y {y / 1000:.3f} um, between u_slice0 and the slice below")

# Turn skid FIFO SRAM 2 in place so its pins face west, away from its logic. The corner
# is read into numbers first, because the box from getBBox follows the instance.
sram = block.findInst("g_fifo\\[2\\].u_fifo.u_sram.u_macro")
corner = (sram.getBBox().xMin(), sram.getBBox().yMin())
sram.setPlacementStatus("PLACED")
sram.setOrient("R0")
sram.setLocation(*corner)
fault(f"{sram.getName()} now {sram.getOrient()}")

# grow the die 30 um north and widen the channel below u_slice0 by moving it 7 um north
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + 30000))
first = block.findInst("u_slice0")
first.setPlacementStatus("PLACED")
first.setLocation(first.getLocation()[0], first.getLocation()[1] + 7000)
fault(f"die now {die.dx() / 1000:.3f} x {(die.dy() + 30000) / 1000:.3f} um, u_slice0 7 um north")

# turn the completion buffer SRAM west and move it into the slice column, north of the FIFOs
buffer = block.findInst("u_completion_engine.u_sram.u_macro")
buffer.setPlacementStatus("PLACED")
buffer.setOrient("R0")
buffer.setLocation(first.getBBox().xMin() + 1000, first.getBBox().yMax() + 1000)
fault(f"{buffer.getName()} now {buffer.getOrient()} at y {buffer.getBBox().yMin() / 1000:.3f} um")

# clock one flop of the ring chain from core_clk
ring_flop = block.findInst(chains[-1]["flops"][5]["name"])
ring_flop.findITerm("CLK").disconnect()
ring_flop.findITerm("CLK").connect(block.findBTerm("core_clk").getNet())
fault(f"{ring_flop.getName()} of {chains[-1]['name']} now clocked from core_clk")

# route a new signal net on M8, above the top's signal layers
net = odb.dbNet_create(block, "fault_high_net")
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(net))
encoder.newPath(db.getTech().findLayer("M8"), "ROUTED")
encoder.addPoint(40000, 40000)
encoder.addPoint(80000, 40000)
encoder.end()
fault(f"net {net.getName()} routed on M8")

# Move a synchronizer's first stage to the end of its chain. Only a first stage whose QN
# net feeds the next SI directly is taken. The scan_out port may hang behind a string of
# buffers, whose first input is moved over to the first stage.
stage1 = re.compile(r"(^|\.)stage1(\\?\[\d+\\?\])?_reg(\\?\[\d+\\?\])?$")


def reaches(net, port, depth=8):
    if net is None or depth == 0:
        return False
    if net.getId() == port.getNet().getId():
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
            if output is not None and reaches(output.getNet(), port, depth - 1):
                return True
    return False


def port_load(last, port):
    # The pin on the last flop's QN net that leads to the scan_out port
    net = last.findITerm("QN").getNet()
    if port.getNet().getId() == net.getId():
        return port
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
            if output is not None and reaches(output.getNet(), port):
                return iterm
    return None


moved = None
for chain in chains:
    names = [flop["name"] for flop in chain["flops"]]
    for position, name in enumerate(names[1:-1], 1):
        if not stage1.search(name):
            continue
        flop = block.findInst(name)
        following = block.findInst(names[position + 1])
        last = block.findInst(names[-1])
        load = port_load(last, block.findBTerm(chain["scan_out"]))
        if load is None or scan_in_net(following).getId() != flop.findITerm("QN").getNet().getId():
            continue
        before = scan_in_net(flop)
        following.findITerm("SI").disconnect()
        following.findITerm("SI").connect(before)
        flop.findITerm("SI").disconnect()
        flop.findITerm("SI").connect(last.findITerm("QN").getNet())
        load.disconnect()
        load.connect(flop.findITerm("QN").getNet())
        moved = (chain["name"], name)
        break
    if moved:
        break
if moved is None:
    raise SystemExit("break_top: no synchronizer first stage with direct scan nets to move")
fault(f"{moved[0]} now ends on {moved[1]}")

# Join the last two core chains into one of more than 600 flops: the first flop of the
# second takes its scan input from the last flop of the first, whose scan_out is cut off.
joined, next_chain = chains[-3], chains[-2]
last = block.findInst(joined["flops"][-1]["name"])
load = port_load(last, block.findBTerm(joined["scan_out"]))
head = block.findInst(next_chain["flops"][0]["name"])
if load is None or moved[0] in (joined["name"], next_chain["name"]):
    raise SystemExit(f"break_top: cannot join {joined['name']} and {next_chain['name']}")
load.disconnect()
head.findITerm("SI").disconnect()
head.findITerm("SI").connect(last.findITerm("QN").getNet())
fault(f"{joined['name']} runs on into {next_chain['name']}, {len(joined['flops']) + len(next_chain['flops'])} flops")

odb.write_db(db, os.environ["BAD_DATABASE"])
fault(f"wrote {os.environ['BAD_DATABASE']}")
