#!/usr/bin/env bash
# ============================================================================
# elaborate.sh
# Word-level Verilog of both levels for Icarus
# ============================================================================
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: elaborate.sh RTL_DIR OUTPUT_DIR"
  exit 2
fi

rtl_dir=$(cd "$1" && pwd)
output=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
threads=${THREADS:-4}
time_limit=${FOURSTATE_TIME_LIMIT:-600}

for tool in yosys python3 timeout; do
  command -v "$tool" >/dev/null || { echo "fourstate: $tool is not installed"; exit 1; }
done
for dir in common slice top; do
  [ -d "$rtl_dir/$dir" ] || { echo "fourstate: $rtl_dir/$dir is missing"; exit 1; }
done

mkdir -p "$output"
output=$(cd "$output" && pwd)

rtl=$(echo "$rtl_dir"/common/ase_pkg.sv \
  $(ls "$rtl_dir"/common/*.sv | grep -v ase_pkg.sv) \
  "$rtl_dir"/slice/*.sv "$rtl_dir"/top/*.sv)
models="$project/sim/ICGx1_ASAP7_75t_L.sv $project/sim/fakeram_256x128.v $project/sim/fakeram_256x64.v"

# ----------------------------------------------------------------------------
# Slice and top, one module each
# ----------------------------------------------------------------------------
# The top is elaborated with the slices as blackboxes, so the two levels stay
# separate modules, as in the netlists. bwmuxmap rewrites the one cell type
# that write_verilog cannot express.
timeout "$time_limit" yosys -q -l "$output/slice.log" -p "
  read_verilog -sv -lib $models
  read_slang --threads $threads --top ase_slice $rtl
  hierarchy -top ase_slice
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $output/ase_slice.v
" || { echo "fourstate: elaboration of ase_slice failed, see $output/slice.log"; exit 1; }

timeout "$time_limit" yosys -q -l "$output/top.log" -p "
  read_verilog -sv -lib $models
  read_slang --threads $threads --top ase_top --blackboxed-module ase_slice $rtl
  hierarchy -top ase_top
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $output/ase_top.v
" || { echo "fourstate: elaboration of ase_top failed, see $output/top.log"; exit 1; }

# The blackbox slices keep the parameter list of the elaboration, which the
# elaborated slice no longer declares. It holds the defaults, so it is dropped.
python3 - "$output/ase_top.v" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r'(\n\s*ase_slice) #\(\n(?:\s*\.\w+\([^()]*\),?\n)*\s*\)', r'\1', text)
if count != 8:
    sys.exit(f"fourstate: {count} slice instances found in ase_top.v, 8 expected")
open(path, 'w').write(text)
EOF

grep -q "^module ase_slice(" "$output/ase_slice.v" || { echo "fourstate: ase_slice.v holds no ase_slice"; exit 1; }
grep -q "^module ase_top(" "$output/ase_top.v" || { echo "fourstate: ase_top.v holds no ase_top"; exit 1; }
echo "fourstate: elaborated $rtl_dir into $output"
