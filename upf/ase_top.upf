# ============================================================================
# ase_top.upf
# Power intent of the top level and its slices
# ============================================================================

upf_version 2.1

# ----------------------------------------------------------------------------
# Supply ports and nets
# ----------------------------------------------------------------------------
# VDDS has no power switch in the design. The card's regulator cuts and
# restores it outside the chip, so the supply enters on its own port.
create_supply_port VDD  -direction in
create_supply_port VDDS -direction in
create_supply_port VSS  -direction in

create_supply_net VDD
create_supply_net VDDS
create_supply_net VSS

connect_supply_net VDD  -ports VDD
connect_supply_net VDDS -ports VDDS
connect_supply_net VSS  -ports VSS

create_supply_set SS_VDD  -function {power VDD}  -function {ground VSS}
create_supply_set SS_VDDS -function {power VDDS} -function {ground VSS}

# ----------------------------------------------------------------------------
# Power domains
# ----------------------------------------------------------------------------
create_power_domain PD_TOP -elements {.} -supply {primary SS_VDD}

create_power_domain PD_SLICE -supply {primary SS_VDDS} -elements {
  g_slice[0].u_slice
  g_slice[1].u_slice
  g_slice[2].u_slice
  g_slice[3].u_slice
  g_slice[4].u_slice
  g_slice[5].u_slice
  g_slice[6].u_slice
  g_slice[7].u_slice
}

# ----------------------------------------------------------------------------
# Supply and domain states
# ----------------------------------------------------------------------------
add_power_state SS_VDD \
  -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}}}

add_power_state SS_VDDS \
  -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}}}

add_power_state PD_SLICE \
  -state ON  {-logic_expr {SS_VDDS == ON}} \
  -state OFF {-logic_expr {SS_VDDS == OFF}}

add_power_state PD_TOP \
  -state RUN   {-logic_expr {SS_VDD == ON && PD_SLICE == ON}} \
  -state SLEEP {-logic_expr {SS_VDD == ON && PD_SLICE == OFF}}

# ----------------------------------------------------------------------------
# Power state table
# ----------------------------------------------------------------------------
# VDD is on in both states. VDDS is off only in SLEEP, with the slices off.
add_port_state VDD  -state {ON 0.70}
add_port_state VDDS -state {ON 0.70} -state {OFF off}
add_port_state VSS  -state {ON 0.00}

create_pst ase_pst -supplies {VDD VDDS VSS}
add_pst_state RUN   -pst ase_pst -state {ON ON  ON}
add_pst_state SLEEP -pst ase_pst -state {ON OFF ON}

# ----------------------------------------------------------------------------
# Level shifters
# ----------------------------------------------------------------------------
# VDD and VDDS have the same voltage in every corner, so no signal between the
# two domains needs a level shifter.
set_level_shifter ls_none -domain PD_SLICE -applies_to both -no_shift

# ----------------------------------------------------------------------------
# Isolation of the slice outputs
# ----------------------------------------------------------------------------
# The clamps exist in the RTL as AND gates in ase_clamp (instance u_clamp
# beside each slice), so nothing is inserted. Each strategy names the clamp
# instance of every slice output. The gates pass while the net pass is 1,
# which is ~(isolate & ~scan_en), so isolation is active low on that net. It
# opens during scan shift to let the chains of a powered slice shift.
for {set slice 0} {$slice < 8} {incr slice} {
  set clamp g_slice\[$slice\].u_clamp
  set ports {disp_credit resp_valid resp_data ctl_ready ctl_idle scan_out}

  set instances {}
  foreach port $ports {
    lappend instances [list $clamp g_slice\[$slice\].u_slice/$port]
  }

  set_isolation iso_slice$slice \
    -domain           PD_SLICE \
    -elements         [list g_slice\[$slice\].u_slice] \
    -applies_to       outputs \
    -clamp_value      0 \
    -isolation_signal $clamp/pass \
    -isolation_sense  low \
    -isolation_supply SS_VDD \
    -location         parent \
    -instance         $instances
}
