#!/usr/bin/env bash
# Clock controller check
#
# Usage: run.sh [output directory]
# OCC selects another controller source (default: rtl/pbx_occ.sv).
# OCC_NETLIST selects a flat netlist instead: both controllers are cut out of it
# by cut_controller.py and each runs at its own PLL period. CUT_FAULT names a
# sed script that is applied to both cuts, for the deliberate fault.
# The kit cells are simulated with the kit's own RVT models, read from
# $FLOW_HOME/platforms/asap7/verilog/stdcell, behind the views in cells/.

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl=$repo/rtl
occ=${OCC:-$rtl/pbx_occ.sv}
netlist=${OCC_NETLIST:-}
cut_fault=${CUT_FAULT:-}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=${1:-$(mktemp -d)}
mkdir -p "$out"

models=(
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
)
sources=(
  "$here/pbx_occ_tb.sv"
  "$rtl/pbx_sync_bit.sv"
  "$rtl/pbx_clock_gate.sv"
  "$rtl/pbx_clock_or.sv"
  "$here/cells/ICGx1_ASAP7_75t_SL.v"
  "$here/cells/OR2x2_ASAP7_75t_SL.v"
  "${models[@]}"
)

# Check that every source and both simulators are present
for file in "${sources[@]}" ${netlist:+"$netlist"} ${cut_fault:+"$cut_fault"}; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done
for tool in iverilog vvp verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Pick the controller of each clock
declare -A controller
if [ -n "$netlist" ]; then
  echo "netlist: $netlist"
  for name in core ring; do
    controller[$name]=$out/${name}_occ_cut.v
    if ! python3 "$here/cut_controller.py" --netlist "$netlist" --prefix "u_${name}_occ" --pll-port "${name}_clk" \
        --models "${models[@]}" --out "${controller[$name]}"; then
      echo "FAIL: cannot cut u_${name}_occ out of $netlist"
      exit 1
    fi
    if [ -n "$cut_fault" ]; then
      echo "fault: applying $cut_fault to the $name cut"
      cp "${controller[$name]}" "${controller[$name]}.orig"
      sed -i -f "$cut_fault" "${controller[$name]}"
      if cmp -s "${controller[$name]}" "${controller[$name]}.orig"; then
        echo "FAIL: $cut_fault changed nothing in the $name cut"
        exit 1
      fi
    fi
  done
else
  if [ ! -f "$occ" ]; then
    echo "FAIL: missing $occ"
    exit 1
  fi
  echo "controller: $occ"
  controller[core]=$occ
  controller[ring]=$occ
fi

failures=0
runs=0

# Run the core and the ring controller periods on both simulators
for clock in core:0.888888 ring:1.0; do
  name=${clock%%:*}
  period=${clock#*:}
  run_sources=("${sources[@]}" "${controller[$name]}")

  log="$out/$name.icarus.log"
  runs=$((runs + 1))
  echo "icarus: $name clock, $period ns, ${controller[$name]}"
  if ! iverilog -g2012 -Ppbx_occ_tb.PLL_PERIOD="$period" -s pbx_occ_tb -o "$out/$name.vvp" \
      "${run_sources[@]}" > "$out/$name.icarus.build.log" 2>&1; then
    echo "FAIL: Icarus build for the $name clock, see $out/$name.icarus.build.log"
    failures=$((failures + 1))
  elif timeout 600 vvp -n "$out/$name.vvp" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "pass: $(grep '^summary' "$log")"
    echo "pass: $(grep '^figures' "$log")"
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
      -GPLL_PERIOD="$period" --Mdir "$out/$name.verilator" -o pbx_occ_tb "${run_sources[@]}" \
      > "$out/$name.verilator.build.log" 2>&1; then
    echo "FAIL: Verilator build for the $name clock, see $out/$name.verilator.build.log"
    failures=$((failures + 1))
  elif timeout 600 "$out/$name.verilator/pbx_occ_tb" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "pass: $(grep '^summary' "$log")"
    echo "pass: $(grep '^figures' "$log")"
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
