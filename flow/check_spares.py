import argparse
import math
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(
    description="Hold a layout's spare-cell fabric and revision tie pairs to their rules, and list the fabric.")
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("netlist", help="Verilog netlist written from the same layout")
parser.add_argument("--report", required=True, help="file that lists every spare cell")
parser.add_argument("--revision", help="revision byte that the ties must give, such as 0x01")
parser.add_argument("--used", help="a metal fix's change list, whose 'spares' line names the spare cells it took")
parser.add_argument("--before-tree", action="store_true",
                    help="a placed layout, whose spare flops hang on the clock ports until the tree is built")
parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's technology, cells and banks)")
args = parser.parse_args()

# BOUNDS
# Manhattan distances between cell centres, in um. The grid's 31.8 x 28.3 um pitch puts every
# point of a full grid within 30 um of a cluster, and clusters moved into the bank channels add a
# few. A fix's four flops come from four clusters, and from a corner of the core the fourth lies
# one and a half pitches away in each direction, 90 um. The six aclk flops stand in one column,
# about 18 um from the west edge, so from the band's north or south corner the fourth lies three
# and a half pitches up or down and 18 um across, 117 um.
KIND_DISTANCE = 40.0
FIX_GATES = 20
FIX_FLOPS = 4
FIX_REACH = {"clk": 95.0, "aclk": 120.0}
ACLK_FLOPS = 4
PAIR_DISTANCE = 2.0
REVISION_BITS = 8

GATE_KINDS = ("nand2", "nor2", "aoi21", "oai21", "xor")
KINDS = GATE_KINDS + ("inv", "buf", "flop clk")
KIND_OF_MASTER = [
    (r"NAND2x", "nand2"), (r"NOR2x", "nor2"), (r"AOI21x", "aoi21"), (r"OAI21x", "oai21"),
    (r"X(N)?OR2x", "xor"), (r"INVx", "inv"), (r"BUFx", "buf"), (r"DFFHQNx", "flop"),
    (r"TIELOx", "tie low"), (r"TIEHIx", "tie high"),
]
SPARE = re.compile(r"spare_r(\d+)_c(\d+)_\w+$")
REGISTER = re.compile(r"(DFF|SDF)")
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"ICG")

failures = []
passes = []


def check(condition, text):
    (passes if condition else failures).append(text)
    return condition


class Unparsed(Exception):
    pass


