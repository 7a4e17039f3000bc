# ============================================================================
# ase_top.scan_flow.sdc
# Scan enable pairing for the flow only
# ============================================================================

# ----------------------------------------------------------------------------
# scan_en in both domains
# ----------------------------------------------------------------------------
# The flow leaves scan_en free, so that shift paths get hold repair, and
# scan_en drives registers on both clocks with one delay on each. Each
# register is checked only against the delay of its own clock, because the
# two clocks are asynchronous and the other pairing does not exist. Sign-off
# holds scan_en by case analysis in every mode and does not read this file.
set_false_path -from [get_clocks clk_dma]  -through $scan_enable -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -through $scan_enable -to [get_clocks clk_dma]

# ----------------------------------------------------------------------------
# scan_en setup at the shift period
# ----------------------------------------------------------------------------
# scan_en changes only in shift mode, whose clocks run at 10 ns, and the
# sign-off modes func and sleep hold it at 0 by case analysis, so no
# sign-off check times its setup at the functional period. The flow gives
# its setup paths the shift period, which keeps the resizer from buffering
# the die-wide enable net for 1 ns. Hold paths keep the functional check and
# get hold repair. No sign-off figure rests on this relaxed check, because
# every sign-off mode holds scan_en by case analysis (ase_top.scan_held.sdc,
# ase_top.shift_enable.sdc). The testbench fails every run other than
# scan_reset in which scan_en is not 0 at an edge of either clock, with
# "scan_en ... which must hold it at 0" (tb/ase_tb.sv). The scan_reset run
# raises scan_en in functional traffic on purpose, outside normal
# operation, and runs on the RTL alone, where no delay is timed.
set_max_delay 10000 -from $scan_enable
