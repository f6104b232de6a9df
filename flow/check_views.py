import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Check the hand-off views of the block against its netlist.")
parser.add_argument("views")
parser.add_argument("--top", default="ifs")
args = parser.parse_args()

corners = ["slow", "typical", "fast"]
modes = ["func", "shift"]
names = [f"{args.top}.v", f"{args.top}.lef", f"{args.top}.gds"]
names += [f"{args.top}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
names += [f"{args.top}_{mode}.sdc" for mode in modes]
faults = []


def fault(view, text):
    faults.append(f"{view}: {text}")


def path(name):
    return os.path.join(args.views, name)


def read(name):
    with open(path(name)) as file:
        return file.read()


def compare(view, found, expected):
    if found != expected:
        missing = sorted(expected - found)[:5]
        extra = sorted(found - expected)[:5]
        fault(view, f"{len(found)} ports, {len(expected)} expected (missing {missing}, unknown {extra})")


# PRESENCE
for name in names:
    if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0:
        fault(name, "missing or empty")
if faults:
    sys.exit("\n".join(faults))

# NETLIST
# The netlist's ports are the reference for every other view.
netlist = read(f"{args.top}.v")
ports = {}
header = re.search(rf"^module {args.top} \(.*?\);(.*?)^\s*(wire|[A-Za-z]\w* \S+ \()", netlist, re.S | re.M)
if not header or not netlist.rstrip().endswith("endmodule"):
    fault(f"{args.top}.v", f"no whole module {args.top}")
else:
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);", header.group(1), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fault(f"{args.top}.v", "no ports")
    if re.search(r"^\s*(FILLER|TAPCELL)\w* ", netlist, re.M):
        fault(f"{args.top}.v", "fill or tap cells left in")
expected = set(ports)

# ABSTRACT
lef = read(f"{args.top}.lef")
macro = re.search(rf"^MACRO {args.top}$(.*?)^END {args.top}$", lef, re.S | re.M)
if not macro or not lef.rstrip().endswith("END LIBRARY"):
    fault(f"{args.top}.lef", f"no whole macro {args.top}")
    lef_size = None
else:
    pins = set(re.findall(r"^\s*PIN (\S+)", macro.group(1), re.M))
    compare(f"{args.top}.lef", pins - {"VDD", "VSS"}, expected)
    if not {"VDD", "VSS"} <= pins:
        fault(f"{args.top}.lef", "no VDD and VSS pins")
    obstruction = re.search(r"^\s*OBS$(.*?)^\s*END$", macro.group(1), re.S | re.M)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    if not {f"M{number}" for number in range(1, 8)} <= layers:
        fault(f"{args.top}.lef", f"obstructions do not cover M1 to M7 (found {sorted(layers)})")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(1))
    lef_size = (float(size.group(1)), float(size.group(2))) if size else None

# LAYOUT
try:
    layout = db.Layout()
    layout.read(path(f"{args.top}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fault(f"{args.top}.gds", f"top cells {tops}")
    else:
        box = layout.top_cell().dbbox()
        if lef_size and (abs(box.width() - lef_size[0]) > 0.001 or abs(box.height() - lef_size[1]) > 0.001):
            fault(f"{args.top}.gds", f"{box.width()} x {box.height()} um against the abstract's {lef_size}")
except RuntimeError as error:
    fault(f"{args.top}.gds", f"unreadable ({str(error).splitlines()[0]})")

# TIMING MODELS
# The late clock-to-output of each output, at the least slew and load, must grow
# from the fast corner to the slow one.
clock_to_output = {}
for corner in corners:
    name = f"{args.top}_{corner}.lib"
    liberty = read(name)
    if liberty.count("{") != liberty.count("}") or not re.search(rf'cell \("{args.top}"\)', liberty):
        fault(name, f"no whole cell {args.top}")
        continue
    chunks = re.split(r'\bpin\("([^"]+)"\)', liberty.split(f'cell ("{args.top}")', 1)[1])
    pins = dict(zip(chunks[1::2], chunks[2::2]))
    compare(name, set(pins), expected)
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
        fault(name, f"{arcs} timing arcs, outputs without a clock arc: {untimed[:5]}")
for pin, delays in sorted(clock_to_output.items()):
    if len(delays) == len(corners) and not delays["fast"] < delays["typical"] < delays["slow"]:
        fault(f"{args.top}_*.lib", f"{pin} clock-to-output {delays} does not grow from fast to slow")

# PARASITICS
net_counts = {}
for corner in corners:
    name = f"{args.top}_{corner}.spef"
    with open(path(name)) as file:
        text = file.read()
    spef_ports = re.search(r"^\*PORTS\n(.*?)\n\n", text, re.S | re.M)
    if not re.search(rf'^\*DESIGN "{args.top}"', text, re.M) or not spef_ports or not text.rstrip().endswith("*END"):
        fault(name, "no whole SPEF of the block")
        continue
    compare(name, {line.split()[0] for line in spef_ports.group(1).splitlines()}, expected)
    net_counts[corner] = text.count("\n*D_NET ")
if len(set(net_counts.values())) > 1 or 0 in net_counts.values():
    fault(f"{args.top}_*.spef", f"nets per corner {net_counts}")

# CONSTRAINTS
# Every port is a clock, or has a port delay, or is named by an exception.
for mode, value in zip(modes, ("0", "1")):
    name = f"{args.top}_{mode}.sdc"
    sdc = read(name)
    commands = sdc.replace("\\\n", " ").splitlines()
    clocks = {port for line in commands if line.startswith("create_clock ") for port in re.findall(r"get_ports \{(\S+)\}", line)}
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

if faults:
    sys.exit("\n".join(faults))
sample = next(iter(sorted(clock_to_output)))
print(f"views: {len(names)} files, {len(expected)} ports, {len(clock_to_output)} outputs timed;"
      f" {sample} clock-to-output {clock_to_output[sample]} ps")
