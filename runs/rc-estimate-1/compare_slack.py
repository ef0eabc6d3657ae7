"""Endpoint slack of each estimate less the extraction's, from timing.tcl's reports."""
import os
import re
import sys

import numpy as np

HERE = os.environ["OUT"]
LINE = re.compile(r"^(\S+) \(.*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(min|max)_delay/(hold|setup) group (.+)$")


def read(path):
    slacks = {}
    group = None
    unparsed = 0
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = GROUP.match(line)
            if match:
                group = match.group(3)
                continue
            match = LINE.match(line)
            if match:
                key = (group, match.group(1))
                slacks[key] = min(slacks.get(key, 1e9), float(match.group(4)))
            elif line.strip() and not line.startswith(("Endpoint", "---", "  ", "No paths", "[WARNING STA-1010]")) \
                    and "Required" not in line:
                unparsed += 1
    if unparsed:
        raise SystemExit(f"{path}: {unparsed} unparsed lines")
    return slacks


def main(reference):
    folder = os.path.join(HERE, f"slack_{reference}_ref")
    lines = ["| Check | Parasitics | Endpoints | Worst slack (ps) | Slack less extracted: P5 | Q1 | median | Q3 | P95 | "
             "Under 20 ps extracted: endpoints | median | P95 | max |", "|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for check in ("hold_ff", "hold_ss", "setup_ss"):
        ext = read(os.path.join(folder, f"extracted_{check}.txt"))
        for tag in ("kit", "fit_c", "fit_rc", "extracted"):
            est = read(os.path.join(folder, f"{tag}_{check}.txt"))
            keys = sorted(set(est) & set(ext))
            if len(keys) != len(ext) or len(keys) != len(est):
                lines.append(f"| {check} | {tag} | endpoint sets differ: {len(est)} against {len(ext)} | | | | | | | |")
            d = np.array([est[k] - ext[k] for k in keys])
            near = np.array([est[k] - ext[k] for k in keys if ext[k] < 20])
            p = np.percentile(d, [5, 25, 50, 75, 95])
            worst = min(est.values())
            near_text = (f"{near.size} | {np.median(near):+.1f} | {np.percentile(near, 95):+.1f} | {near.max():+.1f}"
                         if near.size else "0 | | |")
            lines.append(f"| {check} | {tag} | {len(keys)} | {worst:.1f} | " + " | ".join(f"{v:+.1f}" for v in p)
                         + f" | {near_text} |")
    text = "\n".join(lines)
    with open(os.path.join(HERE, f"slack_{reference}_ref.md"), "w") as handle:
        handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main(sys.argv[1])
