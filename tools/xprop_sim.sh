#!/bin/sh
set -u

if [ $# -ne 3 ]; then
  echo "usage: tools/xprop_sim.sh FILES.f TOP LOG" >&2
  exit 2
fi
files=$1
top=$2
log=$3

if ! command -v poppy >/dev/null 2>&1; then
  echo "xprop_sim: poppy not found" >&2
  exit 2
fi

# Four states and unknown registers are poppy's defaults, which this run relies on. The kit's
# cell models carry zero delays and timing checks only, so both are left off.
timeout 300 poppy sim -f "$files" --top "$top" -nospecify --threads 4 --build-threads 4 > "$log" 2>&1
