import argparse
import os
import sys
from collections import Counter

parser = argparse.ArgumentParser(
    description="Check that a speed grade's abstract drops into the chip in place of the reference's.")
parser.add_argument("reference", help="abstract LEF of the base layout")
parser.add_argument("candidate", help="abstract LEF that must drop in in its place")
parser.add_argument("--macro", default="ifs", help="name of the reference's one macro")
args = parser.parse_args()

# STATEMENTS
# A statement that opens or closes a block has no semicolon, every other one ends in one.
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}
MACRO_IGNORED = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY"}
PIN_IGNORED = {"SHAPE"}
SHAPES = {"RECT", "POLYGON"}
MAX_LINES = 20


class Unusable(Exception):
    pass


def statements(path):
    """Yield the line number and words of each statement, joining those that run over lines."""
    words, start = [], 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            found = line.split("#", 1)[0].split()
            if not found:
                continue
            if not words:
                start = number
            words += found
            if words[0] in BLOCKS or words[-1] == ";":
                yield start, words
                words = []
    if words:
        raise Unusable(f"line {start}: statement without ';'")


def skip(stream, end, start, block):
    for number, words in stream:
        if words == end:
            return
    raise Unusable(f"line {start}: {block} has no {' '.join(end)}")


def numbers(words, number):
    try:
        return tuple(round(float(word), 4) for word in words)
    except ValueError:
        raise Unusable(f"line {number}: not a number in {' '.join(words)}")


def read_shape(words, number):
    values = numbers(words[1:-1], number)
    if words[0] == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        return words[0], values
    if words[0] == "RECT" and len(values) == 4:
        x1, y1, x2, y2 = values
        return words[0], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    raise Unusable(f"line {number}: {words[0]} with {len(values)} coordinates")


def read_port(stream, pin, layers, start):
    layer = None
    for number, words in stream:
        if words == ["END"]:
            if layer is None:
                raise Unusable(f"line {start}: PORT of PIN {pin} has no LAYER")
            return
        if words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] in SHAPES and layer is None:
            raise Unusable(f"line {number}: {words[0]} of PIN {pin} before any LAYER")
        elif words[0] in SHAPES:
            layers[layer].append(read_shape(words, number))
        else:
            raise Unusable(f"line {number}: unknown statement in PORT of PIN {pin}: {' '.join(words)}")
    raise Unusable(f"line {start}: PORT of PIN {pin} has no END")


def read_pin(stream, name, start):
    pin = {"direction": None, "use": None, "layers": {}}
    ports = 0
    for number, words in stream:
        if words == ["END", name]:
            break
        if words[0] == "PORT":
            ports += 1
            read_port(stream, name, pin["layers"], number)
        elif words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = " ".join(words[1:-1])
        elif words[0] in PIN_IGNORED or words[0].startswith("ANTENNA"):
            pass
        else:
            raise Unusable(f"line {number}: unknown statement in PIN {name}: {' '.join(words)}")
    else:
        raise Unusable(f"line {start}: PIN {name} has no END {name}")
    if not ports:
        raise Unusable(f"line {start}: PIN {name} has no PORT")
    pin["layers"] = {layer: sorted(shapes) for layer, shapes in pin["layers"].items()}
    return pin


def read_macro(stream, name, start):
    macro = {"name": name, "class": None, "origin": (0.0, 0.0), "size": None, "pins": {}}
    for number, words in stream:
        if words == ["END", name]:
            break
        if words[0] == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise Unusable(f"line {number}: PIN {words[1]} defined twice")
            macro["pins"][words[1]] = read_pin(stream, words[1], number)
        elif words == ["OBS"]:
            skip(stream, ["END"], number, "OBS")
        elif words[0] == "CLASS":
            macro["class"] = " ".join(words[1:-1])
        elif words[0] == "ORIGIN" and len(words) == 4:
            macro["origin"] = numbers(words[1:3], number)
        elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
            macro["size"] = numbers(words[1:4:2], number)
        elif words[0] in MACRO_IGNORED:
            pass
        else:
            raise Unusable(f"line {number}: unknown statement in MACRO {name}: {' '.join(words)}")
    else:
        raise Unusable(f"line {start}: MACRO {name} has no END {name}")
    if macro["size"] is None:
        raise Unusable(f"line {start}: MACRO {name} has no SIZE")
    if not macro["pins"]:
        raise Unusable(f"line {start}: MACRO {name} has no pins")
    return macro


