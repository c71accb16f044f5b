# ============================================================================
# top_pdn.tcl: rails, M7 straps over the banks, M8 and M9 mesh
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 2_3_pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Bump grid
set block       [ord::get_db_block]
set die         [$block getDieArea]
set core        [$block getCoreArea]
set bump_pitch  50.0
set mesh_width  1.6
set pair_gap    6.4
set pair_pitch  [expr {$mesh_width + $pair_gap}]
set pair_reach  [expr {($pair_pitch + $mesh_width) / 2}]

# Bump columns and rows 50 um apart, centred on the die, with room for a
# strap pair inside the core at each end
proc bump_lines {die_length core_low core_high pitch pair_reach} {
  set count [expr {int(floor($die_length / $pitch)) + 1}]
  while {1} {
    set first [expr {($die_length - ($count - 1) * $pitch) / 2}]
    set last  [expr {$first + ($count - 1) * $pitch}]
    if {$first - $pair_reach >= $core_low && $last + $pair_reach <= $core_high} {
      return $first
    }
    incr count -1
  }
}

set first_column [bump_lines [dbu_to_um [$die dx]] [dbu_to_um [$core xMin]] [dbu_to_um [$core xMax]] \
  $bump_pitch $pair_reach]
set first_row    [bump_lines [dbu_to_um [$die dy]] [dbu_to_um [$core yMin]] [dbu_to_um [$core yMax]] \
  $bump_pitch $pair_reach]

# A stripe's offset places its first strap's centre from the core's edge.
set m9_offset    [expr {$first_column - $pair_pitch / 2 - [dbu_to_um [$core xMin]]}]
set m8_offset    [expr {$first_row - $pair_pitch / 2 - [dbu_to_um [$core yMin]]}]

# Rails and M5/M6 straps as in the bank serve the spine and the ends. The
# M7 straps cross the whole die. The bumps alternate VDD and VSS along every
# row and column, so each bump column has an M9 strap of each supply and
# each bump row an M8 strap of each supply, 8 um apart, and every bump lands
# on the strap of its own supply. The M9 straps are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $pair_gap -pitch $bump_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $pair_gap -pitch $bump_pitch -offset $m9_offset

# Stock via arrays above M6 break the kit's cut spacing: V6 and V7 want
# 45 nm between 32 nm cuts, and V8 wants 57 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The banks' supply pins are their M6 straps, joined by the M7 straps.
set bank_cells {}
foreach inst [macro_insts] {
  lappend bank_cells [[$inst getMaster] getName]
}

define_pdn_grid -name bank -voltage_domains CORE -macro -cells [lsort -unique $bank_cells] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage 2_4_pdn
