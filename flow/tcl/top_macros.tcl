# ============================================================================
# top_macros.tcl: eight banks in a row along the north edge
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 2_1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Bank k is u_bank<k>, and bank 0 takes the west end.
proc bank_index {inst} {
  regexp {(\d+)$} [$inst getName] -> index
  return $index
}
set banks [lsort -command {apply {{a b} {
  expr {[bank_index $a] - [bank_index $b]}
}}} [macro_insts]]

set bank_width  [dbu_to_um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [dbu_to_um [[[lindex $banks 0] getMaster] getHeight]]
set channel     10.0
set row_width   [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $channel}]

set core_west  [dbu_to_um [$core xMin]]
set core_width [dbu_to_um [$core dx]]
set x [snap_down [expr {$core_west + ($core_width - $row_width) / 2}] 0.432]
set y [expr {[dbu_to_um [$core yMax]] - $bank_height}]

# The banks' pins face south, towards the spine.
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
  set box [$bank getBBox]
  puts [format "%-8s at %8.3f %8.3f" [$bank getName] [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
  set x [expr {[dbu_to_um [$box xMax]] + $channel}]
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

# The channels stay free of cells: rows that narrow would get no tap, and
# the channels carry the wires between banks and spine.
set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex $::env(ASAP7_USE_VT) 0]]

tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   [expr {$channel / 2}] \
  -halo_width_y   1.08

save_stage 2_2_macros
