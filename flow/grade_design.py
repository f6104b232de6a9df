import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(
    description="Write a configuration's design description: design.json with the clock periods and constraints of its rules.")
parser.add_argument("source", help="the base's design.json")
parser.add_argument("output")
parser.add_argument("--rules", required=True, help="the configuration's rules.tcl, whose clock_period (ps) is taken")
parser.add_argument("--sdc", required=True, help="the configuration's functional constraints")
args = parser.parse_args()

# The period stands once, in the rules file of the configuration's constraints.
found = re.findall(r"^set clock_period (\d+(?:\.\d+)?)\s*$", open(args.rules).read(), re.M)
if len(found) != 1:
    sys.exit(f"grade_design: {args.rules} sets clock_period {len(found)} times, expected once")
period = float(found[0]) / 1000.0

design = json.load(open(args.source))
periods = {"clk": period, "aclk": round(2 * period, 6)}
ports = [clock["port"] for clock in design["clocks"]]
if sorted(ports) != sorted(periods):
    sys.exit(f"grade_design: {args.source} has clocks {ports}, expected clk and aclk")
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]
if design["flow"]["sdc"] != ["constraints/func.sdc"]:
    sys.exit(f"grade_design: {args.source} names constraints {design['flow']['sdc']}, expected the base's")
design["flow"]["sdc"] = [args.sdc]
with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
