#!/bin/sh
# ============================================================================
# run.sh
# Directed top-level runs outside the sign-off list
# ============================================================================
# usage: tests/directed/run.sh [TEST ...]    (default: pause)
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/directed}
JOBS=${JOBS:-3}
TESTS=${*:-pause}
cd "$ROOT"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The testbench and the RTL list come from design.json, so this is the
# sign-off bench with other plusargs. Kit cells and the 256x64 macro take the
# behavioural models of the unit benches, because the kit's macro model ORs
# each write into the old word.
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MODELS="tb/models/fakeram7_128x64.sv"
for cell in fakeram_256x64 $(grep -ho "[A-Za-z0-9]*_ASAP7_75t_[A-Z]*" $RTL | sort -u); do
  model=$(ls tests/unit/*/"$cell".sv 2>/dev/null | head -1)
  test -n "$model" || { echo "run.sh: no model of $cell"; exit 1; }
  MODELS="$MODELS $model"
done
for file in $MODELS; do
  test -f "$file" || { echo "run.sh: missing model $file"; exit 1; }
done

mkdir -p "$OUT"
verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$OUT/obj" --top-module ienc_tb -o bench \
  $MODELS $RTL $BENCH > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
status=0
for test in $TESTS; do
  log="$OUT/$test.log"
  code=0
  timeout 300 "$OUT/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=0.943 > "$log" 2>&1 || code=$?
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -Eq "^BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "$test: BENCH PASS"
  else
    grep -E "latency|^BENCH FAIL|%Error|Assertion failed" "$log" || true
    echo "$test: failed, exit code $code (log $log)"
    status=1
  fi
done
exit $status
