#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)

if ! command -v verilator >/dev/null 2>&1; then
  echo "lint: verilator not found" >&2
  exit 2
fi

if [ ! -f "$rtl/ifs.sv" ]; then
  echo "lint: no top module in $rtl" >&2
  exit 2
fi

# Every file holds one module of its own name. Each is linted as a top of its
# own, so that a module that nothing instantiates yet is checked as well.
status=0
for file in "$rtl"/*.sv; do
  module=$(basename "$file" .sv)
  if ! verilator --lint-only -Wall --top-module "$module" \
      "$root/tests/lint.vlt" \
      "$root"/tb/*_ASAP7_75t_*.sv \
      "$root"/tb/fakeram7_*.sv \
      "$rtl"/*.sv; then
    echo "lint: $module failed"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "lint: clean"
fi
exit $status
