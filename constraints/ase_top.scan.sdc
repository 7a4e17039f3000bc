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
# The tester side takes 100 ps, which leaves the top 700 ps to reach the
# slices' own 800 ps budget for scan_in and scan_en, and the far clamps and
# DMA stages time to return to the south edge at the functional period.
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 100 [concat $scan_enable $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0   [concat $scan_enable $core_scan_inputs]
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ----------------------------------------------------------------------------
# Scan ports on clk_dma
# ----------------------------------------------------------------------------
set dma_outside [at_mean_arrival clk_dma]

set_input_delay  {*}$dma_outside -max 100 $dma_scan_inputs
set_input_delay  {*}$dma_outside -min 0   $dma_scan_inputs
set_input_delay  {*}$dma_outside -max 100 -add_delay $scan_enable
set_input_delay  {*}$dma_outside -min 0   -add_delay $scan_enable
set_output_delay {*}$dma_outside -max 100 $dma_scan_outputs
set_output_delay {*}$dma_outside -min 0   $dma_scan_outputs
