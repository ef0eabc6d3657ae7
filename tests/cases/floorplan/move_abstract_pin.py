"""Bad slice abstract: one pin a track off its final DEF place"""
import os
import sys

build, copy = sys.argv[1], sys.argv[2]

# link both levels' final DEFs, and copy the abstract with the first RECT of db_ready moved
for level in ("stq_slice", "stq_top"):
    os.makedirs(f"{copy}/{level}", exist_ok=True)
    link = f"{copy}/{level}/final.def"
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(f"{build}/{level}/final.def"), link)
with open(f"{build}/stq_slice/stq_slice.lef") as handle:
    lines = handle.readlines()
pin = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif pin == "db_ready" and words[:1] == ["RECT"]:
        x_min, y_min, x_max, y_max = (float(word) for word in words[1:5])
        lines[index] = f"        RECT  {x_min:g} {y_min + 0.048:g} {x_max:g} {y_max + 0.048:g} ;\n"
        break
else:
    raise SystemExit("move_abstract_pin: no db_ready pin in the abstract")
with open(f"{copy}/stq_slice/stq_slice.lef", "w") as handle:
    handle.writelines(lines)
print(f"move_abstract_pin: wrote {copy}/stq_slice/stq_slice.lef with db_ready 0.048 um north")
