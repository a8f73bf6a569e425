#!/usr/bin/env bash
# Cluster testbench runner

set -u

# Run the named tests, or all of them
root="$(cd "$(dirname "$0")/.." && pwd)"
work="${BENCH_WORK:-/var/cache/rdc/work/bench}"
period_ns=1.111
tests=(workload compute banking full_rate buffer_lag gather streams registers reset_core reset_lite reset_link scan)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# Collect sources: package first, then the rest of the RTL, kit models and the bench
cd "$root"
sources=(rtl/rdc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rdc_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/*.sv tb/rdc_axi_memory.sv tb/rdc_link_channel.sv tb/rdc_link_peer.sv tb/rdc_cluster_tb.sv)

# Build
mkdir -p "$work"
echo "building rdc_cluster_tb in $work"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 --build-jobs 4 \
    --top-module rdc_cluster_tb --Mdir "$work/obj" -o rdc_cluster_tb "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -40 "$work/build.log"
  echo "build failed"
  exit 1
fi

# Run each test from the repository root, as sign-off does
failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  log="$work/$test.log"
  start=$(date +%s.%N)
  "$work/obj/rdc_cluster_tb" "+test=$test" "+seed=1" "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ]; then
    printf "%-12s pass  %6.2f s\n" "$test" "$seconds"
  else
    printf "%-12s FAIL  %6.2f s  (%s)\n" "$test" "$seconds" "$log"
    grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "%d of %d tests failed, %.1f s in all\n" "$failed" "${#tests[@]}" "$total"
[ "$failed" -eq 0 ]
