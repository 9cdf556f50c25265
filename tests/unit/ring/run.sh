#!/usr/bin/env bash
# Ring unit test
#
# Usage: run.sh [output directory]
# RTL selects another RTL folder (default: rtl of this repository).
# SEEDS lists the seeds run; the die number is the seed mod 4 (default: 1 2 3 4).

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$repo/rtl}
seeds=${SEEDS:-1 2 3 4}
out=${1:-$(mktemp -d)}
mkdir -p "$out"

sources=(
  "$rtl/pbx_pkg.sv"
  "$rtl/pbx_prefetch.sv"
  "$rtl/pbx_credit_counter.sv"
  "$rtl/pbx_ring_stage_r1.sv"
  "$rtl/pbx_ring_stage_r2.sv"
  "$rtl/pbx_ring_stage_r3.sv"
  "$rtl/pbx_sender.sv"
  "$rtl/pbx_receiver.sv"
  "$rtl/pbx_ring.sv"
  "$here/pbx_ring_tb.sv"
)

# Check that every source is present
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

build="$out/build"
echo "build: $build"
# Build without optimization. Verilator 5.046 miscompiled queue operations of
# this bench in an optimized build, and the unoptimized build is the reference.
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -O0 -Wno-fatal --top-module pbx_ring_tb \
    --Mdir "$build" -o pbx_ring_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  echo "FAIL: build, see $out/build.log"
  exit 1
fi

failures=0
runs=0
for seed in $seeds; do
  log="$out/seed$seed.log"
  runs=$((runs + 1))
  if timeout 600 "$build/pbx_ring_tb" +seed="$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "pass: seed $seed, $(grep '^summary' "$log" | cut -d' ' -f2-)"
  else
    echo "FAIL: seed $seed, see $log"
    grep -m 8 -E 'ERROR|FAIL|Error' "$log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures of $runs ring runs failed"
  exit 1
fi
echo "PASS: $runs ring runs"
