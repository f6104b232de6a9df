import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

parser = argparse.ArgumentParser(
    description="Hold a placed or routed DEF of the block to its floorplan and scan targets.")
parser.add_argument("def_file")
parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
parser.add_argument("--pin-order", default="flow/pin_order.txt")
parser.add_argument("--banks", default="flow/banks.txt")
parser.add_argument("--limits", default="signoff/ifs.limits.toml")
parser.add_argument("--power", help="sign-off settings whose power sources must lie on the M9 mesh")
parser.add_argument("--scripts", default="flow", help="folder of the layout scripts")
parser.add_argument("--pending", default="signoff/pending", help="list of known misses")
args = parser.parse_args()

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
MIN_CHANNEL = 14.0
MIN_WEST_BAND = 5.0
MAX_CHANNEL = 20.0
HALO = 0.5
MIN_WHITESPACE = 0.10
BIN = 20.0
MIN_BIN_ROWS = 100.0
CHAINS = 16
BANK = "fakeram7_256x32"
NORTH_SETS = ("factor_a", "factor_b", "vector")
CLUSTER_SETS = ("base", "tile")

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_256x32.lef",
]

failures = []
passes = []
misses = []

# A check with a key of its own that signoff/pending lists is a known miss: its failure is printed
# and counted apart, and its passing fails the check, so that the row goes.
listed = set()
if os.path.exists(args.pending):
    with open(args.pending) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                listed.add(words[0])


def check(condition, text, key=None):
    if key in listed:
        if condition:
            failures.append(f"{text} (listed in {args.pending} as {key}, but passes)")
        else:
            misses.append(f"{text} (listed as {key})")
    else:
        (passes if condition else failures).append(text)
    return condition


# LIBRARY
masters = {}
layers = []
site_height = None
for name in lef_files:
    macro = None
    pin = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None and pin is None:
                layer = words[1]
            elif words[0] == "TYPE" and words[1] == "ROUTING" and macro is None:
                if layer not in layers:
                    layers.append(layer)
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and macro is None and site == "asap7sc7p5t":
                site_height = float(words[3])
            elif words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": (0.0, 0.0), "class": "", "inputs": set(), "outputs": set()}
            elif macro and words[0] == "CLASS":
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                masters[macro][kind].add(pin)
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[macro]["inputs"].discard(pin)
                masters[macro]["outputs"].discard(pin)
            elif macro and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
layer_rank = {name: index for index, name in enumerate(layers)}


def area(master):
    width, height = masters[master]["size"]
    return width * height


# LAYOUT
units = 1000.0
die = None
rows = []
components = {}
pins = {}
nets = {}
net_layers = set()
supply_shapes = defaultdict(list)


def items(lines):
    text = []
    for line in lines:
        if line.startswith("END "):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def boxes(text):
    return [tuple(float(value) / units for value in match)
            for match in re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]


def transform(rectangle, x, y, orient):
    x0, y0, x1, y1 = rectangle
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a),
    }[orient]
    points = [turned(a, b) for a, b in corners]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


with open(args.def_file) as layout:
    lines = iter(layout)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            values = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            rows.append((x / units, y / units, (x + count * step) / units, y / units + site_height))
        elif words[0] == "COMPONENTS":
            for item in items(lines):
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, status, float(x) / units, float(y) / units, orient)
                else:
                    name, master = item.split()[1:3]
                    components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
        elif words[0] == "PINS":
            for item in items(lines):
                name = item.split()[1]
                net = re.search(r"\+ NET (\S+)", item)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
                layer = re.search(r"\+ LAYER (\S+)", item)
                shapes = []
                if place:
                    x, y = float(place.group(1)) / units, float(place.group(2)) / units
                    shapes = [transform(box, x, y, place.group(3)) for box in boxes(item)]
                pins[name] = {"net": net.group(1) if net else None, "shapes": shapes,
                              "layer": layer.group(1) if layer else None,
                              "special": "+ SPECIAL" in item}
        elif words[0] == "SPECIALNETS":
            for item in items(lines):
                name = item.split()[1]
                for layer, width, x0, y0, x1, y1 in re.findall(
                        r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", item):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    half = float(width) / units / 2
                    x0, y0, x1, y1 = (float(value) / units for value in (x0, y0, x1, y1))
                    if x0 == x1:
                        shape = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        shape = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    supply_shapes[(name, layer)].append(shape)
        elif words[0] == "NETS":
            for item in items(lines):
                name = item.split()[1]
                head = item.split(" + ")[0]
                connections = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[name] = connections
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item):
                    net_layers.add(layer)