def parse(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unusable("missing or empty")
    macros = []
    stream = statements(path)
    for number, words in stream:
        if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
            skip(stream, ["END", words[0]], number, words[0])
        elif words[0] == "MACRO" and len(words) == 2:
            macros.append(read_macro(stream, words[1], number))
    if len(macros) != 1:
        raise Unusable(f"{len(macros)} macros, exactly one expected")
    return macros[0]


def text(value):
    if isinstance(value, tuple):
        return " ".join(f"{number:g}" for number in value)
    return str(value)


def compare(reference, candidate):
    differences = []

    # OUTLINE
    for key in ("name", "class", "size", "origin"):
        if reference[key] != candidate[key]:
            differences.append(f"macro {key} {text(reference[key])} in the reference,"
                               f" {text(candidate[key])} in the candidate")

    # PINS
    for name in sorted(reference["pins"].keys() - candidate["pins"].keys()):
        differences.append(f"pin {name} only in the reference")
    for name in sorted(candidate["pins"].keys() - reference["pins"].keys()):
        differences.append(f"pin {name} only in the candidate")
    for name in sorted(reference["pins"].keys() & candidate["pins"].keys()):
        mine, theirs = reference["pins"][name], candidate["pins"][name]
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                differences.append(f"pin {name} {key} {mine[key]} in the reference, {theirs[key]} in the candidate")
        if mine["layers"].keys() != theirs["layers"].keys():
            differences.append(f"pin {name} on {' '.join(sorted(mine['layers']))} in the reference,"
                               f" on {' '.join(sorted(theirs['layers']))} in the candidate")
        for layer in sorted(mine["layers"].keys() & theirs["layers"].keys()):
            missing = Counter(mine["layers"][layer]) - Counter(theirs["layers"][layer])
            extra = Counter(theirs["layers"][layer]) - Counter(mine["layers"][layer])
            if missing or extra:
                first = [f"{kind} {text(values)}" for kind, values in sorted(missing)[:1] + sorted(extra)[:1]]
                differences.append(f"pin {name} {layer}: {sum(missing.values())} shapes only in the reference,"
                                   f" {sum(extra.values())} only in the candidate ({', '.join(first)})")
    return differences


# CHECK
macros = []
for role, path in (("reference", args.reference), ("candidate", args.candidate)):
    try:
        macros.append(parse(path))
    except (Unusable, OSError, UnicodeDecodeError) as error:
        print(f"dropin: FAIL, cannot check the {role} {path}: {error}", file=sys.stderr)
        sys.exit(2)
reference, candidate = macros
if reference["name"] != args.macro:
    print(f"dropin: FAIL, the reference holds macro {reference['name']}, not {args.macro}", file=sys.stderr)
    sys.exit(2)

print(f"dropin: {args.candidate} ({len(candidate['pins'])} pins) against {args.reference}"
      f" ({len(reference['pins'])} pins)")
print("dropin: not compared are OBS, FOREIGN, SYMMETRY, SITE, PROPERTY, pin SHAPE and ANTENNA statements")
differences = compare(reference, candidate)
for line in differences[:MAX_LINES]:
    print(line)
if len(differences) > MAX_LINES:
    print(f"and {len(differences) - MAX_LINES} more")
if differences:
    print(f"dropin: FAIL, {len(differences)} differences")
    sys.exit(1)
print(f"dropin: PASS, {len(reference['pins'])} pins and the outline agree")
