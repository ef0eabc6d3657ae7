"""Chain file with one flop left out"""
import json
import os
import sys

source, copy = sys.argv[1], sys.argv[2]

with open(source) as handle:
    chains = json.load(handle)

# drop the middle flop of the first chain
chain = chains[0]
dropped = chain["flops"].pop(len(chain["flops"]) // 2)

os.makedirs(os.path.dirname(copy), exist_ok=True)
with open(copy, "w") as handle:
    json.dump(chains, handle, indent=1)
print(f"drop_flop: {copy} leaves {dropped['name']} out of chain {chain['name']}")
