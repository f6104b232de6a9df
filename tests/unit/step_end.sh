#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=$root/build/step_end/unit
mkdir -p "$out"

if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL step end unit test: verilator not found" >&2
  exit 2
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique \
  -Mdir "$out/obj" -o step_end_tb --top-module step_end_tb \
  "$root/tests/unit/step_end_tb.sv" "$rtl"/*.sv \
  "$root"/tb/ICGx1_ASAP7_75t_R.sv "$root"/tb/TIEHIx1_ASAP7_75t_R.sv "$root"/tb/TIELOx1_ASAP7_75t_R.sv \
  "$root"/tb/fakeram7_256x32.sv > "$out/build.log" 2>&1 || {
  echo "FAIL step end unit test: build, see $out/build.log"
  exit 1
}

"$out/obj/step_end_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$out/step_end.log" 2>&1 || true
grep -E '^(core|reference|FAIL|mixed)' "$out/step_end.log" || true
summary=$(grep -E '^step_end: [0-9]+ passed, [0-9]+ failed$' "$out/step_end.log" | tail -1 || true)
if [ -z "$summary" ]; then
  echo "step_end: no result, see $out/step_end.log"
  exit 1
fi
echo "$summary"
case $summary in
  *", 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
