#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=$root/build/exchange/unit
mkdir -p "$out"

if ! command -v verilator >/dev/null 2>&1; then
  echo "exchange unit test: verilator not found" >&2
  exit 2
fi

status=0

run() {
  name=$1
  shift
  rm -rf "$out/$name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Mdir "$out/$name" -o "$name" "$@" > "$out/$name.build.log" 2>&1 || {
    echo "FAIL $name: build, see $out/$name.build.log"
    status=1
    return
  }
  "$out/$name/$name" > "$out/$name.log" 2>&1 || true
  grep -E '^(PASS|FAIL)' "$out/$name.log" || echo "FAIL $name: no verdict"
  if grep -q '^FAIL' "$out/$name.log" || ! grep -q '^PASS' "$out/$name.log"; then
    status=1
  fi
}

run xin --top-module ifs_xin_tb \
  "$root/tests/unit/ifs_xin_tb.sv" "$rtl/ifs_xin.sv" "$rtl/ifs_incidence.sv"

for latency in 1 2 4; do
  run "xout_latency$latency" --top-module ifs_xout_tb -GX_LATENCY=$latency \
    "$root/tests/unit/ifs_xout_tb.sv" "$rtl/ifs_xout.sv" "$rtl/ifs_incidence.sv"
done

exit $status
