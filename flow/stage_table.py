#!/usr/bin/env python3
"""Print a level's stage table for a run record, as reStructuredText.

Reads, for each stage of a level's build folder, the run time that the flow's timer
wrote (logs/STAGE.time), the time at which the stage ended (that file's modification
time) and the figures of the stage's own report (reports/STAGE_summary.txt). Stages
that write no summary by design (synthesis, global placement, GDS) show their time
alone. A stage whose time file is missing, or a summary that is missing, lacks a figure
or has a line that does not parse, stops the script with an error: the table is never
printed with a gap.

    stage_table.py BUILD/LEVEL [--start 'YYYY-MM-DD HH:MM:SS'] [--through STAGE] [--title TEXT]

With --start (UTC), each stage's end is also given as hours and minutes from it. With
--through, the table ends at that stage (a run that stopped there).
"""
import argparse
import datetime
import os
import re
import sys

STAGES = [
    ("synth", "synthesis", False),
    ("global_place", "global placement", False),
    ("place", "placement repair", True),
    ("cts", "clock tree", True),
    ("global_route", "global route", True),
    ("route", "detailed route", True),
    ("eco", "routed repair", True),
    ("touchup", "local repair", True),
    ("final", "final", True),
    ("gds", "GDS", False),
]
FIGURES = [
    ("setup_wns_ss_ps", "Setup WNS SS (ps)", "{:+.1f}"),
    ("hold_wns_ff_ps", "Hold WNS FF (ps)", "{:+.1f}"),
    ("core_clk_port_skew_ss_ps", "core_clk port skew SS (ps)", "{:.1f}"),
    ("cells", "Cells", "{:,.0f}"),
    ("utilization_pct", "Utilization (%)", "{:.1f}"),
]
# Figures that the stages before the tree do not report
BEFORE_TREE = {"core_clk_port_skew_ss_ps"}


def fail(message):
    sys.exit(f"stage_table: {message}")


def read_time(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read().strip()
    match = re.fullmatch(r"\S+ \S+: ([\d.]+) s", text)
    if not match:
        fail(f"{path}: cannot read '{text}'")
    ended = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return float(match.group(1)), ended


def read_summary(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            parts = line.split()
            if len(parts) != 2:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                figures[parts[0]] = float(parts[1])
            except ValueError:
                fail(f"{path}:{number}: '{parts[1]}' is not a number")
    return figures


def duration(seconds):
    if seconds < 600:
        return f"{seconds:.0f} s"
    return f"{seconds / 60:.0f} min"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level_dir")
    parser.add_argument("--start")
    parser.add_argument("--title")
    parser.add_argument("--through", choices=[stage for stage, _, _ in STAGES])
    args = parser.parse_args()
    start = None
    if args.start:
        start = datetime.datetime.strptime(args.start, "%Y-%m-%d %H:%M:%S").replace(
            tzinfo=datetime.timezone.utc)
    columns = ["Stage"] + [title for _, title, _ in FIGURES] + ["Run time"]
    if start:
        columns.append("Ended (h:mm from start)")
    rows = []
    for stage, name, summarised in STAGES:
        seconds, ended = read_time(os.path.join(args.level_dir, "logs", f"{stage}.time"))
        row = [name]
        if summarised:
            figures = read_summary(os.path.join(args.level_dir, "reports", f"{stage}_summary.txt"))
            for key, _, form in FIGURES:
                if key not in figures:
                    if key in BEFORE_TREE and stage == "place":
                        row.append("-")
                        continue
                    fail(f"{stage}: the summary has no {key}")
                row.append(form.format(figures[key]))
        else:
            row += ["-"] * len(FIGURES)
        row.append(duration(seconds))
        if start:
            minutes = round((ended - start).total_seconds() / 60)
            if minutes < 0:
                fail(f"{stage} ended before the given start")
            row.append(f"{minutes // 60}:{minutes % 60:02d}")
        rows.append(row)
        if stage == args.through:
            break
    title = args.title or f"Stages of {os.path.basename(os.path.normpath(args.level_dir))}"
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [columns] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
