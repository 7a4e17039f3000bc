#!/usr/bin/env bash
# ============================================================================
# run_power.sh
# Four-state power-down and power-up simulation of ase_top in Icarus
# ============================================================================
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: run_power.sh BUILD_DIR DESIGN_FILE..."
  exit 2
fi

build=$1
shift
project=$(cd "$(dirname "$0")/../.." && pwd)
time_limit=${FOURSTATE_TIME_LIMIT:-900}

for tool in iverilog vvp python3 timeout; do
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
log=$build/power.log

# ----------------------------------------------------------------------------
# Supply-off tasks from the design files
# ----------------------------------------------------------------------------
python3 "$project/tests/fourstate/power_state.py" "$build/power_state.svh" "$@"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
start=$(date +%s)
timeout "$time_limit" iverilog -g2012 -s power_tb -I "$build" -o "$build/power.vvp" \
  "$project/tests/fourstate/power_tb.sv" "$@" "${models[@]}" > "$build/compile.log" 2>&1 \
  || { tail -n 30 "$build/compile.log"; echo "fourstate: power compile failed or timed out"; exit 1; }

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
# vvp exits with 0 after $finish as well as after a crash of the bench, so
# the verdict is taken from the log as well.
status=0
timeout "$time_limit" vvp -n "$build/power.vvp" > "$log" 2>&1 || status=$?
# The first lines and the verdict, however long the log
grep "^fourstate:" "$log" | awk 'NR <= 40 || /^fourstate: (errors by check|PASS|FAIL)/' || true
echo "fourstate: power run took $(( $(date +%s) - start )) s"

if [ "$status" -ne 0 ]; then
  echo "fourstate: power simulation failed (exit $status), see $log"
  exit 1
fi
if grep -q "ERROR" "$log" || ! grep -q "^fourstate: PASS" "$log"; then
  echo "fourstate: power check failed, see $log"
  exit 1
fi
