"""Activity table without one slice's toggles"""
import os
import sys

source, copy, instance = sys.argv[1], sys.argv[2], sys.argv[3]

with open(source) as handle:
    header = handle.readline()
    rows = handle.readlines()

# drop every net inside the instance
kept = [row for row in rows if not row.startswith(instance + "/")]
dropped = len(rows) - len(kept)
if not dropped:
    sys.exit(f"drop_slice: no nets of {instance} in {source}")

os.makedirs(os.path.dirname(copy) or ".", exist_ok=True)
with open(copy, "w") as handle:
    handle.write(header)
    handle.writelines(kept)
print(f"drop_slice: {copy} leaves out the {dropped} nets of {instance}")
