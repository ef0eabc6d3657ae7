"""Macro placement"""
import json
import os

import odb

level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]

db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/floorplan.odb")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
site_width = next(row.getSite().getWidth() for row in block.getRows())
m4_pitch = db.getTech().findLayer("M4").getPitchY()


def um(value):
    return value / units


def dbu(value):
    return int(round(value * units))


def macros_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def place(inst, x, y, orientation):
    # Snap x to the site grid and y to the M4 pitch, so the pins land on M4 tracks
    x = core.xMin() + round((x - core.xMin()) / site_width) * site_width
    y = round(y / m4_pitch) * m4_pitch
    inst.setOrient(orientation)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{level}: {inst.getName()} ({inst.getMaster().getName()}) {orientation} at "
          f"({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) to ({um(box.xMax()):.3f}, {um(box.yMax()):.3f})")


def expect(instances, count, master_name):
    if len(instances) != count:
        raise SystemExit(f"macros: expected {count} x {master_name}, found {len(instances)}")


if level == "stq_slice":
    counters = macros_of("fakeregfile_128x64")
    pools = macros_of("fakeram_256x128")
    expect(counters, 2, "fakeregfile_128x64")
    expect(pools, 2, "fakeram_256x128")
    halo = dbu(float(os.environ["HALO"]))
    channel = dbu(float(os.environ["POOL_CHANNEL"]))
    width = core.dx()

    # Stack the counter banks in one column, pins west to the matcher
    counter_x = core.xMin() + int(float(os.environ["COUNTER_COLUMN"]) * width)
    counter_height = counters[0].getMaster().getHeight()
    stack = 2 * counter_height + 2 * halo
    bottom = core.yMin() + (core.dy() - stack) // 2
    place(counters[1], counter_x, bottom, "R0")
    place(counters[0], counter_x, bottom + counter_height + 2 * halo, "R0")

    # Face the pool banks across the channel: A mirrored with pins east, B with pins west
    pool_x = core.xMin() + int(float(os.environ["POOL_COLUMN"]) * width)
    pool_width = pools[0].getMaster().getWidth()
    pool_y = core.yMin() + (core.dy() - pools[0].getMaster().getHeight()) // 2
    place(pools[0], pool_x, pool_y, "MY")
    place(pools[1], pool_x + pool_width + channel, pool_y, "R0")
else:
    slices = macros_of("stq_slice")
    fifos = macros_of("fakeregfile_64x64")
    buffers = macros_of("fakeregfile_128x64")
    expect(slices, 4, "stq_slice")
    expect(fifos, 4, "fakeregfile_64x64")
    expect(buffers, 1, "fakeregfile_128x64")
    with open(f"{build}/outline.json") as handle:
        outline = json.load(handle)
    halo = dbu(float(os.environ["HALO"]))
    channel = dbu(float(os.environ["CHANNEL"]))

    # Stack the slices north to south, all in R0 so that their pins keep their edges.
    # Start from the highest M4 track that keeps the north slice inside the core, since
    # rounding to the nearest track put it 0.012 um over the core's edge.
    slice_x = core.xMin() + dbu(outline["west_width"])
    slice_height = slices[0].getMaster().getHeight()
    top = (core.yMax() - slice_height) // m4_pitch * m4_pitch + slice_height
    for index, inst in enumerate(slices):
        place(inst, slice_x, top - (index + 1) * slice_height - index * channel, "R0")

    # Keep the channels between slices free of cells, for routing only
    slice_width = slices[0].getMaster().getWidth()
    for upper, lower in zip(slices, slices[1:]):
        odb.dbBlockage_create(block, slice_x, lower.getBBox().yMax(), slice_x + slice_width, upper.getBBox().yMin())

    # Put the completion buffer at the south end of the west strip, near the m_axi pins
    sram_x = core.xMin() + halo
    place(buffers[0], sram_x, core.yMin() + halo, "MY")
    lowest = buffers[0].getBBox().yMax() + 2 * halo

    # Put skid FIFO i in the west strip beside slice i, pins east to its logic
    for index, inst in enumerate(fifos):
        centre = top - index * (slice_height + channel) - slice_height // 2
        place(inst, sram_x, max(centre - inst.getMaster().getHeight() // 2, lowest), "MY")

odb.write_db(db, f"{build}/macros.odb")
