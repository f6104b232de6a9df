#!/bin/bash
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/ifs/6_final.v}
work=${2:-build/owncheck/xprop}
models=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell

fail() {
  echo "xprop: FAIL: $*" >&2
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$models" ] || fail "no cell models in $models"
command -v python3 >/dev/null 2>&1 || fail "python3 not found"

# COPY
# The layout may be rebuilt meanwhile, so the check reads a copy of its own.
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/{input.v,netlist.v,cells.v,files.f,prep.log,sim.log}
cp "$netlist" "$work/input.v" || fail "cannot copy $netlist"

# NETLIST
if ! python3 tests/scan/netlist_prep.py "$work/input.v" "$work" --models "$models" \
    > "$work/prep.log" 2>&1; then
  cat "$work/prep.log" >&2
  fail "netlist, see $work/prep.log"
fi

# SIMULATION
work_path=$(cd "$work" && pwd)
cat > "$work/files.f" <<FILES
$work_path/cells.v
$PWD/tb/fakeram7_256x32.sv
$work_path/netlist.v
$PWD/tests/xprop/xprop_tb.sv
FILES
tools/xprop_sim.sh "$work/files.f" xprop_tb "$work/sim.log"
status=$?
[ -s "$work/sim.log" ] || fail "the simulator did not run (exit $status)"

# RESULT
grep -E '^(start|resets|control outputs|checked) ' "$work/sim.log"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/sim.log")" != "XPROP PASS" ]; then
  grep -E 'ns: |FAIL|rror' "$work/sim.log" | head -20 >&2
  fail "simulator exit $status, see $work/sim.log"
fi
echo "xprop: PASS, no control output of $netlist unknown after reset"
