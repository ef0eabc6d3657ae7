"""Per-net totals of a SPEF: capacitance (fF), resistor sum (ohm) and wire Elmore delay (ps)."""
import os
import sys

# Two threads at most
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "2"

import numpy as np  # noqa: E402

MAX_NODES = 3000


def unescape(name):
    return name.replace("\\", "")


def elmore(driver, caps, resistors):
    """Largest Elmore delay from the driver to any node, in R unit times C unit."""
    nodes = {driver: 0}
    for a, b, _ in resistors:
        for n in (a, b):
            if n not in nodes:
                nodes[n] = len(nodes)
    for n in caps:
        if n not in nodes:
            nodes[n] = len(nodes)
    size = len(nodes)
    if size < 2:
        return 0.0
    if size > MAX_NODES:
        return None
    g = np.zeros((size, size))
    for a, b, r in resistors:
        if r <= 0:
            r = 1e-9
        i, j = nodes[a], nodes[b]
        if i == j:
            continue
        g[i, i] += 1 / r
        g[j, j] += 1 / r
        g[i, j] -= 1 / r
        g[j, i] -= 1 / r
    c = np.zeros(size)
    for n, v in caps.items():
        c[nodes[n]] += v
    # Driver grounded; nodes not joined to it by resistors are dropped
    reach = {0}
    adj = {}
    for a, b, _ in resistors:
        adj.setdefault(nodes[a], []).append(nodes[b])
        adj.setdefault(nodes[b], []).append(nodes[a])
    stack = [0]
    while stack:
        i = stack.pop()
        for j in adj.get(i, []):
            if j not in reach:
                reach.add(j)
                stack.append(j)
    keep = sorted(reach - {0})
    if not keep:
        return 0.0
    t = np.linalg.solve(g[np.ix_(keep, keep)], c[keep])
    return float(t.max())


def read(path):
    """Return {net: dict(c, c_cc, r, elmore, driver)} in fF, ohm, ps."""
    names = {}
    c_scale = r_scale = None
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = unescape(name)
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, unescape(key))
                record = dict(c=float(total) * c_scale, c_cc=0.0, r=0.0, caps={}, res=[], driver=None)
                nets[net] = record
                section = "conn"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                record = nets[net]
                driver = record["driver"]
                delay = None
                if driver is not None:
                    delay = elmore(driver, record["caps"], record["res"])
                    if delay is not None:
                        delay *= r_scale * c_scale * 1e-3
                record["elmore"] = delay
                del record["caps"], record["res"]
                section = None
            elif section == "conn":
                fields = line.split()
                if len(fields) >= 3 and fields[0] in ("*I", "*P"):
                    node, direction = fields[1], fields[2]
                    # An output pin or an input port drives the net
                    if (fields[0] == "*I" and direction == "O") or (fields[0] == "*P" and direction == "I"):
                        nets[net]["driver"] = node
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    nets[net]["caps"][fields[1]] = nets[net]["caps"].get(fields[1], 0.0) + float(fields[2])
                elif len(fields) == 4:
                    # Coupling counts as grounded on this net's node, as the timer reads it
                    value = float(fields[3])
                    nets[net]["caps"][fields[1]] = nets[net]["caps"].get(fields[1], 0.0) + value
                    nets[net]["c_cc"] += value * c_scale
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    value = float(fields[3])
                    nets[net]["res"].append((fields[1], fields[2], value))
                    nets[net]["r"] += value * r_scale
    return nets


if __name__ == "__main__":
    for net, record in list(read(sys.argv[1]).items())[:5]:
        print(net, record)
