"""Four-state reset check"""
import argparse
import glob
import json
import os
import re
import subprocess
import sys

# Control outputs at the pins, and internal valid and state flops by the last word of their name
OUTPUT_NAMES = {"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "m_axi_awvalid", "m_axi_wvalid",
                "m_axi_bready", "cevt_ready", "ring_out", "scan_out", "desc0_valid", "desc1_valid", "desc2_valid",
                "desc3_valid"}
STATE_WORDS = {"valid", "ready", "state", "busy", "pending", "full", "empty", "count", "active", "done", "request",
               "ack", "head", "tail", "idle", "occupancy"}
TIME_LIMIT = 300

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/stq_top.json")
parser.add_argument("--out", default="build/checks/xstate")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                    help="simulate COPY in place of the RTL file FILE")
arguments = parser.parse_args()


def finish(failures):
    for failure in failures:
        print(f"xstate: {failure}")
    print("xstate: FAIL" if failures else "xstate: PASS")
    sys.exit(1 if failures else 0)


# collect the sources
with open(arguments.design) as handle:
    design = json.load(handle)
files = list(design["files"])
for pair in arguments.replace:
    original, copy = pair.split("=", 1)
    if original not in files:
        finish([f"{original} is not among the design's files"])
    files[files.index(original)] = copy
    print(f"xstate: {original} replaced by {copy}")
files += sorted(glob.glob("rtl/macros/*.sv")) + ["checks/icg_model.v", "checks/xstate_tb.sv"]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    finish([f"missing source {name}" for name in missing])
print(f"xstate: {len(files)} sources, top {design['top']} in xstate_tb")

# compile in Icarus
os.makedirs(arguments.out, exist_ok=True)
program = os.path.join(arguments.out, "xstate.vvp")
dump = os.path.join(arguments.out, "xstate.vcd")
for stale in (program, dump):
    if os.path.exists(stale):
        os.remove(stale)
compile_log = os.path.join(arguments.out, "compile.log")
with open(compile_log, "w") as log:
    result = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "xstate_tb"] + files,
                            stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0:
    with open(compile_log) as log:
        print(log.read()[-3000:])
    finish([f"iverilog stopped with code {result.returncode}, see {compile_log}"])
print("xstate: compiled with iverilog -g2012")

# run the bench
try:
    result = subprocess.run(["vvp", "-n", program, f"+dump={dump}"], capture_output=True, text=True, timeout=TIME_LIMIT)
except subprocess.TimeoutExpired:
    finish([f"the simulation ran past {TIME_LIMIT} s"])
with open(os.path.join(arguments.out, "simulation.log"), "w") as log:
    log.write(result.stdout + result.stderr)
lines = [line for line in result.stdout.splitlines() if line.startswith(("xstate", "XSTATE"))]
for line in lines:
    print(line)
failures = []
if result.returncode != 0:
    failures.append(f"vvp stopped with code {result.returncode}")
if "XSTATE BENCH PASS" not in lines:
    failures.append("the bench did not pass")

# read the snapshots from the dump
if not os.path.isfile(dump):
    finish(failures + ["the simulation wrote no dump"])
names = {}
snapshots = []
scope = []
values = None
recording = False
time = 0
with open(dump) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
        elif words[0].startswith("#"):
            time = int(words[0][1:])
        elif words[0] in ("$dumpvars", "$dumpon"):
            values = {}
            snapshots.append((time, values))
            recording = True
        elif words[0] in ("$dumpoff", "$end"):
            recording = False
        elif recording:
            if words[0][0] in "bB":
                values[words[1]] = words[0][1:]
            else:
                values[words[0][1:]] = words[0][0]
if len(snapshots) != 3:
    finish(failures + [f"the dump holds {len(snapshots)} snapshots, 3 expected"])


def selected(path):
    # Skip the macro models, whose read ports are unknown until their first read.
    parts = path.split(".")
    if parts[1] != "dut" or "u_macro" in parts:
        return False
    name = re.sub(r"\[\d+(:\d+)?\]$", "", parts[-1])
    if len(parts) == 3:
        return name in OUTPUT_NAMES
    words = name.split("_")
    if words[-1] == "next":
        words = words[:-1]
    return words[-1] in STATE_WORDS or name == "enable_latch"


# check the selected signals in every snapshot
watched = sorted({path for paths in names.values() for path in paths if selected(path)})
print(f"xstate: {len(watched)} watched signals in {len(snapshots)} snapshots "
      f"(pins, valid and state flops by name, clock gate latches)")
for label, (time, values) in zip(("release", "walk", "end"), snapshots):
    unknown = []
    for code, paths in names.items():
        value = values.get(code)
        if value is None:
            continue
        for path in paths:
            if path in watched and re.search("[xXzZ]", value):
                unknown.append(f"{path} = {value}")
    print(f"xstate: snapshot {label} at {time / 1000:.3f} ns: {len(unknown)} unknown")
    for entry in sorted(unknown)[:20]:
        print(f"xstate:   {entry}")
    if unknown:
        failures.append(f"{len(unknown)} watched signals unknown at the {label} snapshot")
finish(failures)
