#!/usr/bin/env bash
# Scan shift check on the flat netlist
#
# Usage: scan.sh NETLIST CHAIN_LIST [output directory]
# The kit has Verilog models for its RVT cells only, so every LVT and SLVT
# cell of the netlist is simulated with the RVT model of the same name.
# CHAINS_FAULT names a sed script that is applied to the chain list, for the
# deliberate fault.

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
netlist=${1:?usage: scan.sh NETLIST CHAIN_LIST [output directory]}
chains=${2:?usage: scan.sh NETLIST CHAIN_LIST [output directory]}
out=${3:-$(mktemp -d)}
mkdir -p "$out"

models=(
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/empty.v"
  "$repo/rtl/macros/fakeregfile_128x64.sv"
  "$repo/rtl/macros/fakeregfile_64x64.sv"
)
for file in "$netlist" "$chains" "${models[@]}" ${CHAINS_FAULT:+"$CHAINS_FAULT"}; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done
for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Copy the chain list, with the fault if asked
cp "$chains" "$out/scan_chains.txt"
if [ -n "${CHAINS_FAULT:-}" ]; then
  echo "fault: applying $CHAINS_FAULT to the chain list"
  sed -i -f "$CHAINS_FAULT" "$out/scan_chains.txt"
  if cmp -s "$chains" "$out/scan_chains.txt"; then
    echo "FAIL: $CHAINS_FAULT changed nothing in the chain list"
    exit 1
  fi
fi

# Map every cell onto the RVT model
echo "netlist: $netlist"
sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' "$netlist" > "$out/netlist.v"

# Shift 600 bits more than the longest chain
longest=$(grep -v '^#' "$out/scan_chains.txt" | awk '{count[$1]++} END {for (chain in count) if (count[chain] > most) most = count[chain]; print most + 0}')
if [ "$longest" -le 0 ]; then
  echo "FAIL: no chains in $out/scan_chains.txt"
  exit 1
fi
cycles=$((longest + 600))
echo "chains: longest $longest stages, $cycles shift cycles"

# Build and run the testbench
echo "icarus: building"
start=$SECONDS
if ! iverilog -g2012 -s pbx_scan_tb -Ppbx_scan_tb.CYCLES=$cycles -Ppbx_scan_tb.STREAM="\"$out/scan_stream.txt\"" \
    -o "$out/scan.vvp" "$here/pbx_scan_tb.sv" "$out/netlist.v" "${models[@]}" > "$out/build.log" 2>&1; then
  echo "FAIL: Icarus build, see $out/build.log"
  grep -m 5 -i error "$out/build.log"
  exit 1
fi
echo "icarus: built in $((SECONDS - start)) s, running"
start=$SECONDS
rm -f "$out/scan_stream.txt"
timeout 1200 vvp -n "$out/scan.vvp" 2>&1 | tee "$out/scan.log" | grep -E '^(scan|cycle|tree|FAIL)'
echo "icarus: ran in $((SECONDS - start)) s"
if ! grep -q '^DONE' "$out/scan.log"; then
  echo "FAIL: the simulation did not finish, see $out/scan.log"
  exit 1
fi

# Compare chain by chain
python3 "$here/check_scan.py" --chains "$out/scan_chains.txt" --stream "$out/scan_stream.txt" --netlist "$netlist"
