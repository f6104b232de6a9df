#!/bin/bash
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: eqcheck.sh REFERENCE STAGES NETLIST WORK_DIR, with EQCHECK_LIBS, EQCHECK_THREADS and EQCHECK_BUDGET_S set" >&2
    exit 2
fi
reference=$1
stages=$2
netlist=$3
work=$(realpath -m "$4")

for input in "$reference" "$reference.findings" "$netlist"; do
    if [ ! -s "$input" ]; then
        echo "eqcheck: missing or empty input $input" >&2
        exit 2
    fi
done
if [ ! -f "$stages/hints.lec" ]; then
    echo "eqcheck: no hints in $stages" >&2
    exit 2
fi

# INPUTS
# eqcheck refuses inputs in its working folder and paths through links, so
# everything is copied one folder below the real path.
rm -rf "$work"
mkdir -p "$work/in"
cp "$reference" "$work/in/ref.v"
touch "$work/in/ref.v.boxes"
if [ -f "$reference.boxes" ]; then
    cp "$reference.boxes" "$work/in/ref.v.boxes"
fi
cp -r "$stages" "$work/in/stages"

# The chains drive scan_out after stitching, while the RTL ties it low. The
# reference was written without the port, so the copy of the netlist loses it too.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header = re.search(r"\bmodule\s+ifs\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"eqcheck: no module ifs in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"eqcheck: {source} has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\s*15\s*:\s*0\s*\]\s*)scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"eqcheck: found {count} declarations of scan_out in {source}")
open(target, "w").write(text)
PY

# An x, an undriven net or a full_case in the RTL lets any value of the
# netlist pass there, and only then.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$reference.findings"; then
    golden_x=dont_care
    echo "eqcheck: golden_x dont_care, for these findings:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$reference.findings" | head -20
fi

# JOB
# control_rule is off because the design has two clocks, so glitches and
# crossings are left to timing and the sign-off crossing check.
libraries=$(printf "'%s', " $EQCHECK_LIBS)

# Taps, fill and decaps have no function and no Liberty view.
physical=""
for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10; do
    for vt in R L SL; do
        physical="$physical${cell}_ASAP7_75t_$vt, "
    done
done

sed -e "s|@LIBRARIES@|${libraries%, }|" -e "s|@PHYSICAL_CELLS@|${physical%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$EQCHECK_THREADS|" -e "s|@BUDGET_S@|$EQCHECK_BUDGET_S|" \
    "$(dirname "$0")/eqcheck.yaml" > "$work/job.yaml"

# RUN
# Only exit 0 is a proof. 1 is a difference, and 2 (no answer) or any other
# code is a failure as well.
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "eqcheck: exit $status, report in $work/report.json"
exit $status
