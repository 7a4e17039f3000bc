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
# VSS by (column + row) mod 3. M8 and M9 carry power only, so each holds a
# group of one strap per net every 10 um, five groups to a bump pitch. The
# straps are 2 um wide, the widest the kit allows on M8 and M9, and a 16 um
# pad covers the centre line of at least one strap of each net. The VDDS
# strap of every fifth group lies on a bump column or row.
set bump_pitch   50.0
set bump_first   25.0
set strap_width  2.000
set strap_space  1.332
set strap_pitch  10.0
set core_origin  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod($bump_first - $core_origin - $strap_width - $strap_space, $strap_pitch)}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# M7 interleaves the three nets between signal tracks
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.256 -pitch 10.8 -offset 2.0 \
  -nets {VDD VDDS VSS}

add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_space -pitch $strap_pitch \
  -offset $strap_offset -nets {VDD VDDS VSS}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_space -pitch $strap_pitch \
  -offset $strap_offset -nets {VDD VDDS VSS}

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
# Over each slice its own M7 pattern replaces the core's: a VDDS and VSS
# pair every 10.8 um, one pair astride the slice's centre line. The IR
# analysis draws each slice's current from the middle of its M6 pin
# stripes, and a pair there keeps the run along those 0.288 um stripes
# short. The slices need no VDD on M7, which leaves more tracks for the
# stream wires over the north middle slices.
set slice_centre [expr {[[[ord::get_db] findMaster ase_slice] getWidth] / double($dbu) / 2.0}]
set pair_offset  [expr {fmod($slice_centre - 0.308, 10.8)}]

define_pdn_grid -name slice -macro -cells ase_slice -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset $pair_offset \
  -nets {VDDS VSS}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078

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
