"""Bump list that feeds VDD from one bump only"""
import os
import sys

source, copy = sys.argv[1], sys.argv[2]

with open(source) as handle:
    header = handle.readline()
    rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]

# keep every VSS feed point and those of the first VDD bump
first = next(row for row in rows if row[0] == "VDD")
kept = [row for row in rows if row[0] == "VSS" or (row[0] == "VDD" and row[3] == first[3] and abs(float(row[2]) - float(first[2])) < 8.0)]
dropped = len(rows) - len(kept)

os.makedirs(os.path.dirname(copy), exist_ok=True)
with open(copy, "w") as handle:
    handle.write(header)
    for row in kept:
        handle.write("\t".join(row) + "\n")
print(f"one_bump: {copy} keeps the VDD bump at y = {first[3]} um and drops {dropped} VDD feed points")
