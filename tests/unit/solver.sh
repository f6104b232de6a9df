#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=$root/build/engine/unit
mkdir -p "$out"

if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL engine unit test: verilator not found" >&2
  exit 2
fi

python3 "$root/tests/unit/solver_cases.py" "$out/cases" > /dev/null

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  -Mdir "$out/obj" -o solver_tb --top-module solver_tb \
  "$root/tests/unit/solver_tb.sv" \
  "$rtl"/ifs_solver.sv "$rtl"/ifs_seq.sv "$rtl"/ifs_lane.sv "$rtl"/ifs_stream.sv "$rtl"/ifs_sweep.sv \
  "$rtl"/ifs_regfile.sv "$rtl"/ifs_queue.sv "$rtl"/ifs_xbar.sv "$rtl"/ifs_assemble.sv \
  "$rtl"/ifs_fma.sv "$rtl"/ifs_add.sv "$rtl"/ifs_recip.sv "$rtl"/ifs_sram.sv "$rtl"/ifs_clock_gate.sv \
  "$root"/tb/ICGx1_ASAP7_75t_R.sv "$root"/tb/fakeram7_256x32.sv > "$out/build.log" 2>&1 || {
  echo "FAIL engine unit test: build, see $out/build.log"
  exit 1
}

status=0
for case in "${CASES:-full8 full16 odd13 single abort}"; do
  for name in $case; do
    "$out/obj/solver_tb" +case="$out/cases/$name.hex" > "$out/$name.log" 2>&1 || true
    echo "$name: $(grep -E '^(PASS|FAIL)' "$out/$name.log" | head -1)"
    grep -E '^(step|ENGINE)' "$out/$name.log" | sed 's/^/  /'
    if ! grep -q '^PASS' "$out/$name.log" || grep -q '^FAIL' "$out/$name.log"; then
      status=1
      grep -E '^FAIL' "$out/$name.log" | head -5 | sed 's/^/  /'
    fi
  done
done
exit $status
