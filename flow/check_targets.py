import argparse
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser(
    description="Hold a routed revision of the block to the targets that the sign-off does not measure.")
parser.add_argument("reports", help="folder of the target reports (cells.rpt and one per corner)")
parser.add_argument("--hold-lists", nargs="+", required=True, help="hold cell files of every stage so far")
parser.add_argument("--data-limit", type=float, required=True, help="data-net transition limit, ps")
parser.add_argument("--limits", default="signoff/ifs.limits.toml")
parser.add_argument("--pending", default="signoff/pending", help="list of known misses")
args = parser.parse_args()

# TARGETS
SLVT_SHARE = 0.32
HOLD_AREA_SHARE = 0.10
CLOCK_TRANSITION = 100.0
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

NUMBER = r"(\d+(?:\.\d+)?)"
CELL_LINES = {
    "rule": r"rule (cells are .+)",
    "cells": rf"cells (\d+), area {NUMBER} um2",
    "vt": r"vt (RVT|LVT|SLVT|other) (\d+) cells",
    "spares": rf"spares (\d+), area {NUMBER} um2",
    "hold list": r"hold list (\S+): (\d+) listed, (\d+) in the design, (\d+) resized since",
    "hold list missing": r"hold list (\S+) (missing)",
    "hold list unparsed": r"hold list (\S+) unparsed line (\d+): (.*)",
    "hold buffers": rf"hold buffers (\d+), area {NUMBER} um2",
    "die": rf"die {NUMBER} x {NUMBER} um",
    "core": rf"core {NUMBER} x {NUMBER} um",
    "macros": rf"macros (\d+), area {NUMBER} um2",
    "synthesized": rf"synthesized cells (\d+), area {NUMBER} um2, from (\S+)",
    "netlist missing": r"synthesized netlist (\S+) missing",
}
CORNER_LINES = {
    "corner": r"corner (\w+) (\w+)",
    "parasitics": r"parasitics (\d+) drivers unannotated, (\d+) of them without loads, (-?\d+) partly annotated",
    "clock nets": r"clock nets (\d+) traced, (\d+) in the timer",
    "clock sinks": r"clock sinks (\d+) of (\d+) register and bank clock pins",
    "clock pins": rf"clock pins (\d+), worst {NUMBER} ps at (\S+)",
    "data limit": rf"data limit {NUMBER} ps",
    "data pins": rf"data pins (\d+), worst {NUMBER} ps at (\S+), (\d+) over the limit",
}
REPEATED = ("vt", "hold list", "hold list missing", "hold list unparsed")

results = []
inputs = []


class Missing(Exception):
    pass


def read_report(name, patterns):
    """Every line of the report must match one pattern; lines that may repeat are kept in lists."""
    path = os.path.join(args.reports, name)
    if not os.path.isfile(path):
        inputs.append(f"{path}: report missing")
        return None
    found = {key: [] for key in REPEATED}
    faults = len(inputs)
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            matches = [(key, match) for key, pattern in patterns.items()
                       for match in [re.fullmatch(pattern, line)] if match]
            if not matches:
                inputs.append(f"{path}:{number}: unparsed line: {line}")
                continue
            key, match = matches[0]
            if key in REPEATED:
                found[key].append(match.groups())
            elif key in found:
                inputs.append(f"{path}:{number}: repeated line: {line}")
            else:
                found[key] = match.groups()
    return {"path": path, "lines": found, "sound": len(inputs) == faults}


used = []


def field(report, key):
    if report is None:
        raise Missing("report missing")
    used.append(report)
    if key not in report["lines"]:
        inputs.append(f"{report['path']}: no '{key}' line")
        raise Missing(f"no '{key}' line")
    return report["lines"][key]


# A target with a key of its own that signoff/pending lists is a known miss: its failure is printed
# and counted apart, and its passing fails the check, so that the row goes. A figure that can't be
# read fails whether listed or not.
known_misses = set()
if os.path.exists(args.pending):
    with open(args.pending) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                known_misses.add(words[0])
misses = []