core = (min(row[0] for row in rows), min(row[1] for row in rows),
        max(row[2] for row in rows), max(row[3] for row in rows))
core_width = core[2] - core[0]
core_height = core[3] - core[1]
core_area = core_width * core_height
print(f"layout: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
      f"core {core_width:.2f} x {core_height:.2f} um, {len(components)} components")

# OUTLINE
check(abs(core_width / core_height - ASPECT) <= ASPECT_TOLERANCE,
      f"outline: core aspect {core_width / core_height:.3f}, target {ASPECT}")
banks = {name: value for name, value in components.items() if value[0] == BANK}
macro_area = sum(area(value[0]) for value in banks.values())

# The spare-cell fabric (spare_rROW_cCOLUMN_KIND) enters at placement, so the synthesized netlist
# lacks it. It is counted apart: left out of the starting utilization, and held to the room that
# the target's tolerance leaves above it, as if it had been there from synthesis.
SPARE = re.compile(r"spare_r\d+_c\d+_")
fabric = {name: value for name, value in components.items() if SPARE.match(name)}
fabric_area = sum(area(value[0]) for value in fabric.values())
if args.netlist:
    synth_area = 0.0
    with open(args.netlist) as netlist:
        for line in netlist:
            words = line.split(None, 1)
            if words and words[0] in masters and not masters[words[0]]["class"].startswith("BLOCK"):
                synth_area += area(words[0])
    start = (synth_area + macro_area) / core_area
    check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"outline: starting utilization {start:.3f} (synthesized cells {synth_area:.0f} um2, "
          f"macros {macro_area:.0f} um2), target {UTILIZATION}", "starting_utilization")
    room = (UTILIZATION + UTILIZATION_TOLERANCE - start) * core_area
    check(fabric_area <= room, f"outline: the fabric's {len(fabric)} spare cells, {fabric_area:.1f} um2, within the "
          f"{room:.1f} um2 that the starting utilization leaves (with them {start + fabric_area / core_area:.3f})",
          "spare_fabric_room")
cells = {name: value for name, value in components.items() if value[0] != BANK}
cell_area = sum(area(value[0]) for value in cells.values() if not value[0].startswith(("FILLER", "DECAP")))
print(f"utilization: {(cell_area + macro_area) / core_area:.3f} placed "
      f"(cells and taps {cell_area:.0f} um2, the fabric's {fabric_area:.0f} um2 among them, macros {macro_area:.0f} um2, "
      f"core {core_area:.0f} um2)")
unplaced = [name for name, value in components.items() if value[1] == "UNPLACED"]
check(not unplaced, f"placement: {len(unplaced)} unplaced components {unplaced[:3]}")

# MACROS
# Banks stand in facing pairs: the west bank of a pair is mirrored (FN), so that its pins face
# east into the channel, and the east bank is unturned (N). Twelve factor and vector banks line
# the north edge; the base and tile banks form the west cluster below the vector pairs.
patterns = []
with open(args.banks) as listing:
    for line in listing:
        words = line.split("#")[0].split()
        if len(words) == 2:
            patterns.append((words[0], re.compile(words[1])))
bank_boxes = {}
bank_role = {}
for name, (master, status, x, y, orient) in banks.items():
    width, height = masters[master]["size"]
    bank_boxes[name] = (x, y, x + width, y + height)
    bare = name.replace("\\", "")
    found = [(role, int(match.group(1))) for role, pattern in patterns for match in [pattern.search(bare)] if match]
    bank_role[name] = found[0] if found else (None, None)
