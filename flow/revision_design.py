import argparse
import json
import sys

parser = argparse.ArgumentParser(
    description="Write the metal-fix revision's design description: design.json with the revision "
                "defined and its own copies of the cases that read the ID.")
parser.add_argument("source", help="the base's design.json")
parser.add_argument("output")
parser.add_argument("--revision", type=int, required=True)
parser.add_argument("--case", action="append", default=[], metavar="OLD=NEW",
                    help="a bench case replaced by the revision's copy")
args = parser.parse_args()

design = json.load(open(args.source))
if design.get("defines"):
    sys.exit(f"revision_design: {args.source} already defines {design['defines']}")
design["defines"] = [f"IFS_REVISION={args.revision}"]

plusargs = design["bench"]["plusargs"]
for pair in args.case:
    old, _, new = pair.partition("=")
    entry = f"+case={old}"
    if not new or entry not in plusargs:
        sys.exit(f"revision_design: no bench run {entry} to replace with {new!r}")
    plusargs[plusargs.index(entry)] = f"+case={new}"

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
