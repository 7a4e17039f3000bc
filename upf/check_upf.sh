#!/usr/bin/env bash
# ============================================================================
# check_upf.sh
# Reads the UPF into OpenROAD against a netlist of the top
# ============================================================================
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$project/build/upf}
threads=${THREADS:-4}
time_limit=${UPF_TIME_LIMIT:-600}

for tool in yosys openroad python3 timeout; do
  command -v "$tool" >/dev/null || { echo "upf: $tool is not installed"; exit 1; }
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || { echo "upf: FLOW_HOME does not hold the ASAP7 platform"; exit 1; }

mkdir -p "$build"
build=$(cd "$build" && pwd)
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Run-time copies of the LVT typical Liberty
# ----------------------------------------------------------------------------
for group in AO OA SIMPLE INVBUF; do
  zcat "$library_dir"/asap7sc7p5t_${group}_LVT_TT_nldm_*.lib.gz > "$build/$group.lib"
done
cp "$library_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib" "$build/SEQ.lib"

# ----------------------------------------------------------------------------
# Netlist of the top with the slices as empty modules
# ----------------------------------------------------------------------------
# The clamp enable pass is kept, so that the isolation signal of the UPF can
# be looked up in the netlist. Synthesis would otherwise fold it into the
# clamp gates.
rtl=$(echo "$project"/rtl/common/ase_pkg.sv \
  $(ls "$project"/rtl/common/*.sv | grep -v ase_pkg.sv) \
  "$project"/rtl/slice/*.sv "$project"/rtl/top/*.sv)
models="$project/sim/ICGx1_ASAP7_75t_L.sv $project/sim/fakeram_256x128.v $project/sim/fakeram_256x64.v"

timeout "$time_limit" yosys -q -l "$build/synth.log" -p "
  read_verilog -sv -lib $models
  read_slang --threads $threads --top ase_top --best-effort-hierarchy --blackboxed-module ase_slice $rtl
  hierarchy -top ase_top
  select -assert-count 8 w:pass
  setattr -set keep 1 w:pass
  synth -top ase_top
  dfflibmap -liberty $build/SEQ.lib
  abc -liberty $build/AO.lib -liberty $build/OA.lib -liberty $build/SIMPLE.lib -liberty $build/INVBUF.lib
  hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  opt_clean -purge
  write_verilog -noattr $build/ase_top.v
  select =ase_slice
  write_verilog -noattr -blackboxes -selected $build/ase_slice_ports.v
" || { echo "upf: synthesis of the top failed or timed out, see $build/synth.log"; exit 1; }

# OpenROAD cannot read the parameter list that the elaboration leaves on the
# blackbox slices. The slice uses its defaults there, so the list is dropped.
python3 - "$build/ase_top.v" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r'(\n\s*ase_slice) #\(\n(?:\s*\.\w+\([^()]*\),?\n)*\s*\)', r'\1', text)
if count != 8:
    sys.exit(f"upf: {count} slice instances found in the netlist, 8 expected")
open(path, 'w').write(text)
EOF

# ----------------------------------------------------------------------------
# OpenROAD
# ----------------------------------------------------------------------------
UPF_FILE=$project/upf/ase_top.upf \
UPF_NETLIST="$build/ase_top.v $build/ase_slice_ports.v" \
UPF_BUILD=$build \
UPF_THREADS=$threads \
timeout "$time_limit" openroad -no_init -no_splash -threads "$threads" -exit \
  "$project/upf/check_upf.tcl" > "$build/check_upf.log" 2>&1 \
  || { grep -v "STA-1212" "$build/check_upf.log" | tail -n 30; echo "upf: check failed"; exit 1; }

grep "^upf:" "$build/check_upf.log"
grep -q "^upf: PASS" "$build/check_upf.log" || { echo "upf: no verdict in the log"; exit 1; }
