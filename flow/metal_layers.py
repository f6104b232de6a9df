import argparse
import os
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(
    description="Compare two DEFs of one layout by layer: which masks' wires and vias differ, and which nets.")
parser.add_argument("start", help="DEF before the change")
parser.add_argument("final", help="DEF after the change")
parser.add_argument("--lef", help="technology LEF, for the layers of its vias (default: the platform's)")
args = parser.parse_args()

RECT = re.compile(r"RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read(path):
    """Each net's routed shapes, as (layer, text) with '*' coordinates filled in, and each via's layers."""
    via_layers = {}
    shapes = {}
    section = None
    net = None
    via = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    via_layers[via] = set()
                elif words[0] == "+" and words[1] == "RECT":
                    via_layers[via].add(words[2])
                elif words[0] == "+" and words[1] == "LAYERS":
                    via_layers[via].update(words[2:5])
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    net = (section, words[1])
                    shapes.setdefault(net, Counter())
                statement.append(line)
                if line.rstrip().endswith(";"):
                    parse(" ".join(statement), net, shapes)
                    statement = []
    if section is not None:
        sys.exit(f"metal_layers: {path} ends inside its {section} section")
    return shapes, via_layers


def parse(statement, net, shapes):
    # A route starts at ROUTED, FIXED, COVER or NEW; the layer follows, then points and vias.
    for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", statement)[1:]:
        piece = RECT.sub(lambda match: "RECT:" + ",".join(match.groups()), piece)
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        last = None
        rest = " ".join(words[1:]).split("+")[0] if "SHAPE" not in piece else " ".join(words[1:])
        points = []
        for x, y in POINT.findall(rest):
            if last is not None:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
            last = (x, y)
            points.append(last)
        tail = POINT.sub(" ", rest).split()
        vias = [word for word in tail if not re.fullmatch(r"[\d.+-]+|RECT:\S+|SHAPE|STRIPE|RING|FOLLOWPIN|COREWIRE|BLOCKWIRE|FILLWIRE|IOWIRE|PADRING|BLOCKRING|DRCFILL|VIRTUAL|MASK|STYLE|\+|\*", word)]
        shapes[net][(layer, tuple(points), tuple(vias), " ".join(w for w in tail if w not in vias))] += 1


platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
tech_vias = {}
via = None
with open(args.lef or os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["VIA"]:
            via = words[1]
            tech_vias[via] = set()
        elif words[:1] == ["END"] and via and words[1:2] == [via]:
            via = None
        elif words[:1] == ["LAYER"] and via:
            tech_vias[via].add(words[1])
if not tech_vias:
    sys.exit("metal_layers: the technology LEF defines no via")

start, start_vias = read(args.start)
final, final_vias = read(args.final)
if not start or not final:
    sys.exit("metal_layers: a DEF has no routed nets")

changed_layers = Counter()
changed_nets = []
for net in sorted(set(start) | set(final)):
    before = start.get(net, Counter())
    after = final.get(net, Counter())
    if before == after:
        continue
    changed_nets.append(net[1])
    for key in (before - after) + (after - before):
        layer, points, vias, _ = key
        if points or "RECT:" in key[3]:
            changed_layers[layer] += 1
        for via in vias:
            layers = start_vias.get(via) or final_vias.get(via) or tech_vias.get(via)
            if not layers:
                sys.exit(f"metal_layers: via {via} of net {net[1]} is defined nowhere")
            for via_layer in layers:
                changed_layers[via_layer] += 1

print(f"metal_layers: {len(changed_nets)} nets with other wires: {' '.join(changed_nets)}")
for layer, count in sorted(changed_layers.items()):
    print(f"metal_layers: {layer} {count} shapes differ")
