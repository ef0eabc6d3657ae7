"""Scan shift through every chain"""
import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys

from cell_models import write_cell_models

TIME_LIMIT = 1800
GAP = 8

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", action="append", required=True, help="netlist files, the level's own first")
parser.add_argument("--period", type=float, default=10.0, help="scan clock period in ns")
parser.add_argument("--clock", action="append", default=[], help="a clock port that runs in scan mode besides the chains' own")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

libraries = os.environ.get("LIBS", "").split()
failures = []


def finish():
    for failure in failures:
        print(f"scan_shift: {arguments.level}: {failure}")
    print("scan_shift: FAIL" if failures else "scan_shift: PASS")
    sys.exit(1 if failures else 0)


# check the inputs
for path in [arguments.chains] + arguments.netlist + libraries:
    if not os.path.isfile(path):
        failures.append(f"missing input {path}")
if not libraries:
    failures.append("no Liberty files given (LIBS)")
if failures:
    finish()

# read the chains
with open(arguments.chains) as handle:
    try:
        chains = json.load(handle)
    except json.JSONDecodeError as error:
        failures.append(f"{arguments.chains} could not be read: {error}")
        finish()
if not isinstance(chains, list) or not chains:
    failures.append(f"{arguments.chains} holds no list of chains")
    finish()
for chain in chains:
    keys = {"name", "scan_in", "scan_out", "clock", "flops"}
    if not isinstance(chain, dict) or not keys <= set(chain) or not chain["flops"]:
        failures.append(f"a chain in {arguments.chains} lacks one of {sorted(keys)} or has no flops: {str(chain)[:120]}")
if failures:
    finish()
clocks = sorted({chain["clock"] for chain in chains} | {flop["clock"] for chain in chains for flop in chain["flops"]}
                | set(arguments.clock))
print(f"scan_shift: {arguments.level}: {len(chains)} chains on clocks {clocks} in {arguments.chains}")

# read the level's module: its ports and the cell of every instance
with open(arguments.netlist[0]) as handle:
    text = handle.read()
found = re.search(rf"^module\s+{re.escape(arguments.level)}\s*\((.*?)\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE)
if not found:
    failures.append(f"module {arguments.level} is not in {arguments.netlist[0]}")
    finish()
body = found.group(2)
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.MULTILINE):
    for name in names.split(","):
        ports[name.strip()] = (direction, width)
cells = {}
for cell, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.MULTILINE):
    if cell not in ("module", "input", "output", "wire", "assign"):
        cells[name.replace("\\", "")] = cell
print(f"scan_shift: {arguments.level}: {len(ports)} ports and {len(cells)} instances in {arguments.netlist[0]}")


def port_bit(name):
    bit = re.fullmatch(r"([\w$]+)(\[\d+\])?", name)
    if not bit or bit.group(1) not in ports:
        return None
    return bit.group(1)


# work out each chain's length and polarity from its flops' cells
plans = []
for chain in chains:
    for pin, direction in (("scan_in", "input"), ("scan_out", "output")):
        base = port_bit(chain[pin])
        if base is None or ports[base][0] != direction:
            failures.append(f"chain {chain['name']}: {pin} {chain[pin]} is not an {direction} of {arguments.level}")
    inverting = 0
    for flop in chain["flops"]:
        cell = cells.get(flop["name"].replace("\\", ""))
        if cell is None:
            failures.append(f"chain {chain['name']}: flop {flop['name']} is not in the netlist")
            continue
        if not cell.startswith("SDF"):
            failures.append(f"chain {chain['name']}: flop {flop['name']} is a {cell}, not a scan flop")
        # Every ASAP7 scan flop drives its chain from QN, so each one inverts.
        inverting += 1
    plans.append((chain, len(chain["flops"]), inverting % 2))
if failures:
    finish()
for chain, length, inverted in plans:
    print(f"scan_shift: {arguments.level}: chain {chain['name']}: {chain['scan_in']} to {chain['scan_out']}, "
          f"{length} flops on {chain['clock']}, {'inverting' if inverted else 'not inverting'}")

# write cell models from the kit's Liberty, and stubs for cells with no function
sources = sorted(glob.glob("rtl/macros/*.sv"))
models, support, gates, stubs, problems = write_cell_models(arguments.out, libraries, sources + arguments.netlist,
                                                            set(cells.values()), stub_physical=True)
failures += problems
if failures:
    finish()
print(f"scan_shift: {arguments.level}: cell models from {len(libraries)} Liberty files, "
      f"{gates} clock gate models, {stubs} physical cell stubs")

