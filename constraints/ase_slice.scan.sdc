# ============================================================================
# ase_slice.scan.sdc
# Slice scan port constraints, every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan ports on clk_core
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
set_load 5 $scan_outputs

set scan_outside [at_mean_arrival clk_core]

set_input_delay  {*}$scan_outside -max 800 $scan_inputs
set_input_delay  {*}$scan_outside -min 0   $scan_inputs
set_output_delay {*}$scan_outside -max 800 $scan_outputs
set_output_delay {*}$scan_outside -min 0   $scan_outputs
