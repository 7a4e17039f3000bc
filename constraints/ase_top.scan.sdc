# ============================================================================
# ase_top.scan.sdc
# Top-level scan port constraints, every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
proc scan_bits {port first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return [get_ports $names]
}

# Chains 0 to 35 shift on clk_core (slices, then the top's own core flops),
# chains 36 and 37 on clk_dma.
set scan_enable       [get_ports scan_en]
set core_scan_inputs  [scan_bits scan_in 0 35]
set core_scan_outputs [scan_bits scan_out 0 35]
set dma_scan_inputs   [scan_bits scan_in 36 37]
set dma_scan_outputs  [scan_bits scan_out 36 37]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $scan_enable $core_scan_inputs $dma_scan_inputs]
set_load 10 [concat $core_scan_outputs $dma_scan_outputs]

# ----------------------------------------------------------------------------
# Scan ports on clk_core
# ----------------------------------------------------------------------------
# The south-edge budget leaves the spine 500 ps to reach the slices' own
# 800 ps budget for scan_in and scan_en.
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 300 [concat $scan_enable $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0   [concat $scan_enable $core_scan_inputs]
set_output_delay {*}$core_outside -max 300 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ----------------------------------------------------------------------------
# Scan ports on clk_dma
# ----------------------------------------------------------------------------
set dma_outside [at_mean_arrival clk_dma]

set_input_delay  {*}$dma_outside -max 300 $dma_scan_inputs
set_input_delay  {*}$dma_outside -min 0   $dma_scan_inputs
set_input_delay  {*}$dma_outside -max 300 -add_delay $scan_enable
set_input_delay  {*}$dma_outside -min 0   -add_delay $scan_enable
set_output_delay {*}$dma_outside -max 300 $dma_scan_outputs
set_output_delay {*}$dma_outside -min 0   $dma_scan_outputs

# ----------------------------------------------------------------------------
# scan_en in both domains
# ----------------------------------------------------------------------------
# scan_en drives registers on both clocks, so it carries one delay on each.
# Each register is checked only against the delay of its own clock, because
# the two clocks are asynchronous and the other pairing does not exist.
set_false_path -from [get_clocks clk_dma]  -through $scan_enable -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -through $scan_enable -to [get_clocks clk_dma]
