"""Power per instance at the peak workload"""
import argparse
import glob
import os
import re
import subprocess
import sys

COMPILE_LIMIT = 3600
RUN_LIMIT = 1800
STA_LIMIT = 1800
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SCOPE = "power_tb/bench/dut"
ANNOTATED_SHARE = 0.95
SUM_TOLERANCE = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--slice-spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--test", default="workload")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--period", type=float, default=1.111, help="core clock period in ns")
parser.add_argument("--sram", action="append", default=[], metavar="MACRO=MW",
                    help="the specification's power of a macro at one access a cycle")
parser.add_argument("--scale", type=float, action="append", default=[], help="multiples of the workload's power")
parser.add_argument("--activity", help="read this activity table instead of simulating")
parser.add_argument("--run", default="power")
parser.add_argument("--out", default="build/checks/power_instances")
arguments = parser.parse_args()

libraries = os.environ.get("LIBS", "").split()
scales = arguments.scale or [1.0]
failures = []
os.makedirs(arguments.out, exist_ok=True)


def finish():
    for failure in failures:
        print(f"power_instances: {failure}")
    print("power_instances: FAIL" if failures else "power_instances: PASS")
    sys.exit(1 if failures else 0)


def run(command, log_path, limit, **options):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit, **options)
    except subprocess.TimeoutExpired:
        failures.append(f"{command[0]} ran past {limit} s, see {log_path}")
        finish()
    with open(log_path) as log:
        return result.returncode, log.read()


# check the inputs
sources = ["rtl/stq_pkg.sv", "tb/stq_tb_pkg.sv", "tb/stq_tb.sv", "checks/icg_model.v", "checks/power_instances.tcl"]
sources += sorted(glob.glob("rtl/macros/*.sv"))
inputs = [arguments.top_netlist, arguments.slice_netlist, arguments.top_spef, arguments.slice_spef, arguments.sdc]
inputs += libraries + sources + ([arguments.activity] if arguments.activity else [])
for path in inputs:
    if not os.path.isfile(path):
        failures.append(f"missing input {path}")
if not libraries:
    failures.append("no Liberty files given (LIBS)")
sram_figures = {}
for pair in arguments.sram:
    macro, _, figure = pair.partition("=")
    try:
        sram_figures[macro] = float(figure)
    except ValueError:
        failures.append(f"--sram {pair} is not MACRO=MW")
if not sram_figures:
    failures.append("no SRAM figures given (--sram)")
if failures:
    finish()
print(f"power_instances: run {arguments.run}: top {arguments.top_netlist} with {arguments.top_spef}, "
      f"slice {arguments.slice_netlist} with {arguments.slice_spef}")
print(f"power_instances: {len(libraries)} Liberty files, constraints {arguments.sdc}")


def convert_saif(raw, activity, start, end):
    # Keep the top's and the slices' nets only, and count the window alone. Verilator books
    # the time before $dumpvars as low, so only the high time and the toggles are taken.
    duration = end - start
    path = []
    groups = []
    rows = []
    scopes = set()
    with open(raw) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "(INSTANCE":
                path.append(words[1])
                groups.append("instance")
            elif words[0] in ("(NET", "(PORT", "(SAIFILE"):
                groups.append(words[0])
            elif words[0] == ")":
                if groups and groups.pop() == "instance":
                    path.pop()
            elif words[0].startswith("(") and len(words) == 13 and words[1] == "(T0":
                scope = "/".join(path[3:])
                if path[:3] != SCOPE.split("/") or (scope and scope not in SLICES):
                    continue
                name = "/".join(path[3:] + [words[0][1:].replace("\\", "")])
                high, floating, unknown, toggles = (int(words[index].rstrip(")")) for index in (4, 6, 8, 12))
                if high > duration or unknown or floating:
                    failures.append(f"{raw}: net {name} has {high} ps high, {unknown} ps unknown "
                                    f"and {floating} ps floating in a window of {duration} ps")
                    continue
                rows.append(f"{name}\t{duration}\t{high}\t{toggles}\n")
                scopes.add(scope)
    if failures:
        finish()
    missing = [scope or "top" for scope in [""] + SLICES if scope not in scopes]
    if missing:
        failures.append(f"{raw} holds no nets of {', '.join(missing)}")
        finish()
    with open(activity, "w") as handle:
        handle.write("net\tduration_ps\thigh_ps\ttoggles\n")
        handle.writelines(rows)
    print(f"power_instances: {activity}: {len(rows)} nets of the top and the slices over {duration} ps")


