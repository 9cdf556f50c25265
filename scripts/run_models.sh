#!/usr/bin/env bash
# Murphi protocol models
#
# Usage: run_models.sh [output directory] [model ...]
# Each model is translated by rumur, compiled with -O2 -mcx16 and checked
# with four threads. A model passes only when the checker reports no error.

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)
out=${1:-$(mktemp -d)}
shift || true
models=${*:-$repo/model/pbx_merge.m $repo/model/pbx_messages.m}
mkdir -p "$out"

failed=0
for model in $models; do
  name=$(basename "$model" .m)
  echo "model $name: translating"
  if ! rumur --threads 4 "$model" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    echo "model $name: FAIL, rumur could not translate it"
    failed=1
    continue
  fi

  # Compile the checker
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "model $name: FAIL, the checker did not compile"
    failed=1
    continue
  fi

  # Check, five minutes at most
  echo "model $name: checking"
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "model $name: pass, $(grep -A2 'State Space Explored' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
  else
    echo "model $name: FAIL, exit $status, see $out/$name.log"
    grep -m3 -i "error\|violated\|deadlock" "$out/$name.log"
    failed=1
  fi
done
exit $failed
