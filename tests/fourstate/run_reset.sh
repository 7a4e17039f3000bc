#!/usr/bin/env bash
# ============================================================================
# run_reset.sh
# Four-state reset simulation of ase_top in Icarus
# ============================================================================
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: run_reset.sh BUILD_DIR DESIGN_FILE..."
  exit 2
fi

build=$1
shift
project=$(cd "$(dirname "$0")/../.." && pwd)
time_limit=${FOURSTATE_TIME_LIMIT:-900}

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "fourstate: $tool is not installed"; exit 1; }
done
# A netlist run takes every cell, the clock gate included, from the cell
# models in FOURSTATE_CELLS. The SRAMs always use the project's models.
models=("$project/sim/fakeram_256x128.v" "$project/sim/fakeram_256x64.v")
if [ -n "${FOURSTATE_CELLS:-}" ]; then
  models+=("$FOURSTATE_CELLS")
else
  models+=("$project/sim/ICGx1_ASAP7_75t_L.sv")
fi
for file in "$@" "${models[@]}"; do
  [ -f "$file" ] || { echo "fourstate: $file is missing"; exit 1; }
done

mkdir -p "$build"
log=$build/reset.log

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
start=$(date +%s)
timeout "$time_limit" iverilog -g2012 -s reset_tb -o "$build/reset.vvp" \
  "$project/tests/fourstate/reset_tb.sv" "$@" "${models[@]}" > "$build/compile.log" 2>&1 \
  || { tail -n 30 "$build/compile.log"; echo "fourstate: reset compile failed or timed out"; exit 1; }

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
# vvp exits with 0 after $finish as well as after a crash of the bench, so
# the verdict is taken from the log as well.
status=0
timeout "$time_limit" vvp -n "$build/reset.vvp" > "$log" 2>&1 || status=$?
grep "^fourstate:" "$log" || true
echo "fourstate: reset run took $(( $(date +%s) - start )) s"

if [ "$status" -ne 0 ]; then
  echo "fourstate: reset simulation failed (exit $status), see $log"
  exit 1
fi
if grep -q "ERROR" "$log" || ! grep -q "^fourstate: PASS" "$log"; then
  echo "fourstate: reset check failed, see $log"
  exit 1
fi
