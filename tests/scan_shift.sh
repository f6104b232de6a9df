#!/bin/bash
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/ifs/6_final.v}
work=${2:-build/owncheck/scan_shift}
models=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
chain_count=16

fail() {
  echo "scan_shift: FAIL: $*" >&2
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$models" ] || fail "no cell models in $models"
command -v python3 >/dev/null 2>&1 || fail "python3 not found"

# COPY
# The layout may be rebuilt meanwhile, so the check reads a copy of its own.
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/{input.v,netlist.v,cells.v,chains.svh,files.f,prep.log,sim.log}
cp "$netlist" "$work/input.v" || fail "cannot copy $netlist"

# NETLIST AND CHAINS
# The trace gives each chain's length and output polarity, which the simulation then checks.
if ! python3 tests/scan/netlist_prep.py "$work/input.v" "$work" --models "$models" --chains \
    > "$work/prep.log" 2>&1; then
  cat "$work/prep.log" >&2
  fail "netlist or chain trace, see $work/prep.log"
fi

# SIMULATION
work_path=$(cd "$work" && pwd)
cat > "$work/files.f" <<FILES
+incdir+$work_path
$work_path/cells.v
$PWD/tb/fakeram7_256x32.sv
$work_path/netlist.v
$PWD/tests/scan/scan_tb.sv
FILES
tools/scan_sim.sh "$work/files.f" scan_tb "$work/sim.log"
status=$?
[ -s "$work/sim.log" ] || fail "the simulator did not run (exit $status)"

# RESULT
grep -E '^chain +[0-9]+ length' "$work/sim.log"
passed=$(grep -cE '^chain +[0-9]+ length .*: pass$' "$work/sim.log")
if [ $status -ne 0 ] || [ "$passed" -ne $chain_count ] || ! grep -qx "SCAN PASS $chain_count chains" "$work/sim.log"; then
  grep -E '^scan_out|FAIL|rror' "$work/sim.log" | head -20 >&2
  fail "$passed of $chain_count chains passed, simulator exit $status, see $work/sim.log"
fi
echo "scan_shift: PASS, all $chain_count chains of $netlist shift with their traced length and polarity"
