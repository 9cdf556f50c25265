#!/bin/bash
# Protocol model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
what=${1:-all}

usage() {
    echo "usage: model/run_models.sh [all|models|faults]" >&2
    exit 2
}

case "$what" in
    all|models|faults) ;;
    *) usage ;;
esac

# check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found" >&2
        exit 1
    fi
done
mkdir -p "$build" || exit 1

failures=0

# build and run one verifier, leaving its log in $build/NAME.log
verify() {
    local source=$1
    local name
    name=$(basename "$source" .m)
    local log=$build/$name.log
    echo "== $name: generating and compiling"
    if ! rumur --quiet --threads "$threads" --pack-state off --set-capacity 1073741824 \
            --output "$build/$name.c" "$source" > "$log" 2>&1; then
        echo "FAIL: $name: rumur failed, see $log"
        return 2
    fi
    if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1; then
        echo "FAIL: $name: compile failed, see $log"
        return 2
    fi
    echo "== $name: checking with $threads threads, limit ${limit}s"
    local start=$SECONDS
    timeout "$limit" "$build/$name" > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | head -n 1)
    echo "   exit $status after ${seconds}s, ${states:-no state count}"
    if [ "$status" -eq 124 ]; then
        echo "FAIL: $name: time-out after ${limit}s, see $log"
        return 2
    fi
    return "$status"
}

# run the models, which must pass
if [ "$what" != faults ]; then
    for model in "$root/model/pbx_merge.m" "$root/model/pbx_messages.m"; do
        name=$(basename "$model" .m)
        verify "$model"
        status=$?
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
            echo "PASS: $name"
        else
            [ "$status" -eq 2 ] || echo "FAIL: $name, see $build/$name.log"
            failures=$((failures + 1))
        fi
    done
fi

# run the deliberate faults, which must fail on their named property
if [ "$what" != models ]; then
    for case in "$root"/tests/cases/pbx_*.m; do
        name=$(basename "$case" .m)
        expected=$(head -n 1 "$case" | sed -n 's/^-- Deliberate fault: .*Expected failure: //p')
        if [ -z "$expected" ]; then
            echo "FAIL: $name has no expected failure on its first line"
            failures=$((failures + 1))
            continue
        fi
        verify "$case"
        status=$?
        if [ "$status" -eq 1 ] && grep -q "$expected" "$build/$name.log"; then
            echo "PASS: $name fails as expected ($expected)"
        else
            [ "$status" -eq 2 ] || echo "FAIL: $name did not report '$expected', see $build/$name.log"
            failures=$((failures + 1))
        fi
    done
fi

if [ "$failures" -ne 0 ]; then
    echo "model runs: $failures failed"
    exit 1
fi
echo "model runs: all passed"