# write the bench: every chain shifts 0011 repeated, a gap and a single one
period = arguments.period
longest = max(length for _, length, _ in plans)
lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
for name, (direction, width) in sorted(ports.items()):
    kind = "reg" if direction == "input" else "wire"
    lines.append(f"  {kind} {width} {name};")
lines += ["", f"  {arguments.level} dut ("]
lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
lines += ["  );", ""]
lines.append("  // hold every input low, with scan_en high and every scan clock falling at odd half periods")
lines.append("  initial begin")
for name, (direction, width) in sorted(ports.items()):
    if direction == "input":
        lines.append(f"    {name} = '0;")
lines.append("    scan_en = 1'b1;")
for clock in clocks:
    if clock not in ports:
        failures.append(f"scan clock {clock} is not a port of {arguments.level}")
    lines.append(f"    {clock} = 1'b1;")
lines.append("  end")
for clock in clocks:
    lines.append(f"  always #{period / 2} {clock} = ~{clock};")
if "scan_en" not in ports:
    failures.append(f"scan_en is not a port of {arguments.level}")
if failures:
    finish()
lines.append("")
lines.append("  function automatic logic pattern(int step, int fill);")
lines.append("    if (step < fill) return (step % 4) >= 2;")
lines.append(f"    return step == fill + {GAP};")
lines.append("  endfunction")
lines.append("")
lines.append("  // Sample each output at the falling edge before the next bit is applied.")
lines.append("  initial begin")
lines.append("    int errors [%d];" % len(plans))
lines.append("    int first [%d];" % len(plans))
lines.append("    logic bit_value;")
for index in range(len(plans)):
    lines.append(f"    errors[{index}] = 0;")
    lines.append(f"    first[{index}] = -1;")
steps = 4 * math.ceil(longest / 4) + 2 * GAP + 1 + longest
lines.append(f"    for (int step = 0; step < {steps}; step++) begin")
lines.append(f"      #{period / 2};")
for index, (chain, length, inverted) in enumerate(plans):
    fill = 4 * math.ceil(length / 4)
    lines.append(f"      if (step >= {length}) begin")
    lines.append(f"        bit_value = pattern(step - {length}, {fill}) ^ 1'b{inverted};")
    lines.append(f"        if ({chain['scan_out']} !== bit_value) begin")
    lines.append(f"          errors[{index}]++;")
    lines.append(f"          if (first[{index}] < 0) first[{index}] = step;")
    lines.append("        end")
    lines.append("      end")
    lines.append(f"      {chain['scan_in']} = pattern(step, {fill});")
lines.append(f"      #{period / 2};")
lines.append("    end")
for index, (chain, length, inverted) in enumerate(plans):
    lines.append(f"    $display(\"SCAN {chain['name']} %0d %0d\", errors[{index}], first[{index}]);")
lines.append("    $display(\"SCAN DONE\");")
lines.append("    $finish;")
lines.append("  end")
lines.append("")
lines.append("endmodule")
bench = os.path.join(arguments.out, "scan_shift_tb.sv")
with open(bench, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# compile and run in Icarus
program = os.path.join(arguments.out, "scan_shift.vvp")
log_path = os.path.join(arguments.out, "compile.log")
with open(log_path, "w") as log:
    result = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", models, support] + sources
                            + arguments.netlist + [bench], stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0:
    failures.append(f"iverilog stopped with code {result.returncode}, see {log_path}")
    finish()
print(f"scan_shift: {arguments.level}: shifting {steps} cycles at {period} ns", flush=True)
try:
    result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=TIME_LIMIT)
except subprocess.TimeoutExpired:
    failures.append(f"the simulation ran past {TIME_LIMIT} s")
    finish()
with open(os.path.join(arguments.out, "simulation.log"), "w") as log:
    log.write(result.stdout + result.stderr)
outcomes = dict((words[1], (int(words[2]), int(words[3]))) for words in
                (line.split() for line in result.stdout.splitlines() if line.startswith("SCAN ") and line != "SCAN DONE"))
if "SCAN DONE" not in result.stdout:
    failures.append("the simulation did not finish")
    finish()

# judge every chain
for chain, length, inverted in plans:
    if chain["name"] not in outcomes:
        failures.append(f"chain {chain['name']}: no result")
        continue
    errors, first = outcomes[chain["name"]]
    verdict = "pass" if errors == 0 else f"FAIL, {errors} wrong bits from cycle {first}"
    print(f"scan_shift: {arguments.level}: chain {chain['name']}: pattern at {chain['scan_out']} after {length} "
          f"cycles{', inverted' if inverted else ''}: {verdict}")
    if errors:
        failures.append(f"chain {chain['name']} did not shift its pattern in {length} cycles")
finish()
