"""Flat timing across the hierarchy"""
import argparse
import os
import re
import subprocess
import sys

TIME_LIMIT = 1800

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-spef", required=True, help="path, with {corner} for the corner's name")
parser.add_argument("--slice-spef", required=True, help="path, with {corner} for the corner's name")
parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
parser.add_argument("--corner", action="append", required=True, metavar="NAME",
                    help="a corner whose Liberty files stand in the variable LIBS_NAME")
parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
parser.add_argument("--copies", type=int, default=4)
parser.add_argument("--out", default="build/checks/flat_timing")
arguments = parser.parse_args()

failures = []
os.makedirs(arguments.out, exist_ok=True)

# check the inputs of every session
sessions = []
for corner in arguments.corner:
    libraries = os.environ.get(f"LIBS_{corner}", "").split()
    if not libraries:
        failures.append(f"no Liberty files for corner {corner} (LIBS_{corner} is empty)")
    top_spef = arguments.top_spef.replace("{corner}", corner)
    slice_spef = arguments.slice_spef.replace("{corner}", corner)
    for pair in arguments.mode:
        mode, sdc = pair.split("=", 1)
        sessions.append((mode, corner, sdc, libraries, top_spef, slice_spef))
needed = {arguments.top_netlist, arguments.slice_netlist}
for mode, corner, sdc, libraries, top_spef, slice_spef in sessions:
    needed.update([sdc, top_spef, slice_spef] + libraries)
for path in sorted(needed):
    if not os.path.isfile(path):
        failures.append(f"missing input {path}")
print(f"flat_timing: top {arguments.top_netlist}, slice {arguments.slice_netlist}, "
      f"{len(sessions)} sessions, {arguments.clocks} clocks")
if failures:
    for failure in failures:
        print(f"flat_timing: {failure}")
    print("flat_timing: FAIL")
    sys.exit(1)

# run one sta session for each mode and corner
results = []
for mode, corner, sdc, libraries, top_spef, slice_spef in sessions:
    print(f"flat_timing: {mode} {corner}: {sdc}, {top_spef}, {slice_spef}", flush=True)
    environment = dict(os.environ, MODE=mode, CORNER=corner, SDC=sdc, LIBS=" ".join(libraries), TOP="stq_top",
                       SLICE="stq_slice", SLICE_COPIES=str(arguments.copies), TOP_NETLIST=arguments.top_netlist,
                       SLICE_NETLIST=arguments.slice_netlist, TOP_SPEF=top_spef, SLICE_SPEF=slice_spef,
                       CLOCKS=arguments.clocks, OUT_DIR=arguments.out)
    log_path = os.path.join(arguments.out, f"{mode}_{corner}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit", "checks/flat_timing.tcl"],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        failures.append(f"{mode} {corner}: sta ran past {TIME_LIMIT} s")
        continue
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("flat_timing:") and "read " not in line:
            print(line)
    found = re.search(r"setup WNS (\S+) ps, hold WNS (\S+) ps", text)
    if result.returncode != 0 or not found or re.search(r"^Error", text, re.MULTILINE):
        failures.append(f"{mode} {corner}: sta stopped (code {result.returncode}), see {log_path}")
        continue
    setup, hold = float(found.group(1)), float(found.group(2))
    results.append((mode, corner, setup, hold))
    if setup < 0:
        failures.append(f"{mode} {corner}: setup slack {setup:.1f} ps")
    if hold < 0:
        failures.append(f"{mode} {corner}: hold slack {hold:.1f} ps")

# summarize
print("flat_timing: mode  corner  setup WNS (ps)  hold WNS (ps)")
for mode, corner, setup, hold in results:
    print(f"flat_timing: {mode:<5} {corner:<7} {setup:>14.1f} {hold:>14.1f}")
for failure in failures:
    print(f"flat_timing: {failure}")
print("flat_timing: FAIL" if failures else "flat_timing: PASS")
sys.exit(1 if failures else 0)
