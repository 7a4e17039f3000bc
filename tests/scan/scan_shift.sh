#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a netlist in Verilator
# ============================================================================
set -euo pipefail

usage() {
  echo "usage: scan_shift.sh slice WORK_DIR SLICE_BUILD"
  echo "       scan_shift.sh top   WORK_DIR TOP_BUILD SLICE_BUILD"
  exit 2
}

[ $# -ge 3 ] || usage
level=$1
work=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
threads=${THREADS:-4}
time_limit=${SCAN_TIME_LIMIT:-1200}
stage=${SCAN_STAGE:-7_scan_chains}

case $level in
  slice)
    [ $# -eq 3 ] || usage
    slice_build=$3
    netlists=("$slice_build/$stage.v")
    reports=("$slice_build/reports/scan_chains.rpt")
    defines=()
    ;;
  top)
    [ $# -eq 4 ] || usage
    slice_build=$4
    netlists=("$3/$stage.v" "$slice_build/$stage.v")
    reports=("$3/reports/scan_chains.rpt" "$slice_build/reports/scan_chains.rpt")
    defines=(-DSCAN_TOP)
    ;;
  *)
    usage
    ;;
esac

for tool in yosys verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "scan: FAIL $tool is not installed"; exit 1; }
done
models=("$project/sim/ICGx1_ASAP7_75t_L.sv" "$project/sim/fakeram_256x128.v" "$project/sim/fakeram_256x64.v")
for file in "${netlists[@]}" "${reports[@]}" "${models[@]}"; do
  [ -f "$file" ] || { echo "scan: FAIL $file is missing"; exit 1; }
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
start=$(date +%s)

# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------
# The kit's Verilog covers RVT only, so every Vt flavor is read from its
# typical Liberty instead. Yosys leaves the clock gate out, which the project
# models itself, and writes no module for the tap cell, which gets an empty
# one here. The models are a run-time copy and stay in the build folder.
cells=$work/asap7_cells.v
if [ ! -s "$cells" ]; then
  library=$FLOW_HOME/platforms/asap7/lib/NLDM
  commands=""
  for vt in LVT RVT SLVT; do
    for file in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz \
                "$library"/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; do
      [ -f "$file" ] || { echo "scan: FAIL $file is missing"; exit 1; }
      commands+="read_liberty -ignore_miss_func $file; "
    done
  done
  timeout "$time_limit" yosys -q -l "$work/cells.log" -p "$commands write_verilog -noattr $cells.part" \
    || { echo "scan: FAIL cell models not written, see $work/cells.log"; exit 1; }
  for vt in L R SL; do
    printf 'module TAPCELL_ASAP7_75t_%s;\nendmodule\n\n' "$vt" >> "$cells.part"
  done
  mv "$cells.part" "$cells"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The pattern runs twice the longest chain plus 64 cycles, so that every
# chain is compared over more bits than it holds.
longest=$(awk '!/^#/ && NF == 7 { if ($5 > longest) longest = $5 } END { print longest + 0 }' "${reports[@]}")
[ "$longest" -gt 0 ] || { echo "scan: FAIL no chain length in ${reports[*]}"; exit 1; }
cycles=$((2 * longest + 64))

# Verilator's data-flow graph optimizer took 718 s of the top's 855 s
# conversion, and C++ optimization most of the compile. Neither pays off for
# a shift of a few thousand cycles, so both are switched off.
timeout "$time_limit" verilator --binary -j "$threads" --threads 1 --timing -fno-dfg \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb "${defines[@]}" --Mdir "$work/obj" -o scan_shift \
  "$project/tests/scan/scan_shift_tb.sv" "${netlists[@]}" "${models[@]}" "$cells" \
  > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; echo "scan: FAIL build failed or timed out, see $work/build.log"; exit 1; }
built=$(date +%s)

# ----------------------------------------------------------------------------
# Shift and compare
# ----------------------------------------------------------------------------
rm -f "$work/shift.rec"
timeout "$time_limit" "$work/obj/scan_shift" +cycles=$cycles +record="$work/shift.rec" \
  > "$work/run.log" 2>&1 \
  || { tail -n 30 "$work/run.log"; echo "scan: FAIL simulation failed or timed out, see $work/run.log"; exit 1; }
finished=$(date +%s)

echo "scan: $level, $stage netlists, $cycles cycles, build $((built - start)) s, shift $((finished - built)) s"
python3 "$project/tests/scan/scan_check.py" "$level" "$work/shift.rec" "${reports[@]}" | tee "$work/check.log"
