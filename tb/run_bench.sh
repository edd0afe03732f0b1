#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
# BENCH_RTL builds the bench on another copy of the RTL, into BENCH_BUILD.
rtl=${BENCH_RTL:-rtl}
build=${BENCH_BUILD:-build/bench}
threads=4

# The runs are the bench's plusargs in design.json, unless given as arguments (one run each).
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# BUILD
mkdir -p "$build"
sed "s|^-y rtl\$|-y $rtl|" tb/bench.f > "$build/bench.f"
grep -qx -- "-y $rtl" "$build/bench.f" || { echo "tb/bench.f names no -y rtl line"; exit 1; }
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -O1 -j "$threads" \
  --top-module meq_tb -f "$build/bench.f" --Mdir "$build/obj" -o bench \
  > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; echo "build failed, see $build/build.log"; exit 1; }

# RUNS
failed=0
total_ms=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  start_ms=$(($(date +%s%N) / 1000000))
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1 || true
  run_ms=$(($(date +%s%N) / 1000000 - start_ms))
  total_ms=$((total_ms + run_ms))
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s %3d.%03d s  %s\n' "$name" "$verdict" $((run_ms / 1000)) $((run_ms % 1000)) "$(grep -m1 -e '^CASE ' -e '^RING ' "$log" || true)"
  grep '^FIGURE ' "$log" || true
done
printf 'total %d.%03d s, %d of %d runs failed\n' $((total_ms / 1000)) $((total_ms % 1000)) "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
