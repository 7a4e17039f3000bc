# ============================================================================
# 3_pdn.tcl
# Top power grid: VDD, VDDS and VSS from M1 to M9
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage 2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
# The slices keep the kit's pin names. Their VDD pin is on the switched VDDS.
add_global_connection -net VDDS -inst_pattern {g_slice.*u_slice} -pin_pattern {^VDD$} -power
add_global_connection -net VDD  -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bumps stand on a 50 um grid, and bump (column, row) carries VDD, VDDS or
# VSS by (column + row) mod 3. Under every bump column lie three M9 straps
# and under every bump row three M8 straps, one for each net, so that each
# bump lands on its own net's strap.
set bump_pitch 50.0
set bump_first 25.0
set wide_strap 1.600
set wide_space 1.600
set group_half [expr {(3 * $wide_strap + 2 * $wide_space) / 2.0}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# M7 interleaves the three nets between signal tracks. VDDS and VSS drop from
# here onto the slices' M6 pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.256 -pitch 10.8 -offset 2.0 \
  -nets {VDD VDDS VSS}

add_pdn_stripe -grid core -layer M8 -width $wide_strap -spacing $wide_space -pitch $bump_pitch \
  -offset [expr {$bump_first - $group_half}] -nets {VDD VDDS VSS}
add_pdn_stripe -grid core -layer M9 -width $wide_strap -spacing $wide_space -pitch $bump_pitch \
  -offset [expr {$bump_first - $group_half}] -nets {VDD VDDS VSS}

# The default via arrays between M6 and M9 break the cut spacing of the
# deck, so their cut pitch is set. By default pdngen puts V6 cuts 34 nm
# apart where the deck wants 45 nm, which only sign-off's deck reports.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------
define_pdn_grid -name slice -macro -cells ase_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VDDS VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ase_slice"} {
    set supply [[[$inst findITerm VDD] getNet] getName]
    if {$supply ne "VDDS"} {
      error "pdn: [$inst getName] VDD pin on $supply"
    }
  }
}

save_stage 3_pdn.odb