def simulate():
    print(f"power_instances: gate simulation of bench run {arguments.test}, seed {arguments.seed}, "
          f"core period {arguments.period} ns", flush=True)

    # write cell models from the kit's Liberty, leaving the SRAMs to their own models
    macros = [os.path.basename(path)[:-3] for path in glob.glob("rtl/macros/*.sv")]
    cell_libraries = [path for path in libraries if not os.path.basename(path).startswith(tuple(macros))]
    models = os.path.join(arguments.out, "cell_models.v")
    code, text = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(cell_libraries)}; "
                      f"write_verilog -noattr {models}"], os.path.join(arguments.out, "models.log"), 600)
    if code != 0:
        failures.append(f"yosys could not write the cell models: {text[-500:]}")
        finish()
    defined = set()
    for path in [models, arguments.top_netlist, arguments.slice_netlist] + sorted(glob.glob("rtl/macros/*.sv")):
        with open(path) as handle:
            defined |= set(re.findall(r"^module\s+(\S+?)\s*[(#;]", handle.read(), re.MULTILINE))
    used = set()
    for path in (arguments.top_netlist, arguments.slice_netlist):
        with open(path) as handle:
            used |= set(re.findall(r"^\s*([A-Za-z_]\w*_ASAP7_75t_\w+)\s", handle.read(), re.MULTILINE))

    # Give every clock gate variant the latch model of the kit's ICG, and the physical cells empty bodies.
    support = os.path.join(arguments.out, "support_models.v")
    with open("checks/icg_model.v") as handle:
        gate_model = handle.read()
    gates = stubs = 0
    with open(support, "w") as handle:
        for cell in sorted(used - defined):
            if re.fullmatch(r"ICGx\d+_ASAP7_75t_S?L", cell):
                handle.write(gate_model.replace("ICGx1_ASAP7_75t_L", cell) + "\n")
                gates += 1
            elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                handle.write(f"module {cell};\nendmodule\n\n")
                stubs += 1
            else:
                failures.append(f"no model for cell {cell}")
    if failures:
        finish()
    print(f"power_instances: cell models from {len(cell_libraries)} Liberty files, {gates} clock gate models, "
          f"{stubs} physical cell stubs")

    # Start the dump when the bench's window opens and stop the run when it closes, because
    # Verilator's SAIF writer records from $dumpvars to the end and does not honour $dumpoff.
    bench = os.path.join(arguments.out, "power_tb.sv")
    with open(bench, "w") as handle:
        handle.write("""`timescale 1ns / 1ps

module power_tb;

  stq_tb bench ();

  initial begin
    string saif;
    if ($value$plusargs("saif=%s", saif)) begin
      wait (bench.window_end != 0 && bench.window_end != 32'hFFFF_FFFF);
      wait (bench.cycle >= bench.window_start);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      $display("POWER window open at %0.3f ns, cycle %0d", $realtime, bench.cycle);
      wait (bench.cycle >= bench.window_end);
      $display("POWER window closed at %0.3f ns, cycle %0d, %0d doorbells, %0d descriptors, %0d errors",
               $realtime, bench.cycle, bench.window_doorbells, bench.window_descriptors, bench.errors);
      $finish;
    end
  end

endmodule
""")

    # keep the cell models and the bench out of the dump
    config = os.path.join(arguments.out, "tracing.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for path in [models, support, "tb/stq_tb.sv", "tb/stq_tb_pkg.sv"]:
            handle.write(f'tracing_off -file "{os.path.abspath(path)}"\n')

    # compile in Verilator
    # Trace the synthesis names too (_01234_), which Verilator leaves out by default. The
    # trace set-up code is compiled without optimization, because at -O1 it takes most of an hour.
    objects = os.path.join(arguments.out, "obj")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "power_tb", "-Mdir", objects,
               "-o", "power_bench", "-j", "2", "--output-split", "20000", "--output-split-cfuncs", "2000",
               "--output-split-ctrace", "2000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-Itb", "-Irtl", config, models, support,
               "rtl/stq_pkg.sv", "tb/stq_tb_pkg.sv"] + sorted(glob.glob("rtl/macros/*.sv"))
    command += [arguments.slice_netlist, arguments.top_netlist, "tb/stq_tb.sv", bench]
    # Keep LIBS out of Verilator's make, which would link the Liberty files.
    environment = {name: value for name, value in os.environ.items() if name != "LIBS"}
    code, text = run(command, os.path.join(arguments.out, "compile.log"), COMPILE_LIMIT, env=environment)
    program = os.path.join(objects, "power_bench")
    if code != 0 or not os.path.isfile(program):
        failures.append(f"verilator stopped with code {code}, see {arguments.out}/compile.log")
        finish()
    print("power_instances: compiled in Verilator", flush=True)

    # run the whole bench run on the netlists
    plusargs = [f"+test={arguments.test}", f"+seed={arguments.seed}", f"+period_ns={arguments.period}",
                f"+verilator+seed+{arguments.seed}"]
    code, text = run([program] + plusargs, os.path.join(arguments.out, "bench.log"), RUN_LIMIT)
    for line in text.splitlines():
        if line.startswith(("FIGURE", "BENCH", "summary")):
            print(f"power_instances: netlist bench: {line}")
    if code != 0 or "BENCH PASS" not in text:
        failures.append(f"the bench run {arguments.test} did not pass on the netlists, see {arguments.out}/bench.log")
    for figure in ("doorbells_per_cycle", "descriptors_per_cycle"):
        found = re.search(rf"^FIGURE {figure} (\S+)", text, re.MULTILINE)
        if not found or float(found.group(1)) < 4.0:
            failures.append(f"{figure} is {found.group(1) if found else 'absent'}, the peak workload needs 4.0")
    if failures:
        finish()

    # run it again up to the window's end with the dump
    raw = os.path.join(arguments.out, "window.saif")
    activity = os.path.join(arguments.out, "activity.tsv")
    for stale in (raw, activity):
        if os.path.exists(stale):
            os.remove(stale)
    code, text = run([program] + plusargs + [f"+saif={raw}"], os.path.join(arguments.out, "window.log"), RUN_LIMIT)
    found = re.search(r"POWER window closed at (\S+) ns, cycle (\d+), (\d+) doorbells, (\d+) descriptors, (\d+) errors",
                      text)
    opened = re.search(r"POWER window open at (\S+) ns, cycle (\d+)", text)
    if code != 0 or not found or not opened or not os.path.isfile(raw):
        failures.append(f"the window run wrote no activity, see {arguments.out}/window.log")
        finish()
    cycles = int(found.group(2)) - int(opened.group(2))
    start, end = round(float(opened.group(1)) * 1000), round(float(found.group(1)) * 1000)
    convert_saif(raw, activity, start, end)
    print(f"power_instances: activity of cycles {opened.group(2)} to {found.group(2)} "
          f"({opened.group(1)} to {found.group(1)} ns) in {raw}: {int(found.group(3)) / cycles:.3f} doorbells and "
          f"{int(found.group(4)) / cycles:.3f} descriptors per cycle, {found.group(5)} bench errors")
    if int(found.group(5)):
        failures.append("the bench reported errors within the window")
        finish()
    return activity


