import re
import sys
from collections import Counter

# For each module, its instances in the design and its cells with everything
# below it, from the synthesis report of cell usage.

if len(sys.argv) != 2:
    sys.exit("usage: cell_counts.py CELL_USAGE_REPORT")

# PARSE
own_cells = {}
cell_types = {}
children = {}
module = None
in_submodules = False
for line in open(sys.argv[1]):
    header = re.match(r"=== (.+) ===", line.strip())
    if header:
        module = header.group(1)
        in_submodules = False
        if module == "design hierarchy":
            module = None
            continue
        own_cells[module] = 0
        cell_types[module] = Counter()
        children[module] = Counter()
        continue
    if module is None:
        continue
    fields = line.split()
    if len(fields) == 3 and fields[2] == "cells":
        own_cells[module] = int(fields[0])
    elif len(fields) == 3 and fields[1:] == ["-", "submodules"]:
        in_submodules = True
    elif len(fields) == 3 and fields[1] == "-" and in_submodules:
        children[module][fields[2]] += int(fields[0])
    elif len(fields) == 3 and re.match(r"[\d.]+$", fields[1]) and not in_submodules:
        cell_types[module][fields[2]] += int(fields[0])

if not own_cells:
    sys.exit(f"cell_counts.py: no module in {sys.argv[1]}")

# TOTALS
def total(name):
    return own_cells[name] + sum(count * total(child) for child, count in children[name].items())

parents = {child for counts in children.values() for child in counts}
tops = [name for name in own_cells if name not in parents]
if len(tops) != 1:
    sys.exit(f"cell_counts.py: expected one top module, found {tops}")
top = tops[0]

instances = Counter()
def count_instances(name, copies):
    instances[name] += copies
    for child, count in children[name].items():
        count_instances(child, copies * count)
count_instances(top, 1)

# REPORT
# Variants of one module (m$1, m__hash) that synthesis makes for its places
# are added up under the module's own name.
def base(name):
    return re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", name)

placed = Counter()
cells_by_module = Counter()
for name in own_cells:
    placed[base(name)] += instances[name]
    cells_by_module[base(name)] += instances[name] * total(name)

print(f"{'module':<20} {'instances':>9} {'cells each':>11} {'cells':>9}")
for name, cells in cells_by_module.most_common():
    print(f"{name:<20} {placed[name]:>9} {cells // placed[name]:>11} {cells:>9}")

flavours = Counter()
registers = 0
for name in own_cells:
    for cell, count in cell_types[name].items():
        weight = count * instances[name]
        suffix = cell.rsplit("_", 1)[-1]
        flavours[suffix if cell.endswith(("_R", "_L", "_SL")) else "other"] += weight
        if cell.startswith(("DFF", "SDF")):
            registers += weight
cells = sum(flavours.values())
print()
print(f"cells {cells}, registers {registers}")
for suffix, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("other", "macros and others")):
    print(f"{name:<18} {flavours[suffix]:>9} {100.0 * flavours[suffix] / cells:6.1f}%")
