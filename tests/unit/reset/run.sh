#!/usr/bin/env bash
# Reset unit test
#
# Usage: run.sh [output directory]
# RTL selects another RTL folder (default: rtl of this repository).
# SEEDS lists the seeds run for every configuration (default: 1 2 3).

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$repo/rtl}
seeds=${SEEDS:-1 2 3}
out=${1:-$(mktemp -d)}
mkdir -p "$out"

sources=(
  "$rtl/pbx_pkg.sv"
  "$rtl/pbx_sync_bit.sv"
  "$rtl/pbx_gray_sync.sv"
  "$rtl/macros/fakeregfile_128x64.sv"
  "$rtl/macros/fakeregfile_64x64.sv"
  "$rtl/pbx_bucket_store.sv"
  "$rtl/pbx_queue_store.sv"
  "$rtl/pbx_async_fifo.sv"
  "$rtl/pbx_sync_fifo.sv"
  "$rtl/pbx_reset_ctrl.sv"
  "$here/pbx_reset_tb.sv"
)

# Check that every source is present
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

# Name, then Verilator parameters: the fast clocks of the block, and the
# ring clock faster than the core clock
configurations=(
  "nominal -GCORE_PERIOD=0.888888 -GRING_PERIOD=1.0"
  "swapped -GCORE_PERIOD=1.0 -GRING_PERIOD=0.888888"
)

failures=0
runs=0

for configuration in "${configurations[@]}"; do
  read -r name parameters <<< "$configuration"
  build="$out/$name"
  echo "build: $name in $build"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module pbx_reset_tb $parameters \
      --Mdir "$build" -o pbx_reset_tb "${sources[@]}" > "$build.build.log" 2>&1; then
    echo "FAIL: build for $name, see $build.build.log"
    failures=$((failures + 1))
    continue
  fi

  for seed in $seeds; do
    log="$out/$name.seed$seed.log"
    runs=$((runs + 1))
    if timeout 600 "$build/pbx_reset_tb" +seed="$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      echo "pass: $name, seed $seed: $(grep '^summary' "$log" | cut -d' ' -f2-)"
    else
      echo "FAIL: $name, seed $seed, see $log"
      grep -m 5 -E 'ERROR|FAIL|Error' "$log"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures of the reset runs or builds failed"
  exit 1
fi
echo "PASS: $runs reset runs"
