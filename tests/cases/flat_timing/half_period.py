"""Functional constraints with the core clock period cut in half"""
import os
import re
import sys

source, copy = sys.argv[1], sys.argv[2]

with open(source) as handle:
    text = handle.read()

# halve the period of core_clk, and only that one
pattern = re.compile(r"(create_clock -name core_clk -period )(\d+(?:\.\d+)?)")
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"half_period: expected one core_clk definition in {source}, found {len(found)}")
period = float(found[0][1])
text = pattern.sub(lambda match: f"{match.group(1)}{period / 2:g}", text)

os.makedirs(os.path.dirname(copy), exist_ok=True)
with open(copy, "w") as handle:
    handle.write(text)
print(f"half_period: {copy} has core_clk at {period / 2:g} ps instead of {period:g} ps")
