"""Slice netlist with one flop's D pin tied low"""
import os
import re
import sys

source, copy, flop = sys.argv[1], sys.argv[2], sys.argv[3]

with open(source) as handle:
    text = handle.read()

# find the flop's D connection and tie it to 0
pattern = re.compile(rf"(^\s*SDF\w+\s+\\{re.escape(flop)}\s+\([^;]*?\.D\()([^)]*)(\))", re.MULTILINE | re.DOTALL)
found = list(pattern.finditer(text))
if len(found) != 1:
    print(f"tie_descriptor_bit: {len(found)} scan flops named {flop} in {source}, 1 expected")
    sys.exit(1)
net = found[0].group(2).strip()
text = pattern.sub(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)

os.makedirs(os.path.dirname(copy), exist_ok=True)
with open(copy, "w") as handle:
    handle.write(text)
print(f"tie_descriptor_bit: {copy} ties D of {flop} low in place of {net}")
