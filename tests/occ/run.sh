#!/usr/bin/env bash
# Clock controller check
#
# Usage: run.sh [output directory]
# OCC selects another controller source (default: rtl/pbx_occ.sv).
# The kit cells are simulated with the kit's own RVT models, read from
# $FLOW_HOME/platforms/asap7/verilog/stdcell, behind the views in cells/.

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl=$repo/rtl
occ=${OCC:-$rtl/pbx_occ.sv}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=${1:-$(mktemp -d)}
mkdir -p "$out"

sources=(
  "$here/pbx_occ_tb.sv"
  "$rtl/pbx_sync_bit.sv"
  "$rtl/pbx_clock_gate.sv"
  "$rtl/pbx_clock_or.sv"
  "$occ"
  "$here/cells/ICGx1_ASAP7_75t_SL.v"
  "$here/cells/OR2x2_ASAP7_75t_SL.v"
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)

# Check that every source and both simulators are present
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done
for tool in iverilog vvp verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

echo "controller: $occ"
failures=0
runs=0

# Run the core and the ring controller periods on both simulators
for clock in core:0.888888 ring:1.0; do
  name=${clock%%:*}
  period=${clock#*:}

  log="$out/$name.icarus.log"
  runs=$((runs + 1))
  echo "icarus: $name clock, $period ns"
  if ! iverilog -g2012 -Ppbx_occ_tb.PLL_PERIOD="$period" -s pbx_occ_tb -o "$out/$name.vvp" \
      "${sources[@]}" > "$out/$name.icarus.build.log" 2>&1; then
    echo "FAIL: Icarus build for the $name clock, see $out/$name.icarus.build.log"
    failures=$((failures + 1))
  elif timeout 600 vvp -n "$out/$name.vvp" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "pass: $(grep '^summary' "$log")"
  else
    echo "FAIL: Icarus run for the $name clock, see $log"
    grep -m 8 -E 'ERROR|FAIL' "$log"
    failures=$((failures + 1))
  fi

  log="$out/$name.verilator.log"
  runs=$((runs + 1))
  echo "verilator: $name clock, $period ns"
  # The kit models carry specify blocks that Verilator ignores
  if ! verilator --binary --timing -Wno-SPECIFYIGN -j 2 --top-module pbx_occ_tb \
      -GPLL_PERIOD="$period" --Mdir "$out/$name.verilator" -o pbx_occ_tb "${sources[@]}" \
      > "$out/$name.verilator.build.log" 2>&1; then
    echo "FAIL: Verilator build for the $name clock, see $out/$name.verilator.build.log"
    failures=$((failures + 1))
  elif timeout 600 "$out/$name.verilator/pbx_occ_tb" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "pass: $(grep '^summary' "$log")"
  else
    echo "FAIL: Verilator run for the $name clock, see $log"
    grep -m 8 -E 'ERROR|FAIL' "$log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures of $runs controller runs failed"
  exit 1
fi
echo "PASS: $runs controller runs"