activity = arguments.activity or simulate()
if arguments.activity:
    print(f"power_instances: activity from {activity}, no simulation")

# report the power of every cell in one sta session
table = os.path.join(arguments.out, "instances.tsv")
report = os.path.join(arguments.out, "power.rpt")
annotation = os.path.join(arguments.out, "annotation.tsv")
unannotated = os.path.join(arguments.out, "unannotated.txt")
for stale in (table, report, annotation, unannotated):
    if os.path.exists(stale):
        os.remove(stale)
environment = dict(os.environ, LIBS=" ".join(libraries), TOP_NETLIST=arguments.top_netlist,
                   SLICE_NETLIST=arguments.slice_netlist, TOP_SPEF=arguments.top_spef, SLICE_SPEF=arguments.slice_spef,
                   SDC=arguments.sdc, ACTIVITY=activity, SLICES=" ".join(SLICES), TABLE=table, REPORT=report,
                   ANNOTATION=annotation, UNANNOTATED=unannotated)
print("power_instances: sta: both netlists linked, the slice's parasitics read for each slice instance", flush=True)
log_path = os.path.join(arguments.out, "sta.log")
code, text = run(["sta", "-no_splash", "-threads", "2", "-exit", "checks/power_instances.tcl"], log_path, STA_LIMIT,
                 env=environment)
for line in text.splitlines():
    if line.startswith("power_instances:"):
        print(line)
