# ============================================================================
# ase_slice.func.sdc
# Slice constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk_core
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set dispatch_inputs  [get_ports {disp_valid[*] disp_lane0[*] disp_lane1[*]}]
set dispatch_outputs [get_ports disp_credit]
set response_inputs  [get_ports resp_credit]
set response_outputs [get_ports {resp_valid resp_data[*]}]
set control_inputs   [get_ports {rst_n ctl_clear}]
set control_outputs  [get_ports {ctl_ready ctl_idle}]

set slice_inputs  [concat $dispatch_inputs $response_inputs $control_inputs]
set slice_outputs [concat $dispatch_outputs $response_outputs $control_outputs]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Inputs arrive from repeaters in the top's spine. Outputs drive one clamp
# gate at the port edge and its stub.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $slice_inputs
set_load 5 $slice_outputs

# The clock arrives from the top's clock gate. The slice's timing views are
# written without this driver, which would otherwise enter every arc.
if {![info exists ::flow_timing_view]} {
  set_driving_cell -lib_cell ICGx1_ASAP7_75t_L -from_pin CLK -pin GCLK [get_ports clk_core]
}

# ----------------------------------------------------------------------------
# Slice ports on clk_core
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 800 $dispatch_inputs
set_input_delay  {*}$core_outside -min 0   $dispatch_inputs
set_output_delay {*}$core_outside -max 800 $dispatch_outputs
set_output_delay {*}$core_outside -min 0   $dispatch_outputs

set_input_delay  {*}$core_outside -max 800 $response_inputs
set_input_delay  {*}$core_outside -min 0   $response_inputs
set_output_delay {*}$core_outside -max 800 $response_outputs
set_output_delay {*}$core_outside -min 0   $response_outputs

set_input_delay  {*}$core_outside -max 800 $control_inputs
set_input_delay  {*}$core_outside -min 0   $control_inputs
set_output_delay {*}$core_outside -max 800 $control_outputs
set_output_delay {*}$core_outside -min 0   $control_outputs
