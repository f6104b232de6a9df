import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Print the worst paths of a timing report in full_clock_expanded format as a table.")
parser.add_argument("report")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--wire-load", type=float, default=6.0,
                    help="load per sink in fF above which a stage is taken to drive a long wire")
args = parser.parse_args()

BANK = "fakeram7_256x32"
NUMBER = r"-?\d+\.\d+"
EDGE = r"[\^v]"

# Rows of a path: a cell output (fanout, cap, slew, delay, time), a cell input (slew, delay, time),
# an event such as a clock edge or an external delay (delay, time), and a total (time alone).
OUTPUT_ROW = re.compile(rf"^\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{EDGE}\s+(\S+)\s+\((\S+)\)$")
INPUT_ROW = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{EDGE}\s+(\S+)\s+\((\S+)\)$")
EVENT_ROW = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(?:{EDGE}\s+)?(.+)$")
TOTAL_ROW = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
SKIPPED = re.compile(r"^(\s*|-+|\s+\(.*\))$")


def fail(text):
    sys.exit(f"worst_paths: {args.report}: {text}")


def short(name):
    return re.sub(r"\$_\w+$", "", name)


def parse(lines):
    paths = []
    path = None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            if path is not None and "slack" not in path:
                fail(f"path at line {path['line']} has no slack")
            path = {"line": number, "start": line.split()[1], "rows": [], "arrival": None,
                    "from_port": "(input port" in line}
            paths.append(path)
            continue
        if path is None:
            if line.strip():
                fail(f"line {number} stands before the first path: {line.strip()}")
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
            path["to_port"] = "(output port" in line
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
        elif HEADER.match(line):
            path["header"] = True
        elif match := SLACK_ROW.match(line):
            path["slack"] = float(match.group(1))
        elif match := TOTAL_ROW.match(line):
            if match.group(2) == "data arrival time" and path["arrival"] is None:
                path["arrival"] = len(path["rows"])
        elif match := OUTPUT_ROW.match(line):
            path["rows"].append(("output", float(match.group(4)), match.group(6), match.group(7),
                                 int(match.group(1)), float(match.group(2))))
        elif match := INPUT_ROW.match(line):
            path["rows"].append(("input", float(match.group(2)), match.group(4), match.group(5), 0, 0.0))
        elif match := EVENT_ROW.match(line):
            path["rows"].append(("event", float(match.group(1)), match.group(3), "", 0, 0.0))
        elif not SKIPPED.match(line):
            fail(f"line {number} is not a path row: {line.rstrip()}")
    for path in paths:
        for field in ("end", "group", "type", "header", "slack"):
            if field not in path:
                fail(f"path at line {path['line']} has no {field}")
        if path["arrival"] is None:
            fail(f"path at line {path['line']} has no data arrival time")
    if not paths:
        fail("no path found")
    return paths


def data_rows(path):
    """The rows from the launch to the capture pin, without the launch clock's tree."""
    rows = path["rows"][:path["arrival"]]
    start = path["start"]
    for index, (kind, delay, pin, cell, fanout, load) in enumerate(rows):
        if kind == "event" and pin == "input external delay":
            return rows[index + 1:]
        if kind == "input" and pin.rsplit("/", 1)[0] == start:
            return rows[index + 1:]
    fail(f"path at line {path['line']} never reaches its startpoint {start}")


def limit(path, rows):
    """Stages, their delay, the largest load per sink, and a first guess at what limits the path.

    The report lists no cell inputs, so each net's delay is in the stage that it loads, and a long
    wire shows as a large load per sink on the stage that drives it.
    """
    cells = [row for row in rows if row[0] == "output" and row[3] != "in"]
    delay = sum(row[1] for row in cells)
    last = rows[-1]
    if last[0] != "input" and last[3] != "out":
        fail(f"path at line {path['line']} does not end on a pin")
    heaviest = max(cells, key=lambda row: row[5] / max(row[4], 1), default=None)
    load = f"{heaviest[5]:.1f}/{heaviest[4]}" if heaviest else "-"
    if cells and cells[0][3] == BANK:
        what = "SRAM clock-to-output"
    elif last[3] == BANK:
        what = "SRAM input"
    elif path["from_port"]:
        what = "input port"
    elif path["to_port"]:
        what = "output port"
    elif heaviest and heaviest[5] / max(heaviest[4], 1) > args.wire_load:
        what = "wire from " + short(heaviest[2].rsplit("/", 1)[0])
    else:
        units = [row[2].rsplit("/", 1)[0].rsplit(".", 1)[0] for row in cells if "." in row[2]]
        common = units[0].split(".") if units else []
        for unit in units[1:]:
            parts = unit.split(".")
            size = 0
            while size < min(len(common), len(parts)) and common[size] == parts[size]:
                size += 1
            common = common[:size]
        what = "logic in " + (".".join(common) or "top")
    return len(cells), delay, load, what


try:
    with open(args.report) as report:
        lines = report.read().splitlines()
except OSError as error:
    fail(error.strerror)
paths = sorted(parse(lines), key=lambda path: path["slack"])[:args.count]

table = []
for path in paths:
    stages, delay, load, what = limit(path, data_rows(path))
    table.append([f"{1000 * path['slack']:.1f}", path["group"], short(path["start"]), short(path["end"]),
                  str(stages), f"{1000 * delay:.0f}", load, what])

heads = ["slack ps", "group", "start", "end", "stages", "delay ps", "load fF/sinks", "limit"]
widths = [max(len(row[column]) for row in table + [heads]) for column in range(len(heads))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
print(rule)
for row in table:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
