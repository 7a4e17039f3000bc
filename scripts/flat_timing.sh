#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Flat timing of both levels in every mode and corner
# ============================================================================
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: flat_timing.sh BUILD_DIR SLICE_NETLIST TOP_NETLIST SLICE_SPEF|SLICE_SPEF_DIR|none TOP_SPEF|TOP_SPEF_DIR|none"
  exit 2
fi

project=$(cd "$(dirname "$0")/.." && pwd)
build=$1
slice_netlist=$2
top_netlist=$3
slice_spefs=$4
top_spefs=$5
threads=${THREADS:-2}
time_limit=${FLAT_TIME_LIMIT:-3600}

for tool in sta python3 timeout; do
  command -v "$tool" >/dev/null || { echo "flat: $tool is not installed"; exit 1; }
done
for file in "$slice_netlist" "$top_netlist"; do
  [ -f "$file" ] || { echo "flat: FAIL no netlist $file"; exit 1; }
done

# A run without parasitics serves only to try netlists and constraints
# before routing, and says so on every line of its summary.
parasitics=spef
if [ "$slice_spefs" = none ] || [ "$top_spefs" = none ]; then
  [ "$slice_spefs" = none ] && [ "$top_spefs" = none ] \
    || { echo "flat: FAIL parasitics given for one level only"; exit 1; }
  parasitics=none
fi

mkdir -p "$build"
build=$(cd "$build" && pwd)
summary=$build/summary.txt
: > "$summary"
rm -rf "$build/join"

# ----------------------------------------------------------------------------
# Register views
# ----------------------------------------------------------------------------
# Shift mode holds scan_en, and with it SE of every clock gate, at 1. With
# the kit's SEQ views OpenSTA then finds no path into a register behind an
# ICG, so the response buffer entries and every slice register would go
# untimed in shift mode without any message. The views are read from
# run-time copies in which the first CLK to GCLK fall arc of each ICG has
# lost its when condition. The other arcs are left as they are.
library_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
liberty=$build/liberty
mkdir -p "$liberty"
for corner in SS FF; do
  for vt in LVT RVT SLVT; do
    name=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    [ -f "$library_dir/$name" ] || { echo "flat: FAIL no Liberty $library_dir/$name"; exit 1; }
    awk '{
      if (previous ~ /timing_type : combinational_fall;/ && $0 ~ /when : "\(ENA\) \+ \(!ENA \* SE\)";/) {
        sub(/when.*$/, "")
      }
      print
      previous = $0
    }' "$library_dir/$name" > "$liberty/$name"
    gates=$(grep -c "^ *cell (ICG" "$library_dir/$name" || true)
    removed=$(diff "$library_dir/$name" "$liberty/$name" | grep -c "^<" || true)
    if [ "$gates" -eq 0 ] || [ "$removed" -ne "$gates" ]; then
      echo "flat: FAIL $removed fall conditions removed for $gates clock gates in $name"
      exit 1
    fi
  done
done

# ----------------------------------------------------------------------------
# Modes and corners of the top's sign-off configuration
# ----------------------------------------------------------------------------
modes=$(python3 - "$project/signoff/ase_top.toml" <<'EOF'
import sys, tomllib
with open(sys.argv[1], 'rb') as handle:
    config = tomllib.load(handle)
for mode in config['mode']:
    corners = mode.get('corners', ['SS', 'FF'])
    if 'SS' not in corners or 'FF' not in corners:
        sys.exit(f"flat: mode {mode['name']} is not signed off at SS and FF")
    print(mode['name'], ' '.join(mode['sdc']))
EOF
) || { echo "flat: FAIL the modes of signoff/ase_top.toml could not be read"; exit 1; }

