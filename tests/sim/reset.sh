#!/usr/bin/env bash
# Four-state reset check
#
# Usage: reset.sh [output directory]
# Icarus cannot elaborate every RTL file (pbx_merge_compare.sv), so Yosys
# elaborates the RTL into generic gates and Icarus simulates those, with the
# project's macro models, whose words start unknown. RESET_REPLACE=old=new swaps
# one RTL file, for the deliberate fault.

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit=$platform/verilog/stdcell
libs=$platform/lib/NLDM
out=${1:-$(mktemp -d)}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$repo"

for tool in yosys iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Take the RTL list, with one file swapped if asked
rtl_files=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
if [ -z "$rtl_files" ]; then
  echo "FAIL: no RTL files"
  exit 1
fi
if [ -n "${RESET_REPLACE:-}" ]; then
  old=${RESET_REPLACE%%=*}
  new=${RESET_REPLACE#*=}
  case " $rtl_files " in
    *" $old "*) ;;
    *) echo "FAIL: $old is not in the RTL list"; exit 1 ;;
  esac
  rtl_files=$(echo " $rtl_files " | sed "s# $old # $new #")
  echo "fault: $old replaced by $new"
fi

cell_libs="$libs/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib $libs/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz"
macro_libs="$libs/fakeregfile_128x64.lib $libs/fakeregfile_64x64.lib"
sources=(
  "$here/pbx_reset_tb.sv"
  "$out/pbx_gates.v"
  rtl/macros/fakeregfile_128x64.sv
  rtl/macros/fakeregfile_64x64.sv
  tests/occ/cells/ICGx1_ASAP7_75t_SL.v
  tests/occ/cells/OR2x2_ASAP7_75t_SL.v
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
for file in $rtl_files $cell_libs $macro_libs "${sources[@]:2}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

# Elaborate the RTL into generic gates
echo "yosys: elaborating $(echo $rtl_files | wc -w) RTL files"
if ! GATES_OUT=$out/pbx_gates.v CELL_LIBS="$cell_libs $macro_libs" MACRO_MASTERS="fakeregfile_128x64 fakeregfile_64x64" \
    ELABORATION=${RESET_ELABORATION:-gates} MAP_ENTRIES=${MAP_ENTRIES:-512} RTL_FILES="$rtl_files" yosys -q -l "$out/elaborate.log" -c "$here/elaborate.tcl" \
    > /dev/null 2>&1; then
  echo "FAIL: Yosys elaboration, see $out/elaborate.log"
  grep -m 5 ERROR "$out/elaborate.log"
  exit 1
fi
grep -A 16 '=== pbx ===' "$out/elaborate.log" | grep -E '^ +[0-9]+ +cells'

# Build and run the testbench
echo "icarus: building"
if ! iverilog -g2012 -s pbx_reset_tb -o "$out/reset.vvp" "${sources[@]}" > "$out/build.log" 2>&1; then
  echo "FAIL: Icarus build, see $out/build.log"
  grep -m 5 -i error "$out/build.log"
  exit 1
fi
echo "icarus: running"
timeout 600 vvp -n "$out/reset.vvp" 2>&1 | tee "$out/reset.log" | grep -E '^(reset|after|credit|summary|ERROR)'
if grep -q '^PASS' "$out/reset.log"; then
  echo "PASS: no control output unknown after reset"
else
  echo "FAIL: see $out/reset.log"
  exit 1
fi
