"""Egress lane without the reset of its valid flop"""
import os
import sys

source = "rtl/top/stq_egress_lane.sv"
copy = sys.argv[1]

with open(source) as handle:
    lines = handle.readlines()

# drop the reset of out_valid, and only that one
reset_lines = [number for number, line in enumerate(lines) if line.strip() == "out_valid <= 1'b0;"]
if len(reset_lines) != 1:
    sys.exit(f"drop_valid_reset: expected one reset of out_valid in {source}, found {len(reset_lines)}")
del lines[reset_lines[0]]

os.makedirs(os.path.dirname(copy), exist_ok=True)
with open(copy, "w") as handle:
    handle.writelines(lines)
print(f"drop_valid_reset: {copy} written without the reset of out_valid (line {reset_lines[0] + 1} of {source})")
