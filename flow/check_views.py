import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Check the hand-off views of each revision of the block against its netlist.")
parser.add_argument("--revision", nargs=3, action="append", required=True, metavar=("VIEWS", "TRANSITION", "HOLD"),
                    help="a views folder, with the data-net transition limit and the hold uncertainty within a clock"
                         " (ps) that its constraints carry")
parser.add_argument("--pin-order", required=True, help="the pin-order file that the floorplan placed the pins by")
parser.add_argument("--top", default="ifs")
args = parser.parse_args()

top = args.top
corners = ["slow", "typical", "fast"]
modes = ["func", "shift"]
edges = ["west", "south", "east", "north"]
names = [f"{top}.v", f"{top}.lef", f"{top}.gds", f"{top}_pins.txt"]
names += [f"{top}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
names += [f"{top}_{mode}.sdc" for mode in modes]
faults = []


def fault(view, text):
    faults.append(f"{view}: {text}")


def read(path):
    with open(path) as file:
        return file.read()


def compare(view, found, expected):
    if found != expected:
        missing = sorted(expected - found)[:5]
        extra = sorted(found - expected)[:5]
        fault(view, f"{len(found)} ports, {len(expected)} expected (missing {missing}, unknown {extra})")


# PLANNED PIN ORDER
planned = {edge: [] for edge in edges}
for number, line in enumerate(read(args.pin_order).splitlines(), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 2 or words[0] not in planned:
        fault(args.pin_order, f"line {number} unparsed: {line!r}")
        continue
    planned[words[0]].append(words[1])


def check(views, transition, hold):
    """Check one revision's folder and return what the revisions are compared by."""
    def path(name):
        return os.path.join(views, name)

    # PRESENCE
    absent = [name for name in names if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0]
    for name in absent:
        fault(path(name), "missing or empty")
    if absent:
        return None

    # NETLIST
    # The netlist's ports are the reference for every other view.
    netlist = read(path(f"{top}.v"))
    ports = {}
    header = re.search(rf"^module {top} \(.*?\);(.*?)^\s*(wire|[A-Za-z]\w* \S+ \()", netlist, re.S | re.M)
    if not header or not netlist.rstrip().endswith("endmodule"):
        fault(path(f"{top}.v"), f"no whole module {top}")
    else:
        for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);",
                                                    header.group(1), re.M):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
        if not ports:
            fault(path(f"{top}.v"), "no ports")
        if re.search(r"^\s*(FILLER|TAPCELL)\w* ", netlist, re.M):
            fault(path(f"{top}.v"), "fill or tap cells left in")
    expected = set(ports)
    frozen = {
        "registers": len(re.findall(r"^\s*(?:SDF|DFF)\w* ", netlist, re.M)),
        "clock gates": len(re.findall(r"^\s*ICG\w* ", netlist, re.M)),
        "banks": len(re.findall(r"^\s*fakeram7_256x32 ", netlist, re.M)),
    }

    # ABSTRACT
    lef = read(path(f"{top}.lef"))
    macro = re.search(rf"^MACRO {top}$(.*?)^END {top}$", lef, re.S | re.M)
    lef_size = None
    lef_pins = {}
    if not macro or not lef.rstrip().endswith("END LIBRARY"):
        fault(path(f"{top}.lef"), f"no whole macro {top}")
    else:
        pins = set(re.findall(r"^\s*PIN (\S+)", macro.group(1), re.M))
        compare(path(f"{top}.lef"), pins - {"VDD", "VSS"}, expected)
        if not {"VDD", "VSS"} <= pins:
            fault(path(f"{top}.lef"), "no VDD and VSS pins")
        for name, body in re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", macro.group(1), re.S | re.M):
            shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
            if len(shapes) == 1:
                lef_pins[name] = (shapes[0][0], *map(float, shapes[0][1:]))
        obstruction = re.search(r"^\s*OBS$(.*?)^\s*END$", macro.group(1), re.S | re.M)
        layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
        if not {f"M{number}" for number in range(1, 8)} <= layers:
            fault(path(f"{top}.lef"), f"obstructions do not cover M1 to M7 (found {sorted(layers)})")
        size = re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(1))
        lef_size = (float(size.group(1)), float(size.group(2))) if size else None

    # LAYOUT
    try:
        layout = db.Layout()
        layout.read(path(f"{top}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [top]:
            fault(path(f"{top}.gds"), f"top cells {tops}")
        else:
            box = layout.top_cell().dbbox()
            if lef_size and (abs(box.width() - lef_size[0]) > 0.001 or abs(box.height() - lef_size[1]) > 0.001):
                fault(path(f"{top}.gds"), f"{box.width()} x {box.height()} um against the abstract's {lef_size}")
    except RuntimeError as error:
        fault(path(f"{top}.gds"), f"unreadable ({str(error).splitlines()[0]})")

    # PIN ORDER
    # Every port once, on the edge and in the order of the planned file, each at its centre in the
    # abstract's pin shape, and listed in the order of its position along the edge.
    name = path(f"{top}_pins.txt")
    placed = {edge: [] for edge in edges}
    positions = []
    for number, line in enumerate(read(path(f"{top}_pins.txt")).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            edge, pin, layer, x, y = words
            x, y = float(x), float(y)
            if edge not in placed:
                raise ValueError
        except ValueError:
            fault(name, f"line {number} unparsed: {line!r}")
            continue
        placed[edge].append(pin)
        positions.append((edge, pin, layer, x, y))
        shape = lef_pins.get(pin)
        if lef_size and not (shape and shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]):
            fault(name, f"{pin} on {layer} at ({x}, {y}) is not in the abstract's pin {shape}")
    listed = [pin for edge in edges for pin in placed[edge]]
    if len(listed) != len(set(listed)):
        fault(name, f"pins listed twice {sorted({pin for pin in listed if listed.count(pin) > 1})[:5]}")
    compare(name, set(listed), expected)
    for edge in edges:
        if placed[edge] != planned[edge]:
            first = next((index for index, (found, plan) in enumerate(zip(placed[edge], planned[edge])) if found != plan),
                         min(len(placed[edge]), len(planned[edge])))
            fault(name, f"{edge} edge has {len(placed[edge])} pins, {len(planned[edge])} planned, and differs from"
                        f" {args.pin_order} at position {first}")
        along = [x if edge in ("south", "north") else y for found, pin, layer, x, y in positions if found == edge]
        if along != sorted(along):
            fault(name, f"{edge} edge not listed in order along the edge")

    # TIMING MODELS
    # The late clock-to-output of each output, at the least slew and load, must grow from the fast
    # corner to the slow one.
    clock_to_output = {}
    for corner in corners:
        name = f"{top}_{corner}.lib"
        liberty = read(path(name))
        if liberty.count("{") != liberty.count("}") or not re.search(rf'cell \("{top}"\)', liberty):
            fault(path(name), f"no whole cell {top}")
            continue
        chunks = re.split(r'\bpin\("([^"]+)"\)', liberty.split(f'cell ("{top}")', 1)[1])
        pins = dict(zip(chunks[1::2], chunks[2::2]))
        compare(path(name), set(pins), expected)
        arcs = 0
        for pin, text in pins.items():
            for group in text.split("timing()")[1:]:
                arcs += 1
                if "rising_edge" not in group or "sdf_cond" in group:
                    continue
                values = [float(number) for table in re.findall(r'cell_(?:rise|fall)\(\w+\) \{\s*values\(([^)]*)\)', group)
                          for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
                if values:
                    clock_to_output.setdefault(pin, {})[corner] = min(values)
        outputs = {pin for pin, direction in ports.items() if direction == "output"}
        untimed = sorted(pin for pin in outputs if corner not in clock_to_output.get(pin, {}))
        if not arcs or untimed:
            fault(path(name), f"{arcs} timing arcs, outputs without a clock arc: {untimed[:5]}")
    for pin, delays in sorted(clock_to_output.items()):
        if len(delays) == len(corners) and not delays["fast"] < delays["typical"] < delays["slow"]:
            fault(path(f"{top}_*.lib"), f"{pin} clock-to-output {delays} does not grow from fast to slow")

    # PARASITICS
    net_counts = {}
    for corner in corners:
        name = f"{top}_{corner}.spef"
        text = read(path(name))
        spef_ports = re.search(r"^\*PORTS\n(.*?)\n\n", text, re.S | re.M)
        if not re.search(rf'^\*DESIGN "{top}"', text, re.M) or not spef_ports or not text.rstrip().endswith("*END"):
            fault(path(name), "no whole SPEF of the block")
            continue
        compare(path(name), {line.split()[0] for line in spef_ports.group(1).splitlines()}, expected)
        net_counts[corner] = text.count("\n*D_NET ")
    if len(set(net_counts.values())) > 1 or 0 in net_counts.values():
        fault(path(f"{top}_*.spef"), f"nets per corner {net_counts}")

    # CONSTRAINTS
    # Every port is a clock, or has a port delay, or is named by an exception. The revision's data-net
    # transition limit and hold uncertainty hold in both modes.
    for mode, value in zip(modes, ("0", "1")):
        name = path(f"{top}_{mode}.sdc")
        sdc = read(path(f"{top}_{mode}.sdc"))
        commands = sdc.replace("\\\n", " ").splitlines()
        clocks = {port for line in commands if line.startswith("create_clock ")
                  for port in re.findall(r"get_ports \{(\S+)\}", line)}
        delayed = {port for line in commands if re.match(r"set_(input|output)_delay ", line)
                   for port in re.findall(r"get_ports \{(\S+)\}", line)}
        excepted = {port for line in commands if re.match(r"set_(max_delay|false_path) ", line)
                    for port in re.findall(r"get_ports \{(\S+)\}", line)}
        named = set(re.findall(r"get_ports \{(\S+)\}", sdc))
        if named - expected:
            fault(name, f"unknown ports {sorted(named - expected)[:5]}")
        if clocks != {"clk", "aclk"} or "set_propagated_clock" not in sdc:
            fault(name, f"clocks {sorted(clocks)}, propagated: {'set_propagated_clock' in sdc}")
        if expected - clocks - delayed - excepted:
            fault(name, f"ports without a delay {sorted(expected - clocks - delayed - excepted)[:5]}")
        for control in ("scan_en", "scan_mode"):
            if f"set_case_analysis {value} [get_ports {{{control}}}]" not in sdc:
                fault(name, f"{control} not held at {value}")
        limits = re.findall(r"^set_max_transition (\S+) \[current_design\]$", sdc, re.M)
        if [float(limit) for limit in limits] != [float(transition)]:
            fault(name, f"data-net transition limits {limits}, {transition} expected")
        for clock in ("clk", "aclk"):
            margins = re.findall(rf"^set_clock_uncertainty -hold (\S+) {clock}$", sdc, re.M)
            if [float(margin) for margin in margins] != [float(hold)]:
                fault(name, f"hold uncertainty of {clock} {margins}, {hold} expected")

    return {
        "ports": ports,
        "pins": positions,
        "size": lef_size,
        "frozen": frozen,
        "netlist": hashlib.sha256(netlist.encode()).hexdigest(),
        "timed": clock_to_output,
    }


# REVISIONS
results = {}
for views, transition, hold in args.revision:
    results[views] = check(views, transition, hold)

# The revisions share their pins, outline, registers, clock gates and banks, and differ in their
# netlists.
checked = [(views, result) for views, result in results.items() if result]
for (first, one), (views, other) in zip(checked, checked[1:]):
    if set(one["ports"]) != set(other["ports"]):
        compare(views, set(other["ports"]), set(one["ports"]))
    if one["pins"] != other["pins"]:
        difference = next(((mine, theirs) for mine, theirs in zip(other["pins"], one["pins"]) if mine != theirs), None)
        fault(views, f"pin order differs from {first}'s ({len(other['pins'])} pins against {len(one['pins'])},"
                     f" first difference {difference})")
    for key in ("size", "frozen"):
        if one[key] != other[key]:
            fault(views, f"{key} {other[key]} against {one[key]} in {first}")
    if one["netlist"] == other["netlist"]:
        fault(views, f"netlist is the same as {first}'s")

if faults:
    sys.exit("\n".join(faults))
for views, result in results.items():
    sample = next(iter(sorted(result["timed"])))
    print(f"{views}: {len(names)} files, {len(result['ports'])} ports, {len(result['pins'])} pins in order,"
          f" {result['frozen']['registers']} registers, {len(result['timed'])} outputs timed;"
          f" {sample} clock-to-output {result['timed'][sample]} ps")
