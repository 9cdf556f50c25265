#!/usr/bin/env bash
# Merge unit test
#
# Usage: run.sh [output directory]
# RTL selects another RTL folder (default: rtl of this repository).
# SEEDS lists the seeds run (default: 1 2 3 4).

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
  "$rtl/pbx_merge_source.sv"
  "$rtl/pbx_watermark_store.sv"
  "$rtl/pbx_merge_compare.sv"
  "$rtl/pbx_skid_buffer.sv"
  "$rtl/pbx_merge.sv"
  "$here/pbx_merge_tb.sv"
)

# Check that every source is present
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

build="$out/build"
echo "build: pbx_merge_tb in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module pbx_merge_tb \
    --Mdir "$build" -o pbx_merge_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  echo "FAIL: build, see $out/build.log"
  tail -20 "$out/build.log"
  exit 1
fi

failures=0
runs=0

for seed in $seeds; do
  log="$out/seed$seed.log"
  runs=$((runs + 1))
  echo "run: seed $seed"
  if timeout 900 "$build/pbx_merge_tb" +seed="$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "pass: seed $seed: $(grep '^summary' "$log" | cut -d' ' -f2-)"
  else
    echo "FAIL: seed $seed, see $log"
    grep -m 10 -E 'ERROR|FAIL|Error|FAILED' "$log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures of $runs merge runs failed"
  exit 1
fi
echo "PASS: $runs merge runs"
