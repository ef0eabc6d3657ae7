"""Outline from the synthesized area"""
import json
import math
import os

import odb

level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]

db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/synth.odb")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
site = next(row_site for lib in db.getLibs() for row_site in lib.getSites() if row_site.getName() == "asap7sc7p5t")
site_width = site.getWidth() / units
row_height = site.getHeight() / units


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


# Round the margin up to the site grid, on which the rows and the M2 tracks start
margin = float(os.environ["CORE_MARGIN"])
margin_x = snap_up(margin, site_width)
margin_y = snap_up(margin, row_height)


def area(master):
    return master.getWidth() * master.getHeight() / units / units


def find_master(name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    raise SystemExit(f"outline: master {name} is not in the libraries")


# Sum cells, the scan swap and macros
cell_area = 0.0
scan_area = 0.0
cells = 0
flops = 0
macros = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.setdefault(master.getName(), [master, 0])[1] += 1
        continue
    cells += 1
    cell_area += area(master)
    name = master.getName()
    if name.startswith("DFFHQNx"):
        flops += 1
        drive = name[len("DFFHQNx"):].split("_")[0]
        scan_area += area(find_master(f"SDFHx{drive}_{name.split('_', 1)[1]}")) - area(master)
macro_area = sum(area(master) * count for master, count in macros.values())
growth = float(os.environ.get("REPAIR_GROWTH", "0"))
placed_area = (cell_area + scan_area) * (1.0 + growth)

# Estimate taps: one per 25 um of row, and an end cap at each row end
tap_master = find_master("TAPCELL_ASAP7_75t_L")


def tap_area(core_width, core_height):
    rows = core_height / row_height
    return rows * (core_width / 25.0 + 2.0) * area(tap_master)


print(f"{level}: {cells} cells, {flops} flops, cell area {cell_area:.1f} um2")
print(f"{level}: scan swap adds {scan_area:.1f} um2, repair allowance {growth:.0%}")
for name, (master, count) in sorted(macros.items()):
    print(f"{level}: {count} x {name} ({master.getWidth() / units:.3f} x {master.getHeight() / units:.3f} um)")

if level == "stq_slice":
    # Solve utilization x core = cells + taps + macros for an outline of the given aspect ratio
    aspect = float(os.environ["ASPECT"])
    utilization = float(os.environ["UTILIZATION"])
    least_height = float(os.environ["MIN_CORE_HEIGHT"])
    height = least_height + 2 * margin_y
    for _ in range(50):
        core_width = aspect * height - 2 * margin_x
        core_height = height - 2 * margin_y
        needed = placed_area + macro_area + tap_area(core_width, core_height)
        # utilization * (aspect * h - 2 mx) * (h - 2 my) = needed
        a = utilization * aspect
        b = -utilization * (2 * margin_x + 2 * margin_y * aspect)
        c = utilization * 4 * margin_x * margin_y - needed
        height = max((-b + math.sqrt(b * b - 4 * a * c)) / (2 * a), least_height + 2 * margin_y)
    core_height = snap_up(height - 2 * margin_y, row_height)
    die_height = core_height + 2 * margin_y
    core_width = round((aspect * die_height - 2 * margin_x) / site_width) * site_width
    die_width = core_width + 2 * margin_x
    strips = {}
else:
    # Stack the slices in a column and size the strips beside them
    slice_master = find_master("stq_slice")
    slice_width = slice_master.getWidth() / units
    slice_height = slice_master.getHeight() / units
    channel = float(os.environ["CHANNEL"])
    utilization = float(os.environ["STRIP_UTILIZATION"])
    halo = float(os.environ["HALO"])
    count = macros["stq_slice"][1]
    core_height = snap_up(count * slice_height + (count - 1) * channel, row_height)
    sram_area = macro_area - count * area(slice_master)
    sram_width = max(master.getWidth() / units for name, (master, _) in macros.items() if name != "stq_slice")

    # Split the logic between the strips, with room for port registers and repair buffers
    # beside every slice. Each strip keeps a halo free beside the slices, and the west
    # strip holds the SRAM column with a halo on each side.
    least_logic = float(os.environ["MIN_STRIP_LOGIC"])
    west_share = float(os.environ["WEST_SHARE"])
    logic_width = placed_area / utilization / core_height
    west_width = snap_up(max(west_share * logic_width, least_logic) + sram_width + 3 * halo, site_width)
    east_width = snap_up(max((1.0 - west_share) * logic_width, least_logic) + halo, site_width)
    core_width = west_width + slice_width + east_width
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    strips = {"west_width": west_width, "east_width": east_width}
    print(f"{level}: strips {west_width:.3f} um west and {east_width:.3f} um east of the {slice_width:.3f} um slices")

core_area = core_width * core_height
taps = tap_area(core_width, core_height)
if level == "stq_top":
    strip_area = core_area - count * area(slice_master) - (count - 1) * channel * slice_width
    print(f"{level}: expected strip utilization {(placed_area + sram_area) / strip_area:.1%}")
utilization = (placed_area + macro_area + taps) / core_area
print(f"{level}: outline {die_width:.3f} x {die_height:.3f} um (ratio {die_width / die_height:.4f})")
print(f"{level}: core {core_width:.3f} x {core_height:.3f} um at ({margin_x:.3f}, {margin_y:.3f})")
print(f"{level}: expected utilization {utilization:.1%} with {taps:.0f} um2 of taps and {macro_area:.1f} um2 of macros")

with open(f"{build}/outline.tcl", "w") as handle:
    handle.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
    handle.write(f"set core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}}\n")
with open(f"{build}/outline.json", "w") as handle:
    json.dump({"die": [die_width, die_height], "core": [core_width, core_height], "margin": [margin_x, margin_y], **strips}, handle, indent=1)
