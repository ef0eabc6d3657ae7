"""Compare the global-route estimate with the extraction, net by net, and fit per-layer C and R."""
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spef_nets import np, read  # noqa: E402

HERE = os.environ["OUT"]
BUILD = os.path.join(os.environ["BUILD"], "stq_slice")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# The kit's setRC.tcl, fF/um and ohm/um
KIT_C = {"M1": 1e-10, "M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}
KIT_R = {"M1": 70.4175, "M2": 46.2311, "M3": 36.3251, "M4": 20.3083, "M5": 19.3005, "M6": 11.8619, "M7": 12.5311}
BINS = [(0, 2), (2, 5), (5, 10), (10, 20), (20, 50), (50, 100), (100, 1e9)]


def unescape(name):
    return name.replace("\\", "")


def spef_table(path, cache):
    cache = os.path.join(HERE, cache)
    if os.path.exists(cache) and os.path.getmtime(cache) > os.path.getmtime(path):
        with open(cache) as handle:
            return json.load(handle)
    nets = read(path)
    with open(cache, "w") as handle:
        json.dump(nets, handle)
    return nets


def lengths_csv(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            fields = line.split()
            if len(fields) != len(header):
                raise SystemExit(f"{path}: unparsed line {line!r}")
            row = dict(zip(header, fields))
            table[unescape(row["net"])] = dict(
                total=float(row["total_wl"]), pins=int(row["#pins"]), vias=int(row["#vias"]),
                layers={layer: float(row[f"{layer}_wl"]) for layer in LAYERS})
    return table


def unit_lengths():
    table = {}
    for layer in LAYERS:
        with open(os.path.join(HERE, f"unit_{layer}.dnet")) as handle:
            for line in handle:
                _, net, value = line.split()
                table.setdefault(unescape(net), {})[layer] = float(value)
    return table


def quartiles(values):
    values = np.asarray(values, dtype=float)
    if values.size == 0:
        return "n/a", "n/a", "n/a"
    q = np.percentile(values, [25, 50, 75])
    return tuple(f"{v:.2f}" for v in q)


def fit(x, y, weights=None):
    if weights is None:
        weights = np.ones_like(y)
    coef, *_ = np.linalg.lstsq(x * weights[:, None], y * weights, rcond=None)
    model = x @ coef
    residual = y - model
    r2 = 1 - np.sum(residual ** 2) / np.sum((y - y.mean()) ** 2)
    rms = np.sqrt(np.mean(residual ** 2))
    return coef, model, r2, rms


def main():
    gr = spef_table(os.path.join(HERE, "est_groute_ss.spef"), "nets_groute.json")
    pl = spef_table(os.path.join(HERE, "est_place_ss.spef"), "nets_place.json")
    ext = spef_table(os.path.join(BUILD, "route.spef"), "nets_route.json")
    guide = lengths_csv(os.path.join(HERE, "groute_lengths.csv"))
    routed = lengths_csv(os.path.join(HERE, "route_lengths.csv"))
    unit = unit_lengths()
    info = {}
    with open(os.path.join(HERE, "net_info.txt")) as handle:
        handle.readline()
        for line in handle:
            name, kind, pins, pin_ff, pin_ss = line.split()
            info[unescape(name)] = dict(kind=kind, pins=int(pins), pin_ff=float(pin_ff), pin_ss=float(pin_ss))

    out = []
    skipped = {}
    for name, data in info.items():
        reason = None
        if data["pins"] < 2:
            reason = "fewer than two pins"
        elif name not in ext:
            reason = "not in route.spef"
        elif name not in gr:
            reason = "not in the global-route estimate"
        elif name not in unit or name not in guide or name not in routed:
            reason = "no guide or routed length"
        elif ext[name]["c"] <= 0:
            reason = "zero extracted C"
        elif gr[name]["c"] <= 0:
            reason = "zero estimated C"
        if reason:
            skipped.setdefault(reason, []).append(name)
            continue
        est_layers = unit[name]
        dominant = max(LAYERS, key=lambda layer: est_layers.get(layer, 0.0))
        out.append(dict(
            net=name, kind=data["kind"], pins=data["pins"], pin_ff=data["pin_ff"],
            c_gr=gr[name]["c"], c_pl=pl[name]["c"] if name in pl else float("nan"), c_ext=ext[name]["c"],
            c_cc=ext[name]["c_cc"], r_gr=gr[name]["r"], r_ext=ext[name]["r"],
            t_gr=gr[name]["elmore"], t_ext=ext[name]["elmore"],
            l_est=sum(est_layers.values()), dominant=dominant,
            **{f"est_{layer}": est_layers.get(layer, 0.0) for layer in LAYERS},
            **{f"guide_{layer}": guide[name]["layers"][layer] for layer in LAYERS},
            **{f"dr_{layer}": routed[name]["layers"][layer] for layer in LAYERS},
            l_guide=guide[name]["total"], l_dr=routed[name]["total"],
            vias_gr=guide[name]["vias"], vias_dr=routed[name]["vias"]))

    with open(os.path.join(HERE, "nets.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(out[0]))
        writer.writeheader()
        writer.writerows(out)

    lines = []
    emit = lines.append
    signal = [n for n in out if n["kind"] == "SIGNAL"]
    clock = [n for n in out if n["kind"] == "CLOCK"]
    emit(f"nets in net_info: {len(info)}; compared: {len(out)} ({len(signal)} signal, {len(clock)} clock)")
    for reason, names in skipped.items():
        emit(f"skipped, {reason}: {len(names)} (e.g. {', '.join(names[:4])})")
    no_place = sum(1 for n in out if np.isnan(n["c_pl"]))
    emit(f"compared nets absent from the placement estimate: {no_place}")

    def arr(nets, key):
        return np.array([n[key] for n in nets], dtype=float)

    # Totals
    emit("")
    emit("| Nets | Sum C est. GR (pF) | Sum C est. placement (pF) | Sum C extracted (pF) | of which coupling (pF) | Sum R est. GR (kohm) | Sum R extracted (kohm) |")
    emit("|---|---|---|---|---|---|---|")
    for label, nets in (("signal", signal), ("clock", clock)):
        pl_ok = [n for n in nets if not np.isnan(n["c_pl"])]
        place = f"{arr(pl_ok, 'c_pl').sum() / 1e3:.2f}" if pl_ok else "not estimated"
        emit(f"| {label} | {arr(nets, 'c_gr').sum() / 1e3:.2f} | {place} | "
             f"{arr(nets, 'c_ext').sum() / 1e3:.2f} | {arr(nets, 'c_cc').sum() / 1e3:.2f} | "
             f"{arr(nets, 'r_gr').sum() / 1e3:.0f} | {arr(nets, 'r_ext').sum() / 1e3:.0f} |")

    def ratio_table(title, groups):
        emit("")
        emit(f"### {title}")
        emit("")
        emit("| Group | Nets | C GR/ext. Q1 | median | Q3 | C placement/ext. median | Load at FF GR/ext. median | "
             "R GR/ext. median | Elmore GR/ext. median | Median C ext. (fF) |")
        emit("|---|---|---|---|---|---|---|---|---|---|")
        for label, nets in groups:
            if not nets:
                emit(f"| {label} | 0 | | | | | | | | |")
                continue
            c = arr(nets, "c_gr") / arr(nets, "c_ext")
            pl_ok = [n for n in nets if not np.isnan(n["c_pl"])]
            cp = arr(pl_ok, "c_pl") / arr(pl_ok, "c_ext")
            load = (arr(nets, "c_gr") + arr(nets, "pin_ff")) / (arr(nets, "c_ext") + arr(nets, "pin_ff"))
            r_ok = [n for n in nets if n["r_ext"] > 0 and n["r_gr"] > 0]
            r = arr(r_ok, "r_gr") / arr(r_ok, "r_ext")
            t_ok = [n for n in nets if n["t_gr"] and n["t_ext"]]
            t = arr(t_ok, "t_gr") / arr(t_ok, "t_ext")
            q1, q2, q3 = quartiles(c)
            place = quartiles(cp)[1] if pl_ok else "not estimated"
            emit(f"| {label} | {len(nets)} | {q1} | {q2} | {q3} | {place} | {quartiles(load)[1]} | "
                 f"{quartiles(r)[1]} | {quartiles(t)[1]} | {np.median(arr(nets, 'c_ext')):.2f} |")

    ratio_table("Signal nets by estimated length (um)",
                [(f"{lo}-{hi}" if hi < 1e8 else f">{lo}", [n for n in signal if lo <= n["l_est"] < hi]) for lo, hi in BINS])
    ratio_table("Signal nets by dominant layer of the estimate",
                [(layer, [n for n in signal if n["dominant"] == layer]) for layer in LAYERS
                 if any(n["dominant"] == layer for n in signal)])
    ratio_table("Signal nets by pin count",
                [("2", [n for n in signal if n["pins"] == 2]), ("3-4", [n for n in signal if 3 <= n["pins"] <= 4]),
                 ("5-10", [n for n in signal if 5 <= n["pins"] <= 10]), (">10", [n for n in signal if n["pins"] > 10])])
    ratio_table("All signal and clock nets", [("signal", signal), ("clock", clock)])

    # Length bases
    emit("")
    emit("### Length bases, signal nets (um, sums)")
    emit("")
    emit("| Layer | Estimator length | Guide length (report_wire_length) | Routed length |")
    emit("|---|---|---|---|")
    for layer in LAYERS:
        emit(f"| {layer} | {arr(signal, 'est_' + layer).sum():.0f} | {arr(signal, 'guide_' + layer).sum():.0f} | "
             f"{arr(signal, 'dr_' + layer).sum():.0f} |")
    check = sum(KIT_C[layer] * arr(signal, "est_" + layer) for layer in LAYERS)
    emit("")
    emit(f"estimator lengths times the kit's C against the estimate: max |difference| "
         f"{np.max(np.abs(check - arr(signal, 'c_gr'))):.4f} fF")

    # Length against the route, and the extracted C per routed um
    emit("")
    emit("### Signal nets by estimated length: medians of length and C per um")
    emit("")
    emit("| Estimated length (um) | Nets | Estimator / routed length | Guide / routed length | "
         "C est. GR per estimator um (fF/um) | C ext. per routed um (fF/um) | Coupling share of C ext. |")
    emit("|---|---|---|---|---|---|---|")
    for lo, hi in BINS:
        nets = [n for n in signal if lo <= n["l_est"] < hi and n["l_dr"] > 0]
        if not nets:
            continue
        l_dr = arr(nets, "l_dr")
        emit(f"| {lo}-{hi if hi < 1e8 else 'up'} | {len(nets)} | {np.median(arr(nets, 'l_est') / l_dr):.2f} | "
             f"{np.median(arr(nets, 'l_guide') / l_dr):.2f} | {np.median(arr(nets, 'c_gr') / arr(nets, 'l_est')):.3f} | "
             f"{np.median(arr(nets, 'c_ext') / l_dr):.3f} | {np.median(arr(nets, 'c_cc') / arr(nets, 'c_ext')):.2f} |")
    no_route = sum(1 for n in signal if n["l_dr"] <= 0)
    emit("")
    emit(f"signal nets with no routed length in report_wire_length (left out of this table): {no_route}")

    emit("")
    emit("### Extracted C per routed um on nets with 90 % of 10 um or more on one layer")
    emit("")
    emit("| Layer | Nets | Q1 (fF/um) | Median | Q3 | Kit |")
    emit("|---|---|---|---|---|---|")
    for layer in LAYERS:
        nets = [n for n in signal if n["l_dr"] >= 10 and n["dr_" + layer] >= 0.9 * n["l_dr"]]
        if nets:
            q1, q2, q3 = (f"{v:.3f}" for v in np.percentile(arr(nets, "c_ext") / arr(nets, "l_dr"), [25, 50, 75]))
            emit(f"| {layer} | {len(nets)} | {q1} | {q2} | {q3} | {KIT_C[layer]:.3f} |")

    # Fits of C
    def fit_table(title, nets, prefix, layers, extra=None):
        y = arr(nets, "c_ext")
        columns = [arr(nets, prefix + layer) for layer in layers]
        names = list(layers)
        if extra:
            columns.append(arr(nets, extra))
            names.append(extra)
        x = np.column_stack(columns)
        coef, model, r2, rms = fit(x, y)
        ratio = model / y
        # Halves of the nets, for the coefficients' spread
        half = np.arange(len(y)) % 2 == 0
        coef_a = fit(x[half], y[half])[0]
        coef_b = fit(x[~half], y[~half])[0]
        emit("")
        emit(f"### {title}")
        emit("")
        emit("| Term | Fitted | Halves | Kit |")
        emit("|---|---|---|---|")
        for i, name in enumerate(names):
            kit = f"{KIT_C[name]:.3f}" if name in KIT_C else ""
            emit(f"| {name} | {coef[i]:.3f} | {coef_a[i]:.3f} / {coef_b[i]:.3f} | {kit} |")
        q1, q2, q3 = quartiles(ratio)
        emit("")
        emit(f"nets {len(y)}, R^2 {r2:.3f}, RMS residual {rms:.3f} fF, fitted/extracted Q1 {q1}, median {q2}, Q3 {q3}")
        by_bin = []
        lengths = arr(nets, "l_est")
        for lo, hi in BINS:
            mask = (lengths >= lo) & (lengths < hi)
            if mask.any():
                by_bin.append(f"{lo}-{hi if hi < 1e8 else 'up'} um: {np.median(ratio[mask]):.2f}")
        emit("median fitted/extracted by estimated length: " + "; ".join(by_bin))
        return coef

    gr_layers = [layer for layer in LAYERS if arr(signal, "est_" + layer).sum() > 0]
    dr_layers = [layer for layer in LAYERS if arr(signal, "dr_" + layer).sum() > 0]
    emit("")
    emit(f"estimator layers with length: {gr_layers}; routed layers with length: {dr_layers}")
    fit_table("C on the estimator's lengths, least squares (fF/um)", signal, "est_", gr_layers)
    fit_table("C on the estimator's lengths, nets under 10 um only, least squares (fF/um)",
              [n for n in signal if n["l_est"] < 10], "est_", gr_layers)
    fit_table("C on the estimator's lengths plus a per-pin term (fF/um, fF/pin)", signal, "est_", gr_layers, extra="pins")
    fit_table("C on the guide lengths of report_wire_length, least squares (fF/um)", signal, "guide_", gr_layers)
    fit_table("C on the routed lengths, least squares (fF/um)", signal, "dr_", dr_layers)
    fit_table("C on the routed lengths plus a per-via term (fF/um, fF/via)", signal, "dr_", dr_layers, extra="vias_dr")

    # Fit of R on the routed lengths
    emit("")
    emit("### R on the routed lengths plus a per-via term (ohm/um, ohm/via), signal nets")
    emit("")
    r_nets = [n for n in signal if n["r_ext"] > 0]
    y = arr(r_nets, "r_ext")
    x = np.column_stack([arr(r_nets, "dr_" + layer) for layer in dr_layers] + [arr(r_nets, "vias_dr")])
    coef, model, r2, rms = fit(x, y)
    emit("| Term | Fitted | Kit |")
    emit("|---|---|---|")
    for i, name in enumerate(dr_layers + ["vias_dr"]):
        kit = f"{KIT_R[name]:.1f}" if name in KIT_R else ""
        emit(f"| {name} | {coef[i]:.1f} | {kit} |")
    q1, q2, q3 = quartiles(model / y)
    emit("")
    emit(f"nets {len(y)}, R^2 {r2:.3f}, RMS residual {rms:.1f} ohm, fitted/extracted Q1 {q1}, median {q2}, Q3 {q3}")
    no_elmore = sum(1 for n in out if n["t_gr"] is None or n["t_ext"] is None)
    emit(f"nets without an Elmore figure (no driver in the SPEF or over the node limit): {no_elmore}")

    with open(os.path.join(HERE, "stats.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
