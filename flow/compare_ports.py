import argparse
import sys

parser = argparse.ArgumentParser(
    description="Compare the flow's worst port paths of one corner with the sign-off's slack at the same endpoints.")
parser.add_argument("flow", help="the flow's port path file (REPORT_PREFIX_ports_CHECK_CORNER.txt)")
parser.add_argument("signoff", help="the sign-off's timing facts of the same mode and corner (timing/MODE/CORNER/sta.tsv)")
parser.add_argument("--limit", type=float, default=0.5, help="largest difference allowed, in ps")
args = parser.parse_args()


def fail(text):
    sys.exit(f"compare_ports: {text}")


# The flow's paths: side, check, start, end, slack in ps. The reference lines name no path.
paths = []
try:
    lines = open(args.flow).read().splitlines()
except OSError as error:
    fail(f"{args.flow}: {error.strerror}")
for number, line in enumerate(lines, 1):
    words = line.split()
    if words and words[0] == "reference":
        continue
    if len(words) != 5 or words[0] not in ("input", "output") or words[1] not in ("setup", "hold"):
        fail(f"{args.flow}: line {number} is not a port path: {line}")
    try:
        slack = float(words[4])
    except ValueError:
        fail(f"{args.flow}: line {number} has no slack: {line}")
    paths.append((words[0], words[1], words[2], words[3], slack))
if not paths:
    fail(f"{args.flow}: no port path")
checks = {path[1] for path in paths}
if len(checks) != 1:
    fail(f"{args.flow}: both setup and hold paths")
check = checks.pop()

# The sign-off's slack of each endpoint and startpoint, in ns, for the same check.
side = "max" if check == "setup" else "min"
found = {}
try:
    facts = open(args.signoff).read().splitlines()
except OSError as error:
    fail(f"{args.signoff}: {error.strerror}")
for line in facts:
    fields = line.split("\t")
    if fields[:2] == ["slack", side] and fields[2] in (check, f"output {check}") and len(fields) == 7:
        key = (fields[5], fields[6])
        found[key] = min(found.get(key, float("inf")), 1000.0 * float(fields[4]))
if not found:
    fail(f"{args.signoff}: no {check} slack")

# Each path, worst first within its side, against the sign-off's slack at its endpoint.
worst = 0.0
print(f"{'side':6} {'start':44} {'end':44} {'flow ps':>8} {'sign-off ps':>11} {'diff':>6}")
for side_name, _, start, end, slack in sorted(paths, key=lambda path: (path[0], path[4])):
    if (end, start) not in found:
        fail(f"the sign-off has no {check} slack from {start} to {end}")
    theirs = found[(end, start)]
    worst = max(worst, abs(slack - theirs))
    print(f"{side_name:6} {start:44} {end:44} {slack:8.2f} {theirs:11.2f} {slack - theirs:+6.2f}")
verdict = "PASS" if worst <= args.limit else "FAIL"
print(f"compare_ports: {verdict}, {len(paths)} {check} paths, largest difference {worst:.2f} ps (limit {args.limit} ps)")
sys.exit(0 if verdict == "PASS" else 1)
