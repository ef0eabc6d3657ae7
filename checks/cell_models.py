"""Cell models for netlist simulation"""
import os
import re
import subprocess


def write_cell_models(out, libraries, sources, used, stub_physical=False):
    """Write the kit's cells from Liberty and a support file of clock gates, and physical
    cells as empty modules when asked. Returns both paths, the counts of gates and stubs,
    and the problems found."""
    os.makedirs(out, exist_ok=True)
    models = os.path.join(out, "cell_models.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; "
                             f"write_verilog -noattr {models}"], capture_output=True, text=True)
    if result.returncode != 0:
        return models, None, 0, 0, [f"yosys could not write the cell models: {result.stderr[-500:]}"]
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.MULTILINE))
    for path in sources:
        with open(path) as handle:
            defined |= set(re.findall(r"^module\s+(\S+?)\s*[(#]", handle.read(), re.MULTILINE))

    # Give every clock gate variant the latch model of the kit's ICG, which the Liberty
    # reader skips
    gates = []
    stubs = []
    problems = []
    for cell in sorted(set(used) - defined):
        if re.fullmatch(r"ICGx\d+_ASAP7_75t_S?L", cell):
            gates.append(cell)
        elif stub_physical and re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            stubs.append(cell)
        else:
            problems.append(f"no model for cell {cell}")
    if problems:
        return models, None, len(gates), len(stubs), problems

    support = os.path.join(out, "support_models.v")
    with open("checks/icg_model.v") as handle:
        gate_model = handle.read()
    with open(support, "w") as handle:
        for cell in gates:
            handle.write(gate_model.replace("ICGx1_ASAP7_75t_L", cell) + "\n")
        for cell in stubs:
            handle.write(f"module {cell};\nendmodule\n\n")
    return models, support, len(gates), len(stubs), problems
