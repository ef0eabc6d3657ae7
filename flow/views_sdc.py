#!/usr/bin/env python3
"""Constraint views of a level"""
import re
import shutil
import sys
import tomllib
from pathlib import Path


def main():
    config, out = Path(sys.argv[1]), Path(sys.argv[2])
    modes = tomllib.loads(config.read_text()).get("mode", [])
    if not modes:
        sys.exit(f"views: {config} names no [[mode]]")

    # Copy each mode's files and the repository files that they source
    out.mkdir(parents=True, exist_ok=True)
    pending = [(mode["name"], Path(name)) for mode in modes for name in mode["sdc"]]
    copied = set()
    while pending:
        mode, path = pending.pop(0)
        if path in copied:
            continue
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"views: {path} of mode {mode} is missing or empty")
        shutil.copyfile(path, out / path.name)
        copied.add(path)
        print(f"views: {mode}: copied {path}")
        for line in path.read_text().splitlines():
            match = re.match(r"\s*source\s+(\S+)", line)
            if not match:
                continue
            sourced = Path(match.group(1))
            if sourced.is_absolute():
                print(f"views: {mode}: {path} sources {sourced}, which stays outside the views")
            else:
                pending.append((mode, sourced))


if __name__ == "__main__":
    main()