def target(name, measure, key=None):
    used.clear()
    measured = True
    try:
        passed, text = measure()
    except Missing as reason:
        passed, text, measured = False, f"no figure ({reason})", False
    except ZeroDivisionError:
        passed, text, measured = False, "no figure (a total of zero)", False
    faulty = sorted({os.path.basename(report["path"]) for report in used if not report["sound"]})
    if faulty:
        passed, text, measured = False, f"{text} (unparsed lines in {', '.join(faulty)})", False
    if key in known_misses and measured:
        if passed:
            passed, text = False, f"{text} (listed in {args.pending} as {key}, but passes)"
        else:
            misses.append((name, f"{text} (listed as {key})"))
            return
    results.append((passed, name, text))


# REPORTS
cells = read_report("cells.rpt", CELL_LINES)
corners = {corner: read_report(f"{corner}.rpt", CORNER_LINES) for corner in CORNERS}

hold_status = {}
if cells:
    for path, listed, present, resized in cells["lines"]["hold list"]:
        hold_status[path] = "read"
    for path, reason in cells["lines"]["hold list missing"]:
        hold_status[path] = "missing"
        inputs.append(f"{path}: hold cell file missing")
    for path, number, text in cells["lines"]["hold list unparsed"]:
        hold_status[path] = "unparsed"
        inputs.append(f"{path}:{number}: unparsed line: {text}")
    stray = sorted(set(hold_status) - set(args.hold_lists))
    unread = [path for path in args.hold_lists if path not in hold_status]
    if stray or unread:
        inputs.append(f"{cells['path']}: hold cell files {stray} reported, {unread} not reported")
    if "netlist missing" in cells["lines"]:
        inputs.append(f"{cells['lines']['netlist missing'][0]}: synthesized netlist missing")
for corner, report in corners.items():
    if report and "corner" in report["lines"] and report["lines"]["corner"] != (corner, CORNERS[corner]):
        inputs.append(f"{report['path']}: corner {' '.join(report['lines']['corner'])}, expected {corner}")


# The spare-cell fabric is left out of the totals of both shares, so that its cells, none of them
# SLVT or a hold buffer, cannot dilute either share. Its own SLVT cells would still count above.
def design_cells():
    count, area = field(cells, "cells")
    spare_count, spare_area = field(cells, "spares")
    return int(count) - int(spare_count), float(area) - float(spare_area), int(spare_count)


def slvt():
    count, area = field(cells, "cells")
    vt = {name: int(number) for name, number in field(cells, "vt")}
    if set(vt) != {"RVT", "LVT", "SLVT", "other"} or sum(vt.values()) != int(count) or vt["other"]:
        inputs.append(f"{cells['path']}: threshold voltage counts {vt} do not cover the {count} cells")
        raise Missing("threshold voltage of some cells unknown")
    design, design_area, spares = design_cells()
    share = vt["SLVT"] / design
    return share <= SLVT_SHARE, (f"{100 * share:.1f}% ({vt['SLVT']} of {design} cells, {spares} spare cells "
                                 f"left out), limit {100 * SLVT_SHARE:.0f}%")


def hold_area():
    hold_count, hold = field(cells, "hold buffers")
    bad = [path for path, status in hold_status.items() if status != "read"]
    listed = sum(int(entry[1]) for entry in field(cells, "hold list"))
    if bad or not all(path in hold_status for path in args.hold_lists):
        raise Missing(f"hold cell files unreadable: {', '.join(bad) or 'not reported'}")
    design, design_area, spares = design_cells()
    share = float(hold) / design_area
    return share <= HOLD_AREA_SHARE, (f"{100 * share:.2f}% ({hold_count} of {listed} listed cells remain, "
                                      f"{float(hold):.1f} of {design_area:.1f} um2, the fabric left out), "
                                      f"limit {100 * HOLD_AREA_SHARE:.0f}%")


def annotated(report):
    unannotated, unloaded, partial = field(report, "parasitics")
    if unannotated != unloaded or partial != "0":
        inputs.append(f"{report['path']}: {int(unannotated) - int(unloaded)} loaded nets without parasitics, "
                      f"{partial} partly annotated")
        raise Missing("the SPEF does not cover the design")


def clock_transition(corner):
    report = corners[corner]
    annotated(report)
    traced, timer = field(report, "clock nets")
    reached, sinks = field(report, "clock sinks")
    pins, worst, pin = field(report, "clock pins")
    whole = traced == timer and reached == sinks
    text = f"{float(worst):.1f} ps at {pin}, limit {CLOCK_TRANSITION:.0f} ps"
    if not whole:
        text += f" (tree incomplete: {traced} of {timer} nets, {reached} of {sinks} clock pins)"
    return whole and float(worst) <= CLOCK_TRANSITION, text


