"""IR drop maps"""
import argparse
import csv
import os
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True, help="output folder of checks/ir_instances.py")
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--bin", type=float, default=1.0, help="side in um of the square that one map cell covers")
parser.add_argument("--top-pixels", type=int, default=2, help="pixels per map cell for the top")
parser.add_argument("--slice-pixels", type=int, default=3, help="pixels per map cell for a slice instance")
arguments = parser.parse_args()

BACKGROUND = (235, 235, 235)
OUTLINE = (90, 90, 90)
OVER = (255, 0, 255)
STOPS = [(0.0, (20, 30, 140)), (0.25, (0, 150, 220)), (0.5, (40, 180, 70)), (0.75, (240, 210, 0)), (1.0, (210, 20, 20))]
BAR_HEIGHT = 12
TICK_HEIGHT = 4
TEXT_SCALE = 2
PAD = 4

# 5 x 8 glyphs for the titles and scale labels, rows joined by "/"
FONT = {
    " ": "...../...../...../...../...../...../...../.....",
    ".": "...../...../...../...../...../.##../.##../.....",
    ",": "...../...../...../...../...../.##../..#../.#...",
    "-": "...../...../...../.###./...../...../...../.....",
    "_": "...../...../...../...../...../...../...../#####",
    "(": "...#./..#../.#.../.#.../.#.../..#../...#./.....",
    ")": ".#.../..#../...#./...#./...#./..#../.#.../.....",
    "[": ".###./.#.../.#.../.#.../.#.../.#.../.###./.....",
    "]": ".###./...#./...#./...#./...#./...#./.###./.....",
    ":": "...../.##../.##../...../.##../.##../...../.....",
    "%": "##.../##..#/...#./..#../.#.../#..##/...##/.....",
    "/": "....#/....#/...#./..#../.#.../#..../#..../.....",
    "?": ".###./#...#/....#/...#./..#../...../..#../.....",
    "0": ".###./#...#/#..##/#.#.#/##..#/#...#/.###./.....",
    "1": "..#../.##../..#../..#../..#../..#../.###./.....",
    "2": ".###./#...#/....#/...#./..#../.#.../#####/.....",
    "3": "####./....#/....#/.###./....#/....#/####./.....",
    "4": "...#./..##./.#.#./#..#./#####/...#./...#./.....",
    "5": "#####/#..../####./....#/....#/#...#/.###./.....",
    "6": "..##./.#.../#..../####./#...#/#...#/.###./.....",
    "7": "#####/....#/...#./..#../.#.../.#.../.#.../.....",
    "8": ".###./#...#/#...#/.###./#...#/#...#/.###./.....",
    "9": ".###./#...#/#...#/.####/....#/...#./.##../.....",
    "A": ".###./#...#/#...#/#####/#...#/#...#/#...#/.....",
    "B": "####./#...#/#...#/####./#...#/#...#/####./.....",
    "C": ".###./#...#/#..../#..../#..../#...#/.###./.....",
    "D": "####./#...#/#...#/#...#/#...#/#...#/####./.....",
    "E": "#####/#..../#..../####./#..../#..../#####/.....",
    "F": "#####/#..../#..../####./#..../#..../#..../.....",
    "G": ".###./#...#/#..../#.###/#...#/#...#/.####/.....",
    "H": "#...#/#...#/#...#/#####/#...#/#...#/#...#/.....",
    "I": ".###./..#../..#../..#../..#../..#../.###./.....",
    "J": "..###/...#./...#./...#./...#./#..#./.##../.....",
    "K": "#...#/#..#./#.#../##.../#.#../#..#./#...#/.....",
    "L": "#..../#..../#..../#..../#..../#..../#####/.....",
    "M": "#...#/##.##/#.#.#/#.#.#/#...#/#...#/#...#/.....",
    "N": "#...#/#...#/##..#/#.#.#/#..##/#...#/#...#/.....",
    "O": ".###./#...#/#...#/#...#/#...#/#...#/.###./.....",
    "P": "####./#...#/#...#/####./#..../#..../#..../.....",
    "Q": ".###./#...#/#...#/#...#/#.#.#/#..#./.##.#/.....",
    "R": "####./#...#/#...#/####./#.#../#..#./#...#/.....",
    "S": ".####/#..../#..../.###./....#/....#/####./.....",
    "T": "#####/..#../..#../..#../..#../..#../..#../.....",
    "U": "#...#/#...#/#...#/#...#/#...#/#...#/.###./.....",
    "V": "#...#/#...#/#...#/.#.#./.#.#./..#../..#../.....",
    "W": "#...#/#...#/#...#/#.#.#/#.#.#/#.#.#/.#.#./.....",
    "X": "#...#/#...#/.#.#./..#../.#.#./#...#/#...#/.....",
    "Y": "#...#/#...#/.#.#./..#../..#../..#../..#../.....",
    "Z": "#####/....#/...#./..#../.#.../#..../#####/.....",
    "a": "...../...../.###./....#/.####/#...#/.####/.....",
    "b": "#..../#..../#.##./##..#/#...#/#...#/####./.....",
    "c": "...../...../.###./#..../#..../#...#/.###./.....",
    "d": "....#/....#/.##.#/#..##/#...#/#...#/.####/.....",
    "e": "...../...../.###./#...#/#####/#..../.###./.....",
    "f": "..##./.#..#/.#.../###../.#.../.#.../.#.../.....",
    "g": "...../...../.####/#...#/#...#/.####/....#/.###.",
    "h": "#..../#..../#.##./##..#/#...#/#...#/#...#/.....",
    "i": "..#../...../.##../..#../..#../..#../.###./.....",
    "j": "...#./...../..##./...#./...#./...#./#..#./.##..",
    "k": "#..../#..../#..#./#.#../##.../#.#../#..#./.....",
    "l": ".##../..#../..#../..#../..#../..#../.###./.....",
    "m": "...../...../##.#./#.#.#/#.#.#/#...#/#...#/.....",
    "n": "...../...../#.##./##..#/#...#/#...#/#...#/.....",
    "o": "...../...../.###./#...#/#...#/#...#/.###./.....",
    "p": "...../...../####./#...#/#...#/####./#..../#....",
    "q": "...../...../.####/#...#/#...#/.####/....#/....#",
    "r": "...../...../#.##./##..#/#..../#..../#..../.....",
    "s": "...../...../.###./#..../.###./....#/####./.....",
    "t": ".#.../.#.../###../.#.../.#.../.#..#/..##./.....",
    "u": "...../...../#...#/#...#/#...#/#..##/.##.#/.....",
    "v": "...../...../#...#/#...#/#...#/.#.#./..#../.....",
    "w": "...../...../#...#/#...#/#.#.#/#.#.#/.#.#./.....",
    "x": "...../...../#...#/.#.#./..#../.#.#./#...#/.....",
    "y": "...../...../#...#/#...#/#...#/.####/....#/.###.",
    "z": "...../...../#####/...#./..#../.#.../#####/.....",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 8
TEXT = (20, 20, 20)
WHITE = (255, 255, 255)


def fail(message):
    print(f"ir_map: {message}")
    print("ir_map: FAIL")
    sys.exit(1)


def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"missing {path}; run make check-ir-instances first")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_voltages(path, net):
    if not os.path.isfile(path):
        fail(f"missing {path}; run make check-ir-instances first")
    points = []
    with open(path) as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            try:
                volts = float(row["Voltage"])
                drop = (arguments.supply - volts if net == "VDD" else volts) * 1e3
                points.append((float(row["X location"]), float(row["Y location"]), drop))
            except (KeyError, TypeError, ValueError):
                fail(f"{path} line {number} could not be read")
    if not points:
        fail(f"{path} holds no voltages")
    return points


