"""Bad top pin order: descriptor lanes 1 and 2 swapped"""
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()

# swap the two lane lines in the written order only, so the DEF no longer matches
first = next(index for index, line in enumerate(lines) if line.startswith("desc1_valid"))
second = next(index for index, line in enumerate(lines) if line.startswith("desc2_valid"))
lines[first], lines[second] = lines[second], lines[first]
with open(copy, "w") as handle:
    handle.writelines(lines)
print(f"swap_lanes: wrote {copy} with desc1_* and desc2_* swapped")