def data_transition(corner):
    report = corners[corner]
    annotated(report)
    (limit,) = field(report, "data limit")
    pins, worst, pin, over = field(report, "data pins")
    if abs(float(limit) - args.data_limit) > 0.05:
        inputs.append(f"{report['path']}: data limit {limit} ps, checked against {args.data_limit:g} ps")
        raise Missing(f"reported against {limit} ps")
    return (float(worst) <= args.data_limit and int(over) == 0,
            f"{float(worst):.1f} ps at {pin}, {over} of {pins} pins over, limit {args.data_limit:g} ps")


def outline():
    try:
        goals = tomllib.load(open(args.limits, "rb")).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        inputs.append(f"{args.limits}: {error}")
        raise Missing("limits unreadable")
    goal = [entry for entry in goals if entry.get("figure") == "die_area_um2"]
    if len(goal) != 1 or "min" not in goal[0] or "max" not in goal[0]:
        inputs.append(f"{args.limits}: no single die_area_um2 goal with min and max")
        raise Missing("no die area goal")
    width, height = (float(value) for value in field(cells, "die"))
    area = width * height
    low, high = goal[0]["min"], goal[0]["max"]
    return low <= area <= high, f"die {width:.2f} x {height:.2f} um, {area:.1f} um2, goal {low} to {high} um2"


def aspect():
    width, height = (float(value) for value in field(cells, "core"))
    ratio = width / height
    return (abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
            f"core {width:.2f} x {height:.2f} um, {ratio:.3f}, target {ASPECT} within {ASPECT_TOLERANCE}")


def utilization():
    width, height = (float(value) for value in field(cells, "core"))
    count, macro_area = field(cells, "macros")
    synthesized, synthesized_area, netlist = field(cells, "synthesized")
    start = (float(synthesized_area) + float(macro_area)) / (width * height)
    return (abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
            f"{start:.3f} (synthesized cells {float(synthesized_area):.1f} um2, {count} macros "
            f"{float(macro_area):.1f} um2, core {width * height:.1f} um2), target {UTILIZATION} within "
            f"{UTILIZATION_TOLERANCE}")


# The fabric enters at placement, after the starting utilization, and must fit the room that the
# target's tolerance leaves above it.
def fabric():
    width, height = (float(value) for value in field(cells, "core"))
    count, macro_area = field(cells, "macros")
    synthesized, synthesized_area, netlist = field(cells, "synthesized")
    spare_count, spare_area = field(cells, "spares")
    core = width * height
    room = (UTILIZATION + UTILIZATION_TOLERANCE) * core - float(synthesized_area) - float(macro_area)
    return (int(spare_count) > 0 and float(spare_area) <= room,
            f"{spare_count} spare cells, {float(spare_area):.1f} um2, against {room:.1f} um2 left below "
            f"{UTILIZATION + UTILIZATION_TOLERANCE:.2f}")


# CHECKS
target("SLVT cells", slvt)
target("hold buffer area", hold_area)
for corner, tag in CORNERS.items():
    target(f"clock transition {tag}", lambda: clock_transition(corner))
for corner, tag in CORNERS.items():
    target(f"data transition {tag}", lambda: data_transition(corner))
target("outline", outline)
target("aspect ratio", aspect)
target("starting utilization", utilization, "starting_utilization")
target("spare fabric", fabric, "spare_fabric_room")

# VERDICT
if cells and isinstance(cells["lines"].get("rule"), tuple):
    print(f"note  {cells['lines']['rule'][0]}")
for passed, name, text in results:
    print(f"{'PASS' if passed else 'FAIL'}  {name:22s} {text}")
for name, text in misses:
    print(f"MISS  {name:22s} {text}")
for text in dict.fromkeys(inputs):
    print(f"FAIL  input                  {text}")
failed = sum(not passed for passed, name, text in results)
print(f"targets: {len(results) - failed} passed, {failed} failed, {len(misses)} listed misses, "
      f"{len(set(inputs))} input faults")
sys.exit(1 if failed or inputs else 0)
