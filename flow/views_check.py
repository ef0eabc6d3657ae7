#!/usr/bin/env python3
"""Presence of the hand-off views"""
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("views: no views named")
    failures = 0
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            print(f"views: MISSING {path}")
            failures += 1
        elif path.stat().st_size == 0:
            print(f"views: EMPTY {path}")
            failures += 1
        else:
            print(f"views: {path.stat().st_size:>12} bytes  {path}")
    if failures:
        sys.exit(f"views: {failures} of {len(sys.argv) - 1} views missing or empty")
    print(f"views: all {len(sys.argv) - 1} views present")


if __name__ == "__main__":
    main()