check(len(banks) == 20, f"macros: {len(banks)} banks, expected 20")
check(all(role and index is not None for role, index in bank_role.values()),
      "macros: every bank's set and number read from its name by the bank file")
check(len(set(bank_role.values())) == len(banks), "macros: no two banks of one set share a number")
check(all(banks[name][4] in ("N", "FN") for name in banks),
      "macros: banks only in N or FN, so that their M4 supply bars run under the M5 straps")
check(all(banks[name][1] in ("FIXED", "FIRM", "COVER") for name in banks), "macros: banks fixed")
for name, box in bank_boxes.items():
    inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
    check(inside, f"macros: {name} inside the core")
for name in banks:
    role, index = bank_role[name]
    top = bank_boxes[name][3]
    if role in NORTH_SETS:
        check(0 <= core[3] - top < 0.048, f"macros: {role} {index} flush with the north edge")
    else:
        check(top < core[3] - 1.0, f"macros: {role} {index} in the west cluster, not on the north edge")

pairs = []
for name, box in bank_boxes.items():
    if banks[name][4] != "FN":
        continue
    partners = [other for other, other_box in bank_boxes.items()
                if banks[other][4] == "N" and abs(other_box[1] - box[1]) < 1e-3 and other_box[0] >= box[2] - 1e-6
                and other_box[0] - box[2] <= MAX_CHANNEL]
    if check(len(partners) == 1, f"macros: {bank_role[name][0]} {bank_role[name][1]} faces one bank across a channel"):
        other = partners[0]
        pairs.append((name, other))
        width = bank_boxes[other][0] - box[2]
        check(width >= MIN_CHANNEL, f"channels: {bank_role[name]} to {bank_role[other]} is {width:.2f} um wide")
        west_role, east_role = bank_role[name][0], bank_role[other][0]
        same_lane = {west_role, east_role} == {"factor_a", "factor_b"} and bank_role[name][1] == bank_role[other][1]
        check(same_lane or west_role == east_role,
              f"macros: pair {bank_role[name]} and {bank_role[other]} share a lane or a set")
faced = {bank for pair in pairs for bank in pair}
check(len(faced) == len(banks), f"macros: {len(faced)} of {len(banks)} banks in facing pairs")

factor_pairs = sorted((bank_boxes[west][0], bank_role[west][1]) for west, east in pairs
                      if (bank_role[west][0] or "").startswith("factor"))
check([lane for x, lane in factor_pairs] == sorted(lane for x, lane in factor_pairs),
      "macros: factor pairs in lane order from west to east")
cluster = [name for name in banks if bank_role[name][0] in CLUSTER_SETS]
vectors = [name for name in banks if bank_role[name][0] == "vector"]
cluster_east = max(bank_boxes[name][2] for name in cluster) if cluster else core[0]
cluster_west = min(bank_boxes[name][0] for name in cluster) if cluster else core[0]
check(all(bank_boxes[name][0] >= cluster_west - 1e-3 and bank_boxes[name][2] <= cluster_east + 1e-3
          for name in vectors), "macros: vector pairs above the west cluster")
factor_west = min((bank_boxes[name][0] for name in banks if (bank_role[name][0] or "").startswith("factor")),
                  default=0)
check(factor_west >= cluster_east - 1e-3, "macros: factor pairs east of the west cluster, above the lanes")
check(cluster_west - core[0] >= MIN_WEST_BAND, f"macros: west band of {cluster_west - core[0]:.2f} um for the AXI side")

# KEEP-OUTS
# No cell within the halo of a bank.
grid = defaultdict(list)
for name, box in bank_boxes.items():
    for gx in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
        for gy in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
            grid[(gx, gy)].append(box)