# LIBRARY
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
lef_files = args.lef if args.lef is not None else [
    os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef")]
masters = {}
for name in lef_files:
    macro = None
    pin = None
    with open(name) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": (0.0, 0.0), "block": False, "inputs": set(), "outputs": set()}
            elif macro and words[0] == "CLASS":
                masters[macro]["block"] = words[1] == "BLOCK"
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                masters[macro]["inputs"].discard(pin)
                masters[macro]["outputs"].discard(pin)
            elif macro and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


def plain(name):
    return name.replace("\\", "")


# LAYOUT
def read_def(path):
    units = None
    places = {}
    sections = set()
    with open(path) as layout:
        lines = iter(layout)
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                text = ""
                for line in lines:
                    if line.startswith("END COMPONENTS"):
                        break
                    text += " " + line.strip()
                    if not text.rstrip().endswith(";"):
                        continue
                    item, text = text.strip(), ""
                    match = re.match(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
                    if not match:
                        match = re.match(r"- (\S+) (\S+)\s*(?:\+ SOURCE \S+\s*)?;$", item)
                        if not match:
                            raise Unparsed(f"{path}: component line '{item[:80]}'")
                        places[plain(match.group(1))] = (match.group(2), None)
                        continue
                    name, master, x, y, orient = match.groups()
                    places[plain(name)] = (master, (float(x), float(y), orient))
    if units is None or "COMPONENTS" not in sections:
        raise Unparsed(f"{path}: no units or no COMPONENTS section")
    return {name: (master, None if place is None else (place[0] / units, place[1] / units, place[2]))
            for name, (master, place) in places.items()}


def read_netlist(path):
    """Cells and their connections of a flat structural netlist; assigns join nets."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", " ", netlist.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
    cells = {}
    joined = {}
    ports = {}
    modules = 0

    def find(net):
        while joined.get(net, net) != net:
            net = joined[net]
        return net

    def nets_of(value, where):
        value = value.strip()
        if not value:
            return []
        if value.startswith("{") and value.endswith("}"):
            return [net for part in split_top(value[1:-1]) for net in nets_of(part, where)]
        if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", value):
            return [None]
        if re.fullmatch(token, value):
            return [plain(re.sub(r"\s+", "", value))]
        raise Unparsed(f"{path}: connection '{value[:60]}' in {where}")

    def split_top(text):
        parts, depth, current = [], 0, ""
        for char in text:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return parts

    # Escaped names end at white space, and may hold a semicolon of their own.
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;|\S+", text)
    for statement in statements:
        body = statement.strip().rstrip(";").strip()
        words = body.split()
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] == "endmodule":
            if body != "endmodule":
                raise Unparsed(f"{path}: '{body[:60]}'")
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            declared = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", body, re.S)
            if not declared:
                raise Unparsed(f"{path}: declaration '{body[:60]}'")
            kind, bus, high, low, names = declared.groups()
            for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
                name = plain(name)
                if kind != "wire":
                    bits = range(min(int(low), int(high)), max(int(low), int(high)) + 1) if bus else [None]
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = kind
            continue
        if words[0] == "assign":
            match = re.fullmatch(rf"assign\s+({token})\s*=\s*({token}|\d*'[bhd][0-9a-fA-F]+)", body)
            if not match:
                raise Unparsed(f"{path}: '{body[:60]}'")
            left = nets_of(match.group(1), "assign")[0]
            right = nets_of(match.group(2), "assign")[0]
            if right is not None:
                joined[find(left)] = find(right)
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", body, re.S)
        if not match or match.group(1) not in masters:
            raise Unparsed(f"{path}: statement '{body[:60]}'")
        master, name, pins_text = match.groups()
        name = plain(name)
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", pins_text):
            bits = nets_of(value, name)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = net
        cells[name] = (master, connections)
    if modules != 1 or not cells:
        raise Unparsed(f"{path}: {modules} modules and {len(cells)} cells, expected one module")
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if net is not None:
                connections[pin] = find(net)
    return cells, {find(name): kind for name, kind in ports.items()}


def read_used(path):
    with open(path) as changes:
        lines = [line.split() for line in changes if line.startswith("spares")]
    if len(lines) != 1:
        raise Unparsed(f"{path}: {len(lines)} 'spares' lines, expected one")
    return {plain(name) for name in lines[0][1:]}


try:
    placed = read_def(args.def_file)
    cells, ports = read_netlist(args.netlist)
    used = read_used(args.used) if args.used else set()
except (Unparsed, OSError, UnicodeDecodeError, ValueError) as error:
    print(f"FAIL  input: {error}")
    print("spare check: 0 passed, 1 failed")
    sys.exit(1)

# CONNECTIVITY
driver = {}
loads = defaultdict(list)
for name, (master, connections) in cells.items():
    for pin, net in connections.items():
        if net is None:
            continue
        if pin.split("[")[0] in masters[master]["outputs"]:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def clock_source(net):
    """The clock port at the head of a clock pin's net, through repeaters and clock gates, and
    the cell that drives the pin, or None where the port does."""
    leaf = driver.get(net, (None, None))[0]
    for _ in range(64):
        if net is None:
            return None, leaf
        if net in ports and net not in driver:
            return net, leaf
        if net not in driver:
            return None, leaf
        name, pin = driver[net]
        master = cells[name][0]
        if REPEATER.match(master):
            net = cells[name][1].get("A")
        elif CLOCK_GATE.match(master):
            net = cells[name][1].get("CLK")
        else:
            return None, leaf
    return None, leaf


def centre(name):
    master, place = placed[name]
    width, height = masters[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def kind_of(master):
    for pattern, kind in KIND_OF_MASTER:
        if re.match(pattern, master):
            return kind
    return None


# FABRIC
spares = sorted(name for name in cells if SPARE.match(name))
missing = sorted(set(name for name in placed if SPARE.match(name)) ^ set(spares))
check(not missing, f"fabric: the DEF and the netlist hold the same spare cells {missing[:3]}")
unplaced = [name for name in spares if name not in placed or placed[name][1] is None]
check(not unplaced, f"fabric: every spare cell placed {unplaced[:3]}")
spares = [name for name in spares if name not in unplaced]
check(spares, f"fabric: {len(spares)} spare cells")

# A spare that a metal fix took is held only to its place and its clock, and must be in use.
strangers = sorted(used - set(spares))
check(not strangers, f"fabric: every spare that the fix lists is a placed spare cell {strangers[:3]}")
clusters = defaultdict(list)
entries = []
faults = defaultdict(list)
for name in spares:
    taken = name in used
    master, connections = cells[name]
    row, column = (int(value) for value in SPARE.match(name).groups())
    cluster = f"spare_r{row}_c{column}"
    kind = kind_of(master)
    clock = None
    if kind is None:
        faults["kind"].append(name)
        continue
    ties = []
    for pin in sorted(masters[master]["inputs"]):
        net = connections.get(pin)
        if kind == "flop" and pin == "CLK":
            clock, leaf = clock_source(net)
            if clock is None or not name.endswith(f"_dff_{clock}") or (leaf is None and not args.before_tree):
                faults["tree"].append(f"{name} clocked from {clock} by {leaf or 'the port'}")
            ties.append(f"CLK={leaf or clock}")
            continue
        tie = driver.get(net, (None, None))[0]
        if taken:
            ties.append(f"{pin}={tie}")
            continue
        if tie is None:
            faults["floating"].append(f"{name}/{pin}")
        elif not (tie.startswith(cluster + "_") and kind_of(cells[tie][0]) in ("tie low", "tie high")):
            faults["untied"].append(f"{name}/{pin} from {tie}")
        else:
            ties.append(f"{pin}={tie}")
    for pin in sorted(masters[master]["outputs"]):
        net = connections.get(pin)
        foreign = [load for load in loads.get(net, []) if not (kind.startswith("tie") and load[0].startswith(cluster + "_"))]
        if (foreign or net in ports) and not taken:
            faults["in use"].append(f"{name}/{pin}")
        elif taken and not (foreign or net in ports):
            faults["idle"].append(f"{name}/{pin}")
    if kind == "flop":
        kind = f"flop {clock}"
    clusters[cluster].append((name, kind, taken))
    x, y = centre(name)
    entries.append((name, master, kind, x, y, clock, ties, taken))

check(not faults["kind"], f"fabric: every spare of a known kind {faults['kind'][:3]}")
check(not faults["floating"], f"ties: {len(faults['floating'])} spare inputs floating {faults['floating'][:3]}")
check(not faults["untied"], f"ties: {len(faults['untied'])} spare inputs not tied in their cluster {faults['untied'][:3]}")
check(not faults["tree"], f"clocks: {len(faults['tree'])} spare flops off their tree {faults['tree'][:3]}")
check(not faults["in use"], f"fabric: {len(faults['in use'])} spare outputs drive a load {faults['in use'][:3]}")
check(not faults["idle"], f"fabric: {len(faults['idle'])} outputs of spares that the fix took drive nothing "
      f"{faults['idle'][:3]}")
for cluster, members in sorted(clusters.items()):
    kinds = {kind for name, kind, taken in members}
    absent = [kind for kind in KINDS + ("tie low", "tie high") if kind not in kinds]
    check(not absent, f"fabric: {cluster} holds every kind (missing {absent})")
aclk_flops = [entry for entry in entries if entry[2] == "flop aclk"]
check(len(aclk_flops) >= ACLK_FLOPS, f"fabric: {len(aclk_flops)} aclk flops, at least {ACLK_FLOPS}")

# DISTANCES
registers = []
for name, (master, connections) in cells.items():
    if REGISTER.match(master) and not SPARE.match(name):
        clock, leaf = clock_source(connections.get("CLK"))
        if name not in placed or placed[name][1] is None:
            failures.append(f"registers: {name} not placed")
            continue
        registers.append((name, clock, centre(name)))
stray = [name for name, clock, where in registers if clock not in ("clk", "aclk")]
check(not stray, f"registers: every register clocked from clk or aclk {stray[:3]}")
# Distances count the spares still free.
by_kind = defaultdict(list)
for name, master, kind, x, y, clock, ties, taken in entries:
    if not taken:
        by_kind[kind].append((x, y, name))
cluster_centres = {cluster: (sum(centre(name)[0] for name, kind, taken in members) / len(members),
                             sum(centre(name)[1] for name, kind, taken in members) / len(members))
                   for cluster, members in clusters.items()}


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


worst = {}
for kind in KINDS + ("flop aclk",):
    if not by_kind[kind]:
        failures.append(f"distance: no spare {kind} in the fabric")
        continue
    domain = [entry for entry in registers if kind != "flop aclk" or entry[1] == "aclk"]
    far = max(((min(distance(where, spare) for spare in by_kind[kind]), name) for name, clock, where in domain),
              default=(0.0, None))
    worst[kind] = far
    check(far[0] <= KIND_DISTANCE, f"distance: farthest register {far[0]:.1f} um from a spare {kind} "
          f"({far[1]}), bound {KIND_DISTANCE:.0f} um")

# A fix of FIX_GATES gates and FIX_FLOPS flops of the register's own clock, taken from the
# clusters nearest it.
reach = {"clk": (0.0, None), "aclk": (0.0, None)}
gate_kinds = set(GATE_KINDS)
for name, clock, where in registers:
    if clock not in reach:
        continue
    nearest = sorted(cluster_centres, key=lambda cluster: distance(where, cluster_centres[cluster]))[:8]
    gates = sorted(distance(where, centre(member)) for cluster in nearest
                   for member, kind, taken in clusters[cluster] if kind in gate_kinds and not taken)
    flops = sorted(distance(where, (x, y)) for x, y, spare in by_kind[f"flop {clock}"])
    if len(gates) < FIX_GATES or len(flops) < FIX_FLOPS:
        reach[clock] = (math.inf, name)
        continue
    needed = max(gates[FIX_GATES - 1], flops[FIX_FLOPS - 1])
    if needed > reach[clock][0]:
        reach[clock] = (needed, name)
for clock in ("clk", "aclk"):
    check(reach[clock][0] <= FIX_REACH[clock], f"fix: {FIX_GATES} spare gates and {FIX_FLOPS} {clock} flops "
          f"within {reach[clock][0]:.1f} um of every {clock} register ({reach[clock][1]}), "
          f"bound {FIX_REACH[clock]:.0f} um")

# REVISION TIES
value = 0
for bit in range(REVISION_BITS):
    pair = f"u_regs.g_revision[{bit}].u_tie"
    high, low = f"{pair}.u_high", f"{pair}.u_low"
    present = all(name in cells and name in placed for name in (high, low))
    good = check(present and cells[high][0].startswith("TIEHI") and cells[low][0].startswith("TIELO"),
                 f"revision: bit {bit} has both cells of its tie pair")
    net = f"u_regs.revision[{bit}]"
    source = driver.get(net, (None, None))[0]
    read = bool(loads.get(net))
    check(read and source in (high, low), f"revision: bit {bit} read from {source} ({len(loads.get(net, []))} loads)")
    if good:
        other = low if source == high else high
        idle = [load for pin, tied in cells[other][1].items() for load in loads.get(tied, [])]
        check(not idle, f"revision: bit {bit}'s other tie {other.rsplit('.', 1)[1]} drives nothing {idle[:2]}")
        apart = distance(centre(high), centre(low))
        check(apart <= PAIR_DISTANCE, f"revision: bit {bit}'s ties {apart:.2f} um apart, bound {PAIR_DISTANCE} um")
    value |= (source == high) << bit
if args.revision is not None:
    check(value == int(args.revision, 0), f"revision: ties give 0x{value:02x}, expected {args.revision}")

# REPORT
with open(args.report, "w") as report:
    report.write(f"{'cell':30s} {'master':22s} {'kind':10s} {'x um':>8s} {'y um':>8s} {'clock':6s} {'state':5s} "
                 f"inputs (tie or clock driver)\n")
    for name, master, kind, x, y, clock, ties, taken in entries:
        report.write(f"{name:30s} {master:22s} {kind.replace(' ', '_'):10s} {x:8.2f} {y:8.2f} {clock or '-':6s} "
                     f"{'used' if taken else 'free':5s} {' '.join(ties)}\n")
area = sum(masters[master]["size"][0] * masters[master]["size"][1] for name, master, *rest in entries)
counts = defaultdict(int)
for entry in entries:
    counts[entry[2]] += 1
print(f"fabric: {len(clusters)} clusters, {len(entries)} cells ({len(used)} used by a fix), {area:.1f} um2 "
      f"({', '.join(f'{kind} {count}' for kind, count in sorted(counts.items()))}), listed in {args.report}")
print(f"revision: ties give 0x{value:02x}")

# VERDICT
for text in passes:
    print(f"pass  {text}")
for text in failures:
    print(f"FAIL  {text}")
print(f"spare check: {len(passes)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
