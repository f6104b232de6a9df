#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/regs/unit}
seed=${SEED:-1}
mkdir -p "$out"

status=0

run_bench() {
  local name=$1
  local top=$2
  shift 2
  local log="$out/$name.log"
  # Verilator 5.046 loses a fork's join state when it splits the bench's long
  # initial block, so functions are left whole.
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --output-split-cfuncs 0 \
    --top-module "$top" -Mdir "$out/$name" -o "$name" "$@" >"$out/$name.build.log" 2>&1 \
    || { echo "$name: build failed, see $out/$name.build.log"; status=1; return; }
  "$out/$name/$name" +verilator+rand+reset+2 +verilator+seed+"$seed" >"$log" 2>&1 || true
  grep -E "^FAIL" "$log" | head -20 || true
  local summary
  summary=$(grep -E "^[a-z]+: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)
  if [[ -z $summary ]]; then
    echo "$name: no result, see $log"
    status=1
  else
    echo "$name: ${summary#*: }"
    [[ $summary == *", 0 failed" ]] || status=1
  fi
}

cd "$root"
regs=(rtl/ifs_sync.sv rtl/ifs_reset.sv rtl/ifs_axi.sv rtl/ifs_tie_pair.sv rtl/ifs_regs.sv
      tb/TIEHIx1_ASAP7_75t_R.sv tb/TIELOx1_ASAP7_75t_R.sv tests/unit/ifs_regs_tb.sv)
for revision in 1 2; do
  run_bench "ifs_regs_rev$revision" ifs_regs_tb -GREVISION="$revision" "${regs[@]}"
done
run_bench ifs_wrappers ifs_wrappers_tb rtl/ifs_sync.sv rtl/ifs_clock_gate.sv rtl/ifs_sram.sv \
  tb/ICGx1_ASAP7_75t_R.sv tb/fakeram7_256x32.sv tests/unit/ifs_wrappers_tb.sv

exit $status
