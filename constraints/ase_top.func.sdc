# ============================================================================
# ase_top.func.sdc
# Top-level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name clk_dma -period 1000 [get_ports clk_dma]
set_clock_uncertainty -setup 30 [get_clocks clk_dma]
set_clock_uncertainty -hold  8  [get_clocks clk_dma]

# No signal crosses between clk_core and clk_dma, so no clock group or false
# path is set between them. A path that appears between the two is timed as
# synchronous and fails, which is the intended alarm.

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set operation_inputs  [get_ports {op_valid op_data[*]}]
set operation_outputs [get_ports op_ready]
set response_inputs   [get_ports rsp_ready]
set response_outputs  [get_ports {rsp_valid rsp_data[*]}]
set power_inputs      [get_ports {pm_off_req pm_power_good}]
set power_outputs     [get_ports pm_ready_off]
set core_reset        [get_ports rst_core_n]

set dma_inputs        [get_ports {dma_i_valid dma_i_data[*]}]
set dma_outputs       [get_ports {dma_o_valid dma_o_data[*]}]
set dma_reset         [get_ports rst_dma_n]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [concat $operation_inputs $response_inputs $power_inputs $core_reset $dma_inputs $dma_reset]
set_load 10 [concat $operation_outputs $response_outputs $power_outputs $dma_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_dma}]

# ----------------------------------------------------------------------------
# clk_core: operation and response streams, north edge
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 500 $operation_inputs
set_input_delay  {*}$core_outside -min 0   $operation_inputs
set_output_delay {*}$core_outside -max 560 $operation_outputs
set_output_delay {*}$core_outside -min 0   $operation_outputs

set_input_delay  {*}$core_outside -max 500 $response_inputs
set_input_delay  {*}$core_outside -min 0   $response_inputs
set_output_delay {*}$core_outside -max 560 $response_outputs
set_output_delay {*}$core_outside -min 0   $response_outputs

# ----------------------------------------------------------------------------
# clk_core: power control and core reset
# ----------------------------------------------------------------------------
set_output_delay {*}$core_outside -max 560 $power_outputs
set_output_delay {*}$core_outside -min 0   $power_outputs

# The power requests and the core reset are asynchronous and enter two-flop
# synchronizers. Their input delay only names the domain. The maximum delay
# replaces the clock's setup check and bounds the wire to the first stage,
# and hold is not checked because the synchronizer resolves any arrival.
# Sign-off's crossing check finds each pin entering its own synchronizer,
# and the bench check "core output changed ... away from the clk_core edge"
# in tb/ase_tb.sv holds while the reset and power runs move these pins
# between clock edges.
set_input_delay {*}$core_outside 0 [concat $power_inputs $core_reset]
set_max_delay 1000 -ignore_clock_latency -from [concat $power_inputs $core_reset]
set_false_path -hold -from [concat $power_inputs $core_reset]

# ----------------------------------------------------------------------------
# clk_dma: DMA feed-through, west in and east out
# ----------------------------------------------------------------------------
set dma_outside [at_mean_arrival clk_dma]

set_input_delay  {*}$dma_outside -max 450 $dma_inputs
set_input_delay  {*}$dma_outside -min 0   $dma_inputs
set_output_delay {*}$dma_outside -max 450 $dma_outputs
set_output_delay {*}$dma_outside -min 0   $dma_outputs

# The DMA reset is asynchronous and enters its own two-flop synchronizer,
# named, bounded and without hold like the core reset. The bench check "DMA
# output changed ... away from the clk_dma edge" in tb/ase_tb.sv covers it
# in the same way, with the reset run dropping rst_dma_n between edges.
set_input_delay {*}$dma_outside 0 $dma_reset
set_max_delay 1000 -ignore_clock_latency -from $dma_reset
set_false_path -hold -from $dma_reset