# ----------------------------------------------------------------------------
# One sta session for each mode and corner
# ----------------------------------------------------------------------------
# Any warning or error that is not listed here fails the run, so that a
# missing cell, an unread SPEF line or a constraint that matches nothing
# cannot pass unseen. The kit's own Liberty warnings are known.
known="^Warning (1212|1111): (.*/platforms/asap7/lib/NLDM/|\$liberty/)"

failed=0
while read -r mode sdc_files; do
  sdc_paths=$(for file in $sdc_files; do echo -n "$project/$file "; done)
  for corner in SS FF; do
    run=$build/$mode/$corner
    mkdir -p "$run"
    log=$run/sta.log
    if [ "$parasitics" = spef ]; then
      # A folder holds one SPEF a corner. A file serves every corner, as the
      # kit has one set of extraction rules.
      slice_spef=$slice_spefs
      top_spef=$top_spefs
      [ -d "$slice_spefs" ] && slice_spef=$slice_spefs/$corner.spef
      [ -d "$top_spefs" ] && top_spef=$top_spefs/$corner.spef
      join_spef=$build/join/$corner.spef
      for file in "$slice_spef" "$top_spef"; do
        [ -f "$file" ] || { echo "flat: FAIL $mode $corner no parasitics $file" | tee -a "$summary"; failed=1; continue 2; }
      done
      if [ ! -f "$join_spef" ]; then
        mkdir -p "$build/join"
        python3 "$project/scripts/spef_join.py" "$top_spef" "$slice_spef" "$join_spef" > "$build/join/$corner.log" 2>&1 \
          || { echo "flat: FAIL $mode $corner nets across the slice boundary not joined, see $build/join/$corner.log" | tee -a "$summary"; rm -f "$join_spef"; failed=1; continue; }
      fi
    else
      slice_spef=
      top_spef=
      join_spef=
    fi

    status=0
    (cd "$project" && \
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$run FLAT_SDC="$sdc_paths" \
      FLAT_SLICE_NETLIST=$slice_netlist FLAT_TOP_NETLIST=$top_netlist \
      FLAT_SLICE_SPEF=$slice_spef FLAT_TOP_SPEF=$top_spef FLAT_JOIN_SPEF=$join_spef FLAT_PARASITICS=$parasitics FLAT_LIBERTY=$liberty \
      timeout "$time_limit" sta -no_init -no_splash -threads "$threads" -exit \
        "$project/scripts/flat_timing.tcl" < /dev/null) > "$log" 2>&1 || status=$?

    if [ $status -eq 124 ]; then
      echo "flat: FAIL $mode $corner timed out after $time_limit s" | tee -a "$summary"
      failed=1
      continue
    fi
    results=$(grep '^flat: ' "$log" || true)
    expected=$([ "$corner" = SS ] && echo 3 || echo 2)
    if [ $status -ne 0 ] || [ "$(grep -c '^flat: \(pass\|FAIL\) ' <<<"$results")" -ne "$expected" ]; then
      echo "flat: FAIL $mode $corner exit status $status, see $log" | tee -a "$summary"
      grep '^flat: FAIL' <<<"$results" | tee -a "$summary" || true
      failed=1
      continue
    fi
    unexpected=$(grep -E '^(Warning|Error)' "$log" | grep -Ev "$known" || true)
    if [ -n "$unexpected" ]; then
      echo "flat: FAIL $mode $corner unexpected messages in $log:" | tee -a "$summary"
      head -n 10 <<<"$unexpected" | tee -a "$summary"
      failed=1
    fi
    grep '^flat: \(pass\|FAIL\) ' <<<"$results" | sed "s/\$/$([ "$parasitics" = none ] && echo ', no parasitics')/" \
      | tee -a "$summary"
    grep -q '^flat: FAIL' <<<"$results" && failed=1
  done
done <<<"$modes"

if [ $failed -ne 0 ]; then
  echo "flat: FAIL, see $summary"
  exit 1
fi
echo "flat: all modes and corners passed$([ "$parasitics" = none ] && echo ' without parasitics, not a sign-off result')"
