"""Static IR drop per slice instance and for the top"""
import argparse
import csv
import os
import re
import subprocess
import sys

TIME_LIMIT = 1800
UNITS = {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9}

parser = argparse.ArgumentParser()
parser.add_argument("--top-database", required=True)
parser.add_argument("--slice-database", required=True)
parser.add_argument("--bumps", required=True)
parser.add_argument("--top-power", required=True)
parser.add_argument("--slice-power", required=True)
parser.add_argument("--top-sdc", required=True)
parser.add_argument("--slice-sdc", required=True)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--bump-size", type=float, required=True)
parser.add_argument("--pad-width", type=float, required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--out", default="build/checks/ir_instances")
arguments = parser.parse_args()

limit_mv = arguments.supply * arguments.limit_pct * 10
failures = []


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
libraries = os.environ.get("LIBS", "").split()
inputs = [arguments.top_database, arguments.slice_database, arguments.bumps, arguments.top_power,
          arguments.slice_power, arguments.top_sdc, arguments.slice_sdc] + libraries
for path in inputs:
    if not os.path.isfile(path):
        failures.append(f"missing input {path}")
if not libraries:
    failures.append("no Liberty files given (LIBS)")
if failures:
    finish()
try:
    top_power = read_power(arguments.top_power)
    slice_power = read_power(arguments.slice_power)
except ValueError as error:
    failures.append(str(error))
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


def write_list(path, values):
    with open(path, "w") as handle:
        for name, watts in sorted(values.items()):
            handle.write(f"{name}\t{watts * arguments.scale:.9g}\n")


def run_level(level, database, sdc, power, bumps, block_master):
    out = os.path.join(arguments.out, level)
    os.makedirs(out, exist_ok=True)
    power_file = os.path.join(out, "power.tsv")
    write_list(power_file, power)
    environment = dict(os.environ, LEVEL=level, DATABASE=database, SDC=sdc, LIBS=" ".join(libraries),
                       POWER_FILE=power_file, BUMPS=bumps, BUMP_SIZE=str(arguments.bump_size), PAD_WIDTH=str(arguments.pad_width),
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
top = run_level("stq_top", arguments.top_database, arguments.top_sdc, top_list, arguments.bumps, "stq_slice")
inner = run_level("stq_slice", arguments.slice_database, arguments.slice_sdc, slice_power, "", "")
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
for region, net, outer, share, total in rows:
    verdict = "pass" if total <= limit_mv else "FAIL"
    print(f"ir_instances: {region:<9} {net:<5} {outer:>13.2f} {share:>16.2f} {total:>11.2f}  {verdict}")
    if total > limit_mv:
        failures.append(f"{region} {net}: {total:.2f} mV over {limit_mv:.1f} mV")
finish()
