#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=build/bench
period_ns=1.041
mkdir -p "$out"

# SOURCES
shopt -s nullglob
packages=(rtl/*_pkg.sv)
sources=("${packages[@]}")
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
bench=(tb/*.sv)
if [ ${#sources[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ]; then
  echo "run_bench: no RTL or no testbench sources" >&2
  exit 1
fi

# BUILD
# Built and run as the sign-off bench check does, so that both agree. A case
# named NAME_revR runs on a build with IFS_REVISION=R.
build() {
  local revision=$1
  local folder="$out/obj_rev$revision"
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
       --x-initial unique --x-assign unique --top-module ifs_tb -DIFS_REVISION="$revision" \
       -Mdir "$folder" -o ifs_tb "${sources[@]}" "${bench[@]}" > "$folder.log" 2>&1; then
    grep -E '^%Error' "$folder.log" | head -20 >&2
    echo "run_bench: build failed, see $folder.log" >&2
    exit 1
  fi
}

# CASES
if [ $# -gt 0 ]; then
  names=("$@")
else
  names=()
  for file in tests/cases/*.txt; do
    names+=("$(basename "$file" .txt)")
  done
fi
if [ ${#names[@]} -eq 0 ]; then
  echo "run_bench: no cases in tests/cases" >&2
  exit 1
fi

revisions=()
for name in "${names[@]}"; do
  revision=1
  [[ $name =~ _rev([0-9]+)$ ]] && revision=${BASH_REMATCH[1]}
  [[ " ${revisions[*]} " == *" $revision "* ]] || revisions+=("$revision")
done
for revision in "${revisions[@]}"; do
  build "$revision"
done

# LISTED MISSES
# A case named as a key of its own in signoff/pending is a known miss: its failure is printed
# and counted apart, and a listed case that passes fails the runner, so that its row goes.
listed=()
if [ -f signoff/pending ]; then
  while read -r key _; do
    [[ -n $key && $key != \#* && $key != *:* ]] && listed+=("$key")
  done < signoff/pending
fi

# RUNS
# Verilator prints its own report lines, starting with "- ", after $finish.
failed=0
missed=0
total=0
for name in "${names[@]}"; do
  log="$out/$name.log"
  start=$(date +%s%N)
  revision=1
  [[ $name =~ _rev([0-9]+)$ ]] && revision=${BASH_REMATCH[1]}
  timeout 120 "$out/obj_rev$revision/ifs_tb" +verilator+seed+1 "+case=$name" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$((total + milliseconds))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  is_listed=0
  [[ " ${listed[*]} " == *" $name "* ]] && is_listed=1
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    printf '%-24s pass %6d ms  %s\n' "$name" "$milliseconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    if [ $is_listed -eq 1 ]; then
      echo "run_bench: $name is listed as a miss in signoff/pending but passes" >&2
      failed=$((failed + 1))
    fi
  else
    printf '%-24s %-4s %6d ms  %s\n' "$name" "$([ $is_listed -eq 1 ] && echo MISS || echo FAIL)" "$milliseconds" \
      "$(grep -m1 -E 'BENCH FAIL|%Error' "$log" || echo "exit $status, last line: $last")"
    if [ $is_listed -eq 1 ]; then
      missed=$((missed + 1))
    else
      failed=$((failed + 1))
    fi
  fi
done

echo "run_bench: runs took $total ms together"
if [ $failed -ne 0 ]; then
  echo "run_bench: $failed of ${#names[@]} runs failed, logs in $out" >&2
  exit 1
fi
if [ $missed -ne 0 ]; then
  echo "run_bench: $((${#names[@]} - missed)) runs passed, $missed listed misses failed as listed in signoff/pending"
else
  echo "run_bench: ${#names[@]} runs passed"
fi
