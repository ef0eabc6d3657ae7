"""Latency run on the final netlists"""
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import threading
import time

from cell_models import write_cell_models

LIMIT = 12
COMPILE_LIMIT = 1800
RUN_LIMIT = 900
FIGURE = re.compile(r"FIGURE latency_cycles (\d+)")

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--design", default="designs/stq_top.json")
parser.add_argument("--seed", type=int, default=1, help="seed of the bench and of the random initial state")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

libraries = os.environ.get("LIBS", "").split()
failures = []
started = time.time()


def progress(message):
    print(f"netlist_latency: {message}", flush=True)


def finish():
    for failure in failures:
        progress(failure)
    progress(f"{'FAIL' if failures else 'PASS'} after {time.time() - started:.0f} s")
    sys.exit(1 if failures else 0)


# check the inputs
with open(arguments.design) as handle:
    design = json.load(handle)
package = [name for name in design["files"] if name.endswith("_pkg.sv")]
bench = package + design["bench"]["files"]
macros = sorted(glob.glob("rtl/macros/*.sv"))
netlists = [arguments.top_netlist, arguments.slice_netlist]
for path in netlists + bench + macros + libraries + ["checks/icg_model.v"]:
    if not os.path.isfile(path):
        failures.append(f"missing input {path}")
if not libraries:
    failures.append("no Liberty files given (LIBS)")
if not macros:
    failures.append("no SRAM models in rtl/macros")
if failures:
    finish()
core_period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")


# read each netlist's modules and the cell of every instance
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE):
        instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.MULTILINE)
        modules[name] = [(cell, instance) for cell, instance in instances
                         if cell not in ("module", "input", "output", "wire", "assign")]
    return modules


top_modules = read_netlist(arguments.top_netlist)
slice_modules = read_netlist(arguments.slice_netlist)
if set(top_modules) != {"stq_top"}:
    failures.append(f"{arguments.top_netlist} holds modules {sorted(top_modules)}, stq_top alone expected")
if set(slice_modules) != {"stq_slice"}:
    failures.append(f"{arguments.slice_netlist} holds modules {sorted(slice_modules)}, stq_slice alone expected")
if failures:
    finish()
slices = sorted(instance for cell, instance in top_modules["stq_top"] if cell == "stq_slice")
if len(slices) != 4:
    failures.append(f"the top netlist places {len(slices)} stq_slice instances, 4 expected")
    finish()
progress(f"{arguments.top_netlist}: stq_top, {len(top_modules['stq_top'])} instances, slices {', '.join(slices)}")
progress(f"{arguments.slice_netlist}: stq_slice, {len(slice_modules['stq_slice'])} instances")

# write cell models from the kit's Liberty, with the SRAMs from their models
used = {cell for modules in (top_modules, slice_modules) for instances in modules.values() for cell, _ in instances}
models, support, gates, _, problems = write_cell_models(arguments.out, libraries, macros, used - {"stq_slice"})
failures += problems
if failures:
    finish()
progress(f"{len(used)} cell types, models from {len(libraries)} Liberty files, {gates} clock gate models, "
         f"SRAMs from {', '.join(macros)}")

# build the bench in Verilator, zero-delay with two-state random initial values
objects = os.path.join(arguments.out, "obj")
program = os.path.join(objects, "bench")
if os.path.exists(program):
    os.remove(program)
sources = bench + [models, support] + macros + netlists
command = ["verilator", "--binary", "-j", "2", "--top-module", "stq_tb", "--timescale", "1ns/1ps",
           "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--output-split", "20000",
           "-CFLAGS", "-O0", "--Mdir", objects, "-o", "bench"] + sources
compile_log = os.path.join(arguments.out, "compile.log")
# Keep LIBS out of the build's environment, since Verilator's makefile links whatever it names.
environment = {name: value for name, value in os.environ.items() if name != "LIBS"}
progress(f"building the bench with Verilator from {len(sources)} sources, log in {compile_log}")
step = time.time()
try:
    with open(compile_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=COMPILE_LIMIT, env=environment)
except subprocess.TimeoutExpired:
    failures.append(f"the build ran past {COMPILE_LIMIT} s")
    finish()
if result.returncode != 0 or not os.path.isfile(program):
    with open(compile_log) as log:
        print(log.read()[-3000:])
    failures.append(f"verilator stopped with code {result.returncode}, see {compile_log}")
    finish()
progress(f"built in {time.time() - step:.0f} s")

# run the latency test
plusargs = ["+test=latency", f"+seed={arguments.seed}", f"+period_ns={core_period}",
            "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
progress(f"running {' '.join(plusargs)}")
step = time.time()
simulation_log = os.path.join(arguments.out, "simulation.log")
output = []
with open(simulation_log, "w") as log:
    process = subprocess.Popen([program] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(RUN_LIMIT, process.kill)
    watchdog.start()
    for line in process.stdout:
        log.write(line)
        output.append(line.rstrip("\n"))
        if line.startswith(("[", "FIGURE", "BENCH", "summary", "%Error", "%Warning")):
            print(f"  {line.rstrip()}", flush=True)
    code = process.wait()
    watchdog.cancel()
if time.time() - step >= RUN_LIMIT:
    failures.append(f"the simulation ran past {RUN_LIMIT} s")
progress(f"simulated in {time.time() - step:.0f} s, exit code {code}")
if code != 0:
    failures.append(f"the bench stopped with code {code}")

# judge the bench's own verdict and its figure
bench_failures = [line for line in output if line.startswith("BENCH FAIL")]
if bench_failures:
    failures.append(f"the bench reports {len(bench_failures)} failure lines, the first: {bench_failures[0]}")
if "BENCH PASS" not in output:
    failures.append("the bench did not report BENCH PASS")
figures = [line for line in output if line.startswith("FIGURE latency_cycles")]
if len(figures) != 1:
    failures.append(f"{len(figures)} FIGURE latency_cycles lines, 1 expected")
else:
    parsed = FIGURE.fullmatch(figures[0].strip())
    if not parsed:
        failures.append(f"unparsed figure line: {figures[0]}")
    else:
        latency = int(parsed.group(1))
        verdict = "within" if latency <= LIMIT else "OVER"
        progress(f"worst doorbell-to-descriptor latency {latency} cycles, {verdict} the limit of {LIMIT}")
        if latency > LIMIT:
            failures.append(f"latency {latency} cycles is above the limit of {LIMIT}")
finish()
