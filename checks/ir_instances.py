"""Static IR drop per slice instance and for the top"""
import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib

TIME_LIMIT = 1800
UNITS = {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9}

parser = argparse.ArgumentParser()
parser.add_argument("--top-database", required=True)
parser.add_argument("--slice-database", required=True)
parser.add_argument("--bumps", required=True)
parser.add_argument("--top-power", required=True)
parser.add_argument("--slice-power", required=True)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--bump-size", type=float, required=True)
parser.add_argument("--pad-width", type=float, required=True)
parser.add_argument("--top-config", required=True, help="the top's sign-off configuration, for [power] macro_mw")
parser.add_argument("--slice-config", required=True, help="the slice's sign-off configuration, for [power] macro_mw")
parser.add_argument("--slice-sources", required=True,
                    help="[power.sources] table of the top's M7 crossings with the slice's M6 supply pins")
parser.add_argument("--slice-feed-size", type=float, required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--out", default="build/checks/ir_instances")
arguments = parser.parse_args()

limit_mv = arguments.supply * arguments.limit_pct * 10
failures = []

# drop the last run's summary, so that a run that stops early leaves none
os.makedirs(arguments.out, exist_ok=True)
if os.path.exists(os.path.join(arguments.out, "summary.tsv")):
    os.remove(os.path.join(arguments.out, "summary.tsv"))


def finish():
    for failure in failures:
        print(f"ir_instances: {failure}")
    print("ir_instances: FAIL" if failures else "ir_instances: PASS")
    sys.exit(1 if failures else 0)


def read_power(path):
    # Take the instance column and the one total power column, in the unit that its header names.
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} is empty")
    header = [cell.strip().lower() for cell in rows[0]]
    names = [index for index, cell in enumerate(header) if cell in ("instance", "inst", "name", "cell_instance")]
    powers = []
    for index, cell in enumerate(header):
        found = re.fullmatch(r"(?:total_?)?(?:power)?[ _(\[]*(w|mw|uw|nw)?[)\]]*", cell)
        if found and ("total" in cell or "power" in cell):
            powers.append((index, UNITS[found.group(1) or "w"], "total" in cell))
    if len(powers) > 1:
        powers = [power for power in powers if power[2]]
    if len(names) != 1 or len(powers) != 1:
        raise ValueError(f"{path}: no single instance and total power column in the header {rows[0]}")
    name_column = names[0]
    power_column, unit, _ = powers[0]
    values = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row or all(not cell.strip() for cell in row):
            continue
        try:
            values[row[name_column].strip()] = float(row[power_column]) * unit
        except (IndexError, ValueError):
            raise ValueError(f"{path} line {number} could not be read: {row}")
    print(f"ir_instances: {path}: {len(values)} instances, column '{rows[0][power_column]}', "
          f"{sum(values.values()) * 1e3:.3f} mW")
    return values


# read the inputs
kit_rc = os.path.join(os.environ.get("KIT", ""), "setRC.tcl")
inputs = [arguments.top_database, arguments.slice_database, arguments.bumps, arguments.top_power,
          arguments.slice_power, arguments.slice_sources, kit_rc]
for path in inputs:
    if not os.path.isfile(path):
        failures.append(f"missing input {path}")
if failures:
    finish()
try:
    top_power = read_power(arguments.top_power)
    slice_power = read_power(arguments.slice_power)
except ValueError as error:
    failures.append(str(error))
    finish()