intruders = []
for name, (master, status, x, y, orient) in cells.items():
    if status == "UNPLACED":
        continue
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    for box in grid[(int(x // BIN), int(y // BIN))]:
        if x < box[2] + HALO and x + width > box[0] - HALO and y < box[3] + HALO and y + height > box[1] - HALO:
            intruders.append(name)
            break
check(not intruders, f"keep-outs: {len(intruders)} cells within {HALO} um of a bank {intruders[:3]}")

# REGIONS
# Every region keeps 10% of its rows free for the hold and transition ECO: the west band, the
# strip under the cluster, the lane area, each bank channel, and every 20 um bin.
north_bottom = min((bank_boxes[name][1] for name in banks if bank_role[name][0] in NORTH_SETS), default=core[3])
cluster_bottom = min((bank_boxes[name][1] for name in cluster), default=core[1])
regions = {
    "west band": (core[0], core[1], cluster_west, core[3]),
    "cluster strip": (cluster_west, core[1], cluster_east, cluster_bottom),
    "lanes": (cluster_east, core[1], core[2], north_bottom),
}
for west, east in pairs:
    role, index = bank_role[west]
    regions[f"channel {role} {index}"] = (bank_boxes[west][2], bank_boxes[west][1], bank_boxes[east][0], bank_boxes[west][3])


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


bins = {}
for gx in range(int((core[2] - core[0]) // BIN) + 1):
    for gy in range(int((core[3] - core[1]) // BIN) + 1):
        x0, y0 = core[0] + gx * BIN, core[1] + gy * BIN
        bins[(gx, gy)] = (x0, y0, min(x0 + BIN, core[2]), min(y0 + BIN, core[3]))
row_area = defaultdict(float)
used_area = defaultdict(float)
spare_area = defaultdict(float)
for row in rows:
    for name, box in list(regions.items()) + [(("bin",) + key, box) for key, box in bins.items()]:
        row_area[name] += overlap(row, box)
for name, (master, status, x, y, orient) in cells.items():
    if status == "UNPLACED" or master.startswith(("FILLER", "DECAP")):
        continue
    width, height = masters[master]["size"]
    centre = (x + width / 2, y + height / 2)
    for region, box in regions.items():
        if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
            used_area[region] += width * height
            spare_area[region] += width * height if name in fabric else 0.0
            break
    key = (int((centre[0] - core[0]) // BIN), int((centre[1] - core[1]) // BIN))
    used_area[("bin",) + key] += width * height
# The fabric's cells take rows like any other and count in the density; they are shown apart.
print(f"{'region':24s} {'rows um2':>9s} {'cells um2':>9s} {'spares um2':>10s} {'density':>8s}")
for region in regions:
    density = used_area[region] / row_area[region] if row_area[region] else 0.0
    print(f"{region:24s} {row_area[region]:9.1f} {used_area[region]:9.1f} {spare_area[region]:10.1f} "
          f"{100 * density:7.1f}%")
    check(density <= 1 - MIN_WHITESPACE, f"whitespace: {region} at {100 * (1 - density):.1f}%")
dense = [(used_area[("bin",) + key] / row_area[("bin",) + key], key) for key in bins
         if row_area[("bin",) + key] >= MIN_BIN_ROWS]
worst, where = max(dense)
check(worst <= 1 - MIN_WHITESPACE, f"whitespace: densest {BIN:.0f} um bin at {100 * (1 - worst):.1f}% free, "
      f"at ({bins[where][0]:.0f}, {bins[where][1]:.0f}) um")

# PINS
order = defaultdict(list)
with open(args.pin_order) as listing:
    for line in listing:
        words = line.split("#")[0].split()
        if words:
            order[words[0]].append(words[1])
listed = [pin for edge in order for pin in order[edge]]
signal_pins = {name for name, pin in pins.items() if not pin["special"]}
check(set(listed) == signal_pins and len(listed) == len(set(listed)),
      f"pins: the pin-order file lists each of the {len(signal_pins)} signal ports once "
      f"(missing {sorted(signal_pins - set(listed))[:3]}, extra {sorted(set(listed) - signal_pins)[:3]})")
south = order.get("south", [])
check(all(south[i + 1] == south[i].replace("xin_", "xout_") for i in range(0, len(south) - 1)
          if south[i].startswith("xin_")), "pins: each xin bit lies beside the same xout bit in the order")


def edge_of(shape):
    distances = {"west": shape[0] - die[0], "south": shape[1] - die[1],
                 "east": die[2] - shape[2], "north": die[3] - shape[3]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1e-3 else None


top_layer = tomllib.load(open(args.limits, "rb")).get("routing", {}).get("top_layer", "M7")
for edge, names in order.items():
    placed = [(name, pins[name]["shapes"][0]) for name in names if name in pins and pins[name]["shapes"]]
    wrong = [name for name, shape in placed if edge_of(shape) != edge]
    check(len(placed) == len(names) and not wrong,
          f"pins: {len(placed)} of {len(names)} {edge} pins placed on the {edge} edge {wrong[:3]}")
    along = [((shape[0] + shape[2]) / 2 if edge in ("south", "north") else (shape[1] + shape[3]) / 2)
             for name, shape in placed]
    check(all(b > a for a, b in zip(along, along[1:])), f"pins: {edge} pins in the listed order")
high = [name for name in signal_pins if pins[name]["layer"] and layer_rank[pins[name]["layer"]] > layer_rank[top_layer]]
check(not high, f"routing: signal pins at or under {top_layer} {high[:3]}")

# SCAN
instance_master = {name: value[0] for name, value in components.items()}
loads = defaultdict(list)
driver = {}
port_of_net = defaultdict(list)
for net, connections in nets.items():
    for inst, pin in connections:
        if inst == "PIN":
            port_of_net[net].append(pin)
            continue
        master = masters[instance_master[inst]]
        if pin in master["outputs"]:
            driver[net] = (inst, pin)
        else:
            loads[net].append((inst, pin))
net_of = {}
for net, connections in nets.items():
    for inst, pin in connections:
        net_of[(inst, pin)] = net


# Timing repair also takes the clock inverters (CKINVDC) as repeaters on data nets, scan links too.
def repeater(inst):
    return re.match(r"(BUF|INV|HB|CKINVDC)", instance_master[inst]) is not None


def forward(net, pin_name):
    """Loads named pin_name on net, through buffers and inverters."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads[current]:
            if pin == pin_name:
                found.append(inst)
            elif repeater(inst):
                stack.extend(net_of[(inst, out)] for out in masters[instance_master[inst]]["outputs"]
                             if (inst, out) in net_of)
    return found, seen


def source(net, through=("A", "CLK")):
    """The port or register at the head of net, through repeaters and clock gates."""
    for _ in range(64):
        if port_of_net.get(net) and net not in driver:
            return ("port", port_of_net[net][0])
        if net not in driver:
            return ("none", net)
        inst, pin = driver[net]
        inputs = masters[instance_master[inst]]["inputs"]
        follow = [name for name in through if name in inputs]
        if not (repeater(inst) or instance_master[inst].startswith("ICG")) or not follow:
            return ("cell", inst)
        net = net_of.get((inst, follow[0]))
        if net is None:
            return ("none", inst)
    return ("none", net)


flops = {name for name, master in instance_master.items() if masters[master]["class"] == "CORE" and
         re.match(r"(DFF|SDF|DHL|DLL)", master)}
# The fabric's flops stay plain and off the chains, so that a metal fix that takes one changes
# no chain.
spare_flops = {name for name in flops if name in fabric}
check(all(not instance_master[name].startswith("SDF") for name in spare_flops),
      f"scan: the fabric's {len(spare_flops)} flops plain, without scan")
plain = sorted(name for name in flops - spare_flops if not instance_master[name].startswith("SDFH"))
check(not plain, f"scan: {len(plain)} flops without scan {plain[:3]}")
scan_flops = {name for name in flops if instance_master[name].startswith("SDFH")}
domain = {}
for flop in scan_flops:
    kind, name = source(net_of.get((flop, "CLK")))
    domain[flop] = name if kind == "port" else None
check(all(domain[flop] in ("clk", "aclk") for flop in scan_flops),
      f"scan: every scan flop clocked from clk or aclk "
      f"({sum(domain[flop] not in ('clk', 'aclk') for flop in scan_flops)} not)")

chained = defaultdict(int)
chains = []
for index in range(CHAINS):
    port_in = f"scan_in[{index}]"
    net = pins.get(port_in, {}).get("net")
    members = []
    end = None
    while net is not None:
        followers, reached = forward(net, "SI")
        exits = [port for visited in reached for port in port_of_net.get(visited, []) if port.startswith("scan_out")]
        if followers and not exits:
            if len(followers) > 1:
                failures.append(f"scan: chain {index} branches after {len(members)} flops")
                break
            flop = followers[0]
            if flop in members:
                failures.append(f"scan: chain {index} loops at {flop}")
                break
            members.append(flop)
            chained[flop] += 1
            net = net_of.get((flop, "QN"))
        else:
            end = exits[0] if exits else None
            break
    chains.append((index, members, end))
    check(end == f"scan_out[{index}]", f"scan: chain {index} from {port_in} ends at {end}")
    check(len({domain.get(flop) for flop in members}) == 1, f"scan: chain {index} keeps to one clock")
    if members:
        last = members[-1]
        head = source(net_of.get((last, "D")), through=("A",))
        first_stage = "sync" in last and not (head[0] == "cell" and "sync" in head[1] and head[1] in scan_flops)
        check(not first_stage, f"scan: chain {index} does not end on a synchronizer's first stage")
lengths = [len(members) for index, members, end in chains]
print(f"scan: {len(chains)} chains, {min(lengths)} to {max(lengths)} flops, "
      f"{sum(lengths)} of {len(scan_flops)} scan flops")
check(sum(lengths) == len(scan_flops) and all(count == 1 for count in chained.values()),
      "scan: every scan flop on exactly one chain")
enable = pins.get("scan_en", {}).get("net")
enabled, tree = forward(enable, "SE") if enable else ([], set())
check(set(enabled) >= scan_flops, f"scan: scan_en reaches the SE pin of every scan flop "
      f"({len(scan_flops - set(enabled))} missed)")
fanout = max(len(loads[net]) for net in tree) if tree else 0
check(len(tree) > 1 and fanout <= 64, f"scan: scan_en drives a buffer tree ({len(tree)} nets, fanout {fanout} at most)")

# NAMES
# A netlist written from the layout must read back: no cell may share its name with a net.
clashes = sorted(set(components) & set(nets))
check(not clashes, f"names: {len(clashes)} cells named as a net {clashes[:3]}")

# ROUTING LAYERS
signal_high = sorted(layer for layer in net_layers if layer in layer_rank and layer_rank[layer] > layer_rank[top_layer])
check(not signal_high, f"routing: signal wires at or under {top_layer} (found {sorted(net_layers) or 'no wires'})")
for script in sorted(os.listdir(args.scripts)):
    if not script.endswith(".tcl"):
        continue
    with open(os.path.join(args.scripts, script)) as text:
        for number, line in enumerate(text, 1):
            for low, high in re.findall(r"-(?:signal|clock) (M\d)-(M\d)", line):
                check(layer_rank[high] <= layer_rank[top_layer],
                      f"routing: {script}:{number} routes {low} to {high}, at most {top_layer}")
            for high in re.findall(r"-top_routing_layer (M\d)", line):
                check(layer_rank[high] <= layer_rank[top_layer],
                      f"routing: {script}:{number} routes up to {high}, at most {top_layer}")

# POWER SOURCES
if args.power:
    sources = tomllib.load(open(args.power, "rb")).get("power", {}).get("sources", {})
    for net, points in sources.items():
        shapes = supply_shapes.get((net, "M9"), [])
        off = [point for point in points if point[0] != "M9" or not any(
            shape[0] <= point[1] <= shape[2] and shape[1] <= point[2] <= shape[3] for shape in shapes)]
        check(points and not off, f"power: {len(points)} {net} sources on its M9 straps {off[:2]}")

# VERDICT
for text in passes:
    print(f"pass  {text}")
for text in misses:
    print(f"MISS  {text}")
for text in failures:
    print(f"FAIL  {text}")
print(f"floorplan check: {len(passes)} passed, {len(failures)} failed, {len(misses)} listed misses")
sys.exit(1 if failures else 0)