if code != 0 or "power_instances: sta done" not in text or re.search(r"^Error", text, re.MULTILINE):
    failures.append(f"sta stopped (code {code}), see {log_path}")
    finish()

# read the total from sta's report
total = None
if os.path.isfile(report):
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "Total" and len(words) >= 5:
                try:
                    total = float(words[4]) * 1e3
                except ValueError:
                    failures.append(f"{report}: unparsed total line: {line.strip()}")
if total is None or total <= 0:
    failures.append(f"no total power in {report}" if total is None else f"the total power in {report} is {total} mW")
    finish()

# read every cell's power
groups = {}
srams = []
leaves = 0
if not os.path.isfile(table):
    failures.append(f"missing report {table}")
    finish()
with open(table) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        failures.append(f"{table}: unexpected header {header}")
        finish()
    for number, line in enumerate(handle, 2):
        words = line.rstrip("\n").split("\t")
        try:
            if len(words) != 6:
                raise ValueError
            figures = [float(word) * 1e3 for word in words[2:]]
        except ValueError:
            failures.append(f"{table} line {number}: unparsed: {line.strip()[:120]}")
            continue
        name, cell = words[0], words[1]
        leaves += 1
        owner = name.split("/")[0] if "/" in name else "top"
        if owner not in SLICES:
            owner = "top"
        if cell in sram_figures:
            srams.append((owner, name, cell, figures))
            if owner == "top":
                owner = name
        group = groups.setdefault(owner, [0.0, 0.0, 0.0, 0.0])
        for index, figure in enumerate(figures):
            group[index] += figure
if failures:
    finish()
print(f"power_instances: {leaves} cells read from {table}")

# check the activity of every group
shares = {}
with open(annotation) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 3 and words[0] in SLICES + ["top"]:
            shares[words[0]] = (int(words[1]), int(words[2]))
for group in SLICES + ["top"]:
    if group not in shares or shares[group][1] == 0:
        failures.append(f"{group}: no pin count in {annotation}")
        continue
    annotated, pins = shares[group]
    print(f"power_instances: {group}: {annotated} of {pins} pins annotated from the activity "
          f"({100.0 * annotated / pins:.1f}%), the others in {unannotated}")
    if annotated < ANNOTATED_SHARE * pins:
        failures.append(f"{group}: only {100.0 * annotated / pins:.1f}% of its pins have activity from {activity}, "
                        f"{100 * ANNOTATED_SHARE:.0f}% needed")

# print the table
names = SLICES + ["top"] + sorted(name for name in groups if name not in SLICES + ["top"])
missing = [name for name in SLICES + ["top"] if name not in groups]
for name in missing:
    failures.append(f"{name}: no cells in {table}")
if missing:
    finish()
columns = "".join(f"  {scale:g}x (mW)" for scale in scales)
print(f"power_instances: {'part':42} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}{columns}")


def row(label, figures):
    scaled = "".join(f"  {figures[3] * scale:>9.3f}" for scale in scales)
    print(f"power_instances: {label:42} {figures[0]:9.3f} {figures[1]:9.3f} {figures[2]:9.3f} {figures[3]:9.3f}{scaled}")


for name in names:
    label = f"{name} (whole hierarchy)" if name in SLICES else ("top's own cells" if name == "top" else name)
    row(label, groups[name])
parts = sum(group[3] for group in groups.values())
print(f"power_instances: {'sum of the parts':42} {parts:39.3f}" + "".join(f"  {parts * scale:>9.3f}" for scale in scales))
print(f"power_instances: {'total from sta':42} {total:39.3f}" + "".join(f"  {total * scale:>9.3f}" for scale in scales))
difference = abs(parts - total) / total
print(f"power_instances: the parts differ from the total by {100 * difference:.3f}%")
if difference > SUM_TOLERANCE:
    failures.append(f"the parts sum to {parts:.3f} mW against a total of {total:.3f} mW, "
                    f"more than {100 * SUM_TOLERANCE:.0f}% apart")

# print each SRAM beside the specification's figure
print(f"power_instances: {'SRAM':50} {'macro':19} {'total':>9}{columns}  {'spec (mW)':>9}")
for owner, name, cell, figures in sorted(srams, key=lambda entry: (entry[0] != "top", entry[1])):
    scaled = "".join(f"  {figures[3] * scale:>9.3f}" for scale in scales)
    print(f"power_instances: {name:50} {cell:19} {figures[3]:9.3f}{scaled}  {sram_figures[cell]:9.3f}")
finish()
