#!/usr/bin/env bash
# Ingest unit test
#
# Usage: run.sh [output directory]
# RTL selects another RTL folder (default: rtl of this repository).
# SEEDS lists the seeds run for every map size (default: 1 2 3).

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$repo/rtl}
seeds=${SEEDS:-1 2 3}
out=${1:-$(mktemp -d)}
mkdir -p "$out"

sources=(
  "$rtl/pbx_pkg.sv"
  "$rtl/pbx_tile_bounds.sv"
  "$rtl/pbx_compactor.sv"
  "$rtl/pbx_owner_map.sv"
  "$rtl/pbx_bucket_writer.sv"
  "$rtl/pbx_ingest.sv"
  "$here/pbx_ingest_tb.sv"
)

# Check that every source is present
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

failures=0
runs=0
die=0

for entries in 128 256 512; do
  build="$out/map$entries"
  echo "build: MAP_ENTRIES $entries in $build"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module pbx_ingest_tb -GMAP_ENTRIES="$entries" \
      --Mdir "$build" -o pbx_ingest_tb "${sources[@]}" > "$build.build.log" 2>&1; then
    echo "FAIL: build for MAP_ENTRIES $entries, see $build.build.log"
    failures=$((failures + 1))
    continue
  fi

  # Run every seed with a different die number
  for seed in $seeds; do
    log="$out/map$entries.seed$seed.log"
    runs=$((runs + 1))
    if timeout 600 "$build/pbx_ingest_tb" +seed="$seed" +die="$die" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      echo "pass: MAP_ENTRIES $entries, seed $seed, die $die"
    else
      echo "FAIL: MAP_ENTRIES $entries, seed $seed, die $die, see $log"
      grep -m 5 -E 'ERROR|FAIL|Error' "$log"
      failures=$((failures + 1))
    fi
    die=$(((die + 1) % 4))
  done
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures of the ingest runs or builds failed"
  exit 1
fi
echo "PASS: $runs ingest runs"