def colour(drop, low, high, limit):
    if drop > limit:
        return OVER
    fraction = min(1.0, max(0.0, (drop - low) / (high - low))) if high > low else 0.0
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    return os.path.getsize(path)


def draw(path, box, pixels_per_cell, points, limit, outlines, title):
    # Give each map cell the worst drop of the terminals in it, north up, coloured from the
    # picture's least drop to its worst, and add that scale as a bar at the foot.
    x_min, y_min, x_max, y_max = box
    columns = max(1, int(round((x_max - x_min) / arguments.bin)))
    rows = max(1, int(round((y_max - y_min) / arguments.bin)))
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(columns - 1, max(0, int((x - x_min) / arguments.bin)))
        row = min(rows - 1, max(0, int((y_max - y) / arguments.bin)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    values = [value for line in worst for value in line if value is not None]
    low, high = min(values), max(values)
    cells = [[BACKGROUND if value is None else colour(value, low, high, limit) for value in line] for line in worst]
    for left, bottom, right, top in outlines:
        first, last = [min(columns - 1, max(0, int((value - x_min) / arguments.bin))) for value in (left, right)]
        upper, lower = [min(rows - 1, max(0, int((y_max - value) / arguments.bin))) for value in (top, bottom)]
        for column in range(first, last + 1):
            cells[upper][column] = OUTLINE
            cells[lower][column] = OUTLINE
        for row in range(upper, lower + 1):
            cells[row][first] = OUTLINE
            cells[row][last] = OUTLINE
    width = columns * pixels_per_cell
    pixels = [[rgb for rgb in line for _ in range(pixels_per_cell)] for line in cells for _ in range(pixels_per_cell)]
    pixels.append([WHITE] * width)
    bar = [colour(low + (high - low) * column / max(1, width - 1), low, high, limit) for column in range(width)]
    pixels.extend([list(bar) for _ in range(BAR_HEIGHT)])

    # put the title above the map, falling back to smaller text where it does not fit
    for text, scale in [(title, TEXT_SCALE), (title.split(" (")[0], TEXT_SCALE), (title, 1), (title.split(" (")[0], 1)]:
        if text_width(text, scale) <= width - 2 * PAD:
            break
    band = blank(width, GLYPH_HEIGHT * scale + 2 * PAD)
    write(band, text, PAD, PAD, scale)
    pixels[:0] = band

    # tick the scale at its ends, its midpoint and the limit, labelled in mV
    values = [low, (low + high) / 2, high] if high > low else [high]
    if low <= limit <= high:
        values.append(limit)
    scale = TEXT_SCALE if text_width("00.00 mV", TEXT_SCALE) * len(values) <= width else 1
    line = GLYPH_HEIGHT * scale + 2
    ticks = blank(width, TICK_HEIGHT)
    labels = blank(width, 2 * line + PAD)
    taken = [[], []]
    for value in sorted(values):
        column = min(width - 1, round((value - low) / (high - low) * (width - 1))) if high > low else 0
        for row in ticks:
            row[column] = TEXT
        text = f"{value:.1f} mV limit" if value == limit else f"{value:.2f} mV"
        size = text_width(text, scale)
        left = min(max(1, column - size // 2), width - size - 1)
        level = 0 if all(left > right + 2 * scale for right in taken[0]) else 1
        taken[level].append(left + size)
        write(labels, text, left, 1 + level * line, scale)
    if not taken[1]:
        labels = labels[:line + PAD]
    pixels.extend(ticks)
    pixels.extend(labels)
    return write_png(path, pixels), width, len(pixels), low


def blank(width, height):
    return [[WHITE] * width for _ in range(height)]


def text_width(text, scale):
    return len(text) * (GLYPH_WIDTH + 1) * scale - scale


def write(pixels, text, left, top, scale):
    # Draw characters without a glyph as "?"
    for index, character in enumerate(text):
        rows = FONT.get(character, FONT["?"]).split("/")
        x = left + index * (GLYPH_WIDTH + 1) * scale
        for row_index, row in enumerate(rows):
            for column_index, mark in enumerate(row):
                if mark != "#":
                    continue
                for dy in range(scale):
                    for dx in range(scale):
                        y, column = top + row_index * scale + dy, x + column_index * scale + dx
                        if 0 <= y < len(pixels) and 0 <= column < len(pixels[y]):
                            pixels[y][column] = TEXT


def place(x, y, block, inner_width, inner_height):
    # Map a point of the slice's own frame into the copy's outline in the top.
    orient = block["orient"]
    x_min, y_min = float(block["x_min_um"]), float(block["y_min_um"])
    if orient == "R0":
        return x_min + x, y_min + y
    if orient == "MX":
        return x_min + x, y_min + inner_height - y
    if orient == "MY":
        return x_min + inner_width - x, y_min + y
    if orient == "R180":
        return x_min + inner_width - x, y_min + inner_height - y
    fail(f"{block['instance']} has orientation {orient}, which the map does not place")


# read the check's results
summary = {(row["region"], row["rail"]): row for row in read_tsv(os.path.join(arguments.results, "summary.tsv"))}
blocks = read_tsv(os.path.join(arguments.results, "stq_top", "blocks.tsv"))
if not blocks or any("orient" not in block for block in blocks):
    fail("blocks.tsv lists no slice instance or no orientation; run make check-ir-instances first")
limit = {float(row["limit_mv"]) for row in summary.values()}
if len(limit) != 1:
    fail(f"summary.tsv names more than one limit: {sorted(limit)}")
limit = limit.pop()
os.makedirs(arguments.out, exist_ok=True)
print(f"ir_map: {arguments.run}: maps from {arguments.results}, each scaled from its least to its worst drop, "
      f"magenta above {limit:.1f} mV")

# draw the top's own grid and each slice copy, per rail
table = []
for net in ("VDD", "VSS"):
    top_points = read_voltages(os.path.join(arguments.results, "stq_top", f"{net}.voltage.csv"), net)
    inner_points = read_voltages(os.path.join(arguments.results, "stq_slice", f"{net}.voltage.csv"), net)
    outlines = [(float(block["x_min_um"]), float(block["y_min_um"]), float(block["x_max_um"]), float(block["y_max_um"]))
                for block in blocks]

    def region_of(x, y):
        found = "top"
        for block, (left, bottom, right, top) in zip(blocks, outlines):
            if left <= x <= right and bottom <= y <= top:
                found = block["instance"]
        return found

    regions = {}
    for x, y, drop in top_points:
        regions.setdefault(region_of(x, y), []).append((x, y, drop))
    own = regions.get("top", [])
    if not own:
        fail(f"no terminal of the top's own cells in {net}")
    die = (0.0, 0.0, max([x for x, _, _ in top_points] + [outline[2] for outline in outlines]),
           max([y for _, y, _ in top_points] + [outline[3] for outline in outlines]))
    path = os.path.join(arguments.out, f"stq_top_{net}.png")
    size, width, height, low = draw(path, die, arguments.top_pixels, own, limit, outlines,
                                   f"stq_top {net} IR drop ({arguments.run})")
    worst = max(drop for _, _, drop in own)
    table.append(("top", net, low, worst, os.path.basename(path), size, width, height))

    inner_worst = max(drop for _, _, drop in inner_points)
    for block, (left, bottom, right, top) in zip(blocks, outlines):
        name = block["instance"]
        row = summary.get((name, net))
        if row is None:
            fail(f"summary.tsv has no row for {name} {net}")
        offset = max((drop for _, _, drop in regions.get(name, [])), default=None)
        if offset is None:
            fail(f"no terminal of {name} in the top's {net} voltages")
        ratio = float(row["slice_grid_mv"]) / inner_worst if inner_worst > 0 else 0.0
        points = [place(x, y, block, right - left, top - bottom) + (offset + drop * ratio,) for x, y, drop in inner_points]
        path = os.path.join(arguments.out, f"{name}_{net}.png")
        size, width, height, low = draw(path, (left, bottom, right, top), arguments.slice_pixels, points, limit, [],
                                       f"{name} {net} IR drop ({arguments.run})")
        table.append((name, net, low, max(drop for _, _, drop in points), os.path.basename(path), size, width, height))

# compare each picture's worst with the check's summary
mismatches = []
for region, net, _, worst, *_ in table:
    expected = float(summary[(region, net)]["total_mv"])
    if abs(worst - expected) > 0.01:
        mismatches.append(f"{region} {net}: the map's worst {worst:.3f} mV differs from the check's {expected:.3f} mV")
if mismatches:
    for line in mismatches:
        print(f"ir_map: {line}")
    fail("the maps do not match the check's summary")

# keep each picture small enough for the documents
large = [f"{picture} is {size // 1024} kB" for _, _, _, _, picture, size, _, _ in table if size > 200 * 1024]
if large:
    fail(f"{', '.join(large)}, more than 200 kB")

# write the table of worst drops against the limit
order = {"VDD": 0, "VSS": 1}
table.sort(key=lambda entry: (order[entry[1]], entry[0] != "top", entry[0]))
with open(os.path.join(arguments.out, "worst.tsv"), "w") as handle:
    handle.write(f"# Written by checks/ir_map.py from the results of run {arguments.run}\n")
    handle.write("region\trail\tworst_mv\tlimit_mv\tmargin_mv\tpercent_of_supply\tverdict\tpicture\tscale_from_mv\n")
    for region, net, low, worst, picture, size, width, height in table:
        verdict = "pass" if worst <= limit else "FAIL"
        handle.write(f"{region}\t{net}\t{worst:.2f}\t{limit:.1f}\t{limit - worst:.2f}\t"
                     f"{worst / (arguments.supply * 10):.2f}\t{verdict}\t{picture}\t{low:.2f}\n")
        print(f"ir_map: {region:<9} {net:<4} worst {worst:6.2f} mV of {limit:.1f}  {verdict:<4}  "
              f"{picture} ({width} x {height} px, {size // 1024} kB, scale {low:.2f} to {worst:.2f} mV)")
print(f"ir_map: {len(table)} maps and worst.tsv in {arguments.out}")