# Add the sign-off configuration's macro_mw to each instance of that macro, since the
# power list holds only the macro model's own power and every SRAM must carry at least
# the specification's figure
def add_macro_power(values, list_path, config_path):
    try:
        with open(config_path, "rb") as handle:
            extra = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        failures.append(f"{config_path} could not be read: {error}")
        return
    with open(list_path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    header = [cell.strip().lower() for cell in rows[0]]
    if "instance" not in header or "cell" not in header:
        failures.append(f"{list_path} has no instance and cell columns for macro_mw")
        return
    masters = {row[header.index("instance")]: row[header.index("cell")] for row in rows[1:] if row}
    for master, milliwatts in extra.items():
        names = [name for name, cell in masters.items() if cell == master and name in values]
        if not names:
            failures.append(f"{config_path} gives macro_mw to {master}, which has no instance in {list_path}")
            continue
        for name in names:
            values[name] += milliwatts * 1e-3
        print(f"ir_instances: {len(names)} x {master} given {milliwatts} mW more from {config_path}")


add_macro_power(top_power, arguments.top_power, arguments.top_config)
add_macro_power(slice_power, arguments.slice_power, arguments.slice_config)
if failures:
    finish()

# split the top's list into its own instances and the slice copies
copy_pattern = re.compile(r"^(u_slice\d+)(?:/(.*))?$")
own = {}
copies = {}
for name, watts in top_power.items():
    found = copy_pattern.match(name)
    if found:
        copies.setdefault(found.group(1), 0.0)
        copies[found.group(1)] += watts
    else:
        own[name] = watts

# Strip a leading copy name from the slice's list, which may come from a run of the top.
prefixes = {name.split("/", 1)[0] for name in slice_power if copy_pattern.match(name.split("/", 1)[0])}
if len(prefixes) == 1 and all("/" in name for name in slice_power):
    slice_power = {name.split("/", 1)[1]: watts for name, watts in slice_power.items()}
slice_total = sum(slice_power.values())
if slice_total <= 0:
    failures.append(f"{arguments.slice_power} gives the slice no power")
    finish()


# Spread each bump's feed points along its M9 strap under the pad, as the straps on M9
# run north to south.
top_feeds = {"VDD": [], "VSS": []}
steps = int(arguments.pad_width / arguments.bump_size)
with open(arguments.bumps) as handle:
    rows = list(csv.reader(handle, delimiter="\t"))
if not rows or rows[0] != ["net", "layer", "x_um", "y_um"]:
    failures.append(f"unexpected header in {arguments.bumps}: {rows[0] if rows else 'none'}")
    finish()
for number, row in enumerate(rows[1:], start=2):
    try:
        net, layer, x, y = row[0], row[1], float(row[2]), float(row[3])
    except (IndexError, ValueError):
        failures.append(f"{arguments.bumps} line {number} could not be read: {row}")
        finish()
    if net not in top_feeds or layer != "M9":
        failures.append(f"{arguments.bumps} line {number} names {net} on {layer}, not VDD or VSS on M9")
        finish()
    for step in range(steps):
        top_feeds[net].append((x, y + (step - (steps - 1) / 2.0) * arguments.bump_size))

# Feed the slice where the top's M7 straps cross its M6 supply pins, as it is fed in the
# top, rather than along the whole length of those pins.
try:
    with open(arguments.slice_sources, "rb") as handle:
        table = tomllib.load(handle)["power"]["sources"]
    slice_feeds = {net: [(float(x), float(y)) for layer, x, y in table[net]] for net in ("VDD", "VSS")}
except (KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
    failures.append(f"{arguments.slice_sources} gives no VDD and VSS crossings: {error}")
    finish()
for level, feeds in (("stq_top", top_feeds), ("stq_slice", slice_feeds)):
    for net, points in feeds.items():
        if not points:
            failures.append(f"{level}: no feed point for {net}")
if failures:
    finish()


def write_list(path, values):
    with open(path, "w") as handle:
        for name, watts in sorted(values.items()):
            handle.write(f"{name}\t{watts * arguments.scale:.9g}\n")


def write_feeds(out, feeds, size):
    for net, points in feeds.items():
        volts = arguments.supply if net == "VDD" else 0.0
        with open(os.path.join(out, f"{net}.sources.csv"), "w") as handle:
            for x, y in points:
                handle.write(f"{x:.3f},{y:.3f},{size:g},{volts:g}\n")


def run_level(level, database, power, feeds, feed_size, block_master):
    out = os.path.join(arguments.out, level)
    os.makedirs(out, exist_ok=True)
    power_file = os.path.join(out, "power.tsv")
    write_list(power_file, power)
    write_feeds(out, feeds, feed_size)
    environment = dict(os.environ, LEVEL=level, DATABASE=database, POWER_FILE=power_file, FEED_DIR=out,
                       SUPPLY=str(arguments.supply), BLOCK_MASTER=block_master, OUT_DIR=out)
    log_path = os.path.join(out, "ir.log")
    print(f"ir_instances: {level}: analyze_power_grid on {database}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                     "checks/ir_level.tcl"], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        failures.append(f"{level}: openroad ran past {TIME_LIMIT} s")
        return None
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("ir_level:") or "Worstcase IR drop" in line or "PSM-" in line and "WARNING" in line:
            print(f"ir_instances: {level}: {line}")
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.MULTILINE):
        failures.append(f"{level}: openroad stopped (code {result.returncode}), see {log_path}")
        return None
    voltages = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(out, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            failures.append(f"{level}: no voltage file for {net}")
            return None
        with open(path) as handle:
            reader = csv.DictReader(handle)
            voltages[net] = [(row["Instance"], float(row["X location"]), float(row["Y location"]),
                              float(row["Voltage"])) for row in reader]
        if not voltages[net]:
            failures.append(f"{level}: the voltage file for {net} is empty")
            return None
    blocks = []
    with open(os.path.join(out, "blocks.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            blocks.append((row["instance"], float(row["x_min_um"]), float(row["y_min_um"]),
                           float(row["x_max_um"]), float(row["y_max_um"])))
    return voltages, blocks


# Give each slice copy in the top the power of its own rows, else that of the slice's list.
top_list = dict(own)
blocks_power = {}
for index in range(4):
    name = f"u_slice{index}"
    blocks_power[name] = copies.get(name, 0.0) if copies.get(name, 0.0) > 0 else slice_total
    source = arguments.top_power if copies.get(name, 0.0) > 0 else arguments.slice_power
    print(f"ir_instances: {name}: {blocks_power[name] * 1e3:.3f} mW from {source}")
    top_list[name] = blocks_power[name]

# analyze both levels
top = run_level("stq_top", arguments.top_database, top_list, top_feeds, arguments.bump_size, "stq_slice")
inner = run_level("stq_slice", arguments.slice_database, slice_power, slice_feeds, arguments.slice_feed_size, "")
if top is None or inner is None:
    finish()
top_voltages, blocks = top
inner_voltages, _ = inner
if sorted(block[0] for block in blocks) != sorted(blocks_power):
    failures.append(f"the top's slice instances {[block[0] for block in blocks]} differ from {sorted(blocks_power)}")
    finish()


def drop(net, volts):
    return (arguments.supply - volts if net == "VDD" else volts) * 1e3


# Split the top's drops by slice outline. A slice's own drop is scaled to its copy's
# power, because the slice's grid is linear and the copies share one layout.
rows = []
for net in ("VDD", "VSS"):
    worst_inner = max(drop(net, volts) for _, _, _, volts in inner_voltages[net])
    regions = {block[0]: 0.0 for block in blocks}
    regions["top"] = 0.0
    for name, x, y, volts in top_voltages[net]:
        region = "top"
        for block, x_min, y_min, x_max, y_max in blocks:
            if x_min <= x <= x_max and y_min <= y <= y_max:
                region = block
        regions[region] = max(regions[region], drop(net, volts))
    for block, *_ in sorted(blocks):
        share = worst_inner * blocks_power[block] / slice_total
        rows.append((block, net, regions[block], share, regions[block] + share))
    rows.append(("top", net, regions["top"], 0.0, regions["top"]))

# report against the limit
print(f"ir_instances: power scaled by {arguments.scale}, limit {arguments.limit_pct}% of {arguments.supply} V "
      f"= {limit_mv:.1f} mV per rail")
print("ir_instances: region    rail  top grid (mV)  slice grid (mV)  total (mV)")
with open(os.path.join(arguments.out, "summary.tsv"), "w") as summary:
    summary.write("region\trail\ttop_grid_mv\tslice_grid_mv\ttotal_mv\tlimit_mv\tverdict\n")
    for region, net, outer, share, total in rows:
        verdict = "pass" if total <= limit_mv else "FAIL"
        print(f"ir_instances: {region:<9} {net:<5} {outer:>13.2f} {share:>16.2f} {total:>11.2f}  {verdict}")
        summary.write(f"{region}\t{net}\t{outer:.3f}\t{share:.3f}\t{total:.3f}\t{limit_mv:.1f}\t{verdict}\n")
        if total > limit_mv:
            failures.append(f"{region} {net}: {total:.2f} mV over {limit_mv:.1f} mV")
finish()
