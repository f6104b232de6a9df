#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${ARITH_BUILD:-$root/build/arith/unit}
mkdir -p "$out"

for tool in verilator python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "arith: $tool not found" >&2
    exit 2
  fi
done

flags="-O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique"

# VECTORS
python3 "$root/tests/unit/gen_arith_vectors.py" fma "$out/fma_vectors.hex" >"$out/fma_count.txt"
python3 "$root/tests/unit/gen_arith_vectors.py" add "$out/add_vectors.hex" >"$out/add_count.txt"
python3 "$root/tests/unit/gen_arith_vectors.py" recip --count 20000 "$out/recip_vectors.txt" >/dev/null

# BUILD
# shellcheck disable=SC2086
verilator --binary --timing $flags --top-module fma_tb -Mdir "$out/fma" -o fma_tb \
  "$rtl/ifs_fma.sv" "$rtl/ifs_clock_gate.sv" "$root/tb/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/fma_tb.sv" >"$out/fma_build.log" 2>&1 &
fma_build=$!
# shellcheck disable=SC2086
verilator --binary --timing $flags --top-module add_tb -Mdir "$out/add" -o add_tb \
  "$rtl/ifs_add.sv" "$rtl/ifs_clock_gate.sv" "$root/tb/ICGx1_ASAP7_75t_R.sv" "$root/tests/unit/add_tb.sv" >"$out/add_build.log" 2>&1 &
add_build=$!
# shellcheck disable=SC2086
verilator --cc --exe --build $flags -Mdir "$out/recip" -o recip_tb \
  "$rtl/ifs_recip.sv" "$root/tests/unit/recip_tb.cpp" >"$out/recip_build.log" 2>&1 &
recip_build=$!
status=0
wait $fma_build || { echo "arith: FMA build failed, see $out/fma_build.log"; status=1; }
wait $add_build || { echo "arith: adder build failed, see $out/add_build.log"; status=1; }
wait $recip_build || { echo "arith: reciprocal build failed, see $out/recip_build.log"; status=1; }
[ $status -eq 0 ] || exit 1

# RUN
# The reciprocal takes every mantissa at three exponents, one process each.
"$out/fma/fma_tb" +vectors="$out/fma_vectors.hex" +count="$(cat "$out/fma_count.txt")" \
  >"$out/fma.log" 2>&1 &
fma_run=$!
"$out/add/add_tb" +vectors="$out/add_vectors.hex" +count="$(cat "$out/add_count.txt")" \
  >"$out/add.log" 2>&1 &
add_run=$!
"$out/recip/recip_tb" +exponents=1 +vectors="$out/recip_vectors.txt" >"$out/recip_1.log" 2>&1 &
recip_low=$!
"$out/recip/recip_tb" +exponents=127 >"$out/recip_127.log" 2>&1 &
recip_middle=$!
"$out/recip/recip_tb" +exponents=252 >"$out/recip_252.log" 2>&1 &
recip_high=$!

check() {
  name=$1
  job=$2
  log=$3
  pattern=$4
  if wait "$job" && grep -q "$pattern" "$log"; then
    grep "$pattern" "$log"
  else
    echo "arith: $name failed, see $log"
    head -12 "$log"
    status=1
  fi
}

check fma $fma_run "$out/fma.log" "^FMA PASS"
check adder $add_run "$out/add.log" "^ADD PASS"
check "reciprocal, exponent 1" $recip_low "$out/recip_1.log" "^RECIP PASS"
check "reciprocal, exponent 127" $recip_middle "$out/recip_127.log" "^RECIP PASS"
check "reciprocal, exponent 252" $recip_high "$out/recip_252.log" "^RECIP PASS"
exit $status
