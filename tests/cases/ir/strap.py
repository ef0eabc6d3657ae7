"""Strap test of the IR check's grid model"""
import argparse
import csv
import os
import re
import subprocess
import sys

CELL_WIDTH_UM = 0.162
TOLERANCE = 0.02
TIME_LIMIT = 600

parser = argparse.ArgumentParser()
parser.add_argument("--feed", choices=("both", "west"), required=True)
parser.add_argument("--expect", choices=("both", "west"))
parser.add_argument("--cells", type=int, default=40)
parser.add_argument("--power", type=float, default=7e-6, help="watts per inverter")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
expect = arguments.expect or arguments.feed
here = os.path.dirname(os.path.abspath(__file__))
kit = os.environ.get("KIT", "")
os.makedirs(arguments.out, exist_ok=True)


def fail(message):
    print(f"strap: {message}")
    print("strap: FAIL")
    sys.exit(1)


def openroad(script, log_name, **settings):
    log_path = os.path.join(arguments.out, log_name)
    environment = dict(os.environ, **settings)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {TIME_LIMIT} s on {script}")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.MULTILINE):
        fail(f"openroad stopped (code {result.returncode}) on {script}, see {log_path}")
    for line in text.splitlines():
        if line.startswith(("strap:", "ir_level:")) or "Worstcase IR drop" in line:
            print(f"strap: {line}" if not line.startswith("strap:") else line)


# take the M1 resistance per micron from the kit's RC file
rc_path = os.path.join(kit, "setRC.tcl")
if not os.path.isfile(rc_path):
    fail(f"missing {rc_path}")
with open(rc_path) as handle:
    found = re.search(r"^set_layer_rc -layer M1 -resistance (\S+)", handle.read(), re.MULTILINE)
if not found:
    fail(f"{rc_path} gives no M1 resistance")
ohms_per_um = float(found.group(1)) * 1e3

# Work out the drop by hand. The loads sit at the cell centres, so a rail fed at both
# ends drops I R / 8 at its middle and one fed at its west end drops I R / 2 at its east end.
length = arguments.cells * CELL_WIDTH_UM
resistance = ohms_per_um * length
current = arguments.cells * arguments.power / arguments.supply
expected_mv = current * resistance / (8 if expect == "both" else 2) * 1e3
print(f"strap: {arguments.cells} inverters of {arguments.power * 1e6:g} uW on M1 rails {length:.3f} um long, "
      f"{resistance:.2f} ohm, {current * 1e6:.1f} uA in all")
print(f"strap: by hand, fed at {'both ends' if expect == 'both' else 'the west end'}: {expected_mv:.3f} mV per rail")

# build the case and run the check's model on it
openroad(os.path.join(here, "strap.tcl"), "build.log", OUT_DIR=arguments.out, CELLS=str(arguments.cells),
         FEED=arguments.feed)
power_file = os.path.join(arguments.out, "power.tsv")
with open(power_file, "w") as handle:
    for index in range(arguments.cells):
        handle.write(f"u_inv{index}\t{arguments.power:.9g}\n")
level_script = os.path.join(here, "..", "..", "..", "checks", "ir_level.tcl")
openroad(os.path.abspath(level_script), "ir.log", LEVEL="strap", DATABASE=os.path.join(arguments.out, "strap.odb"),
         POWER_FILE=power_file, FEED_DIR="", SUPPLY=str(arguments.supply),
         BLOCK_MASTER="", OUT_DIR=arguments.out)

# compare the solved worst drop of each rail with the hand figure
failures = 0
for net in ("VDD", "VSS"):
    path = os.path.join(arguments.out, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no voltage file for {net}")
    with open(path) as handle:
        volts = [float(row["Voltage"]) for row in csv.DictReader(handle)]
    if len(volts) != arguments.cells:
        fail(f"{path} holds {len(volts)} terminals, not {arguments.cells}")
    worst_mv = max((arguments.supply - value if net == "VDD" else value) * 1e3 for value in volts)
    error = worst_mv / expected_mv - 1
    verdict = "matches" if abs(error) <= TOLERANCE else "differs"
    print(f"strap: {net}: model {worst_mv:.3f} mV, hand {expected_mv:.3f} mV, {error * 100:+.2f}%, "
          f"{verdict} within {TOLERANCE * 100:.0f}%")
    failures += verdict != "matches"
print("strap: FAIL" if failures else "strap: PASS")
sys.exit(1 if failures else 0)
