# ============================================================================
# bank_macros.tcl: SRAMs along the south edge, taps and keep-outs
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 2_1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Widest macro first: the data SRAM takes the south-west corner, the
# predecode SRAM follows to its east.
set srams_by_area [lsort -command {apply {{a b} {
  expr {[master_area_um2 [$b getMaster]] > [master_area_um2 [$a getMaster]] ? 1 : -1}
}}} [macro_insts]]

# Every fakeram has its signal pins on one edge. Turn each so that this edge
# faces north, towards the logic.
proc pins_north_orient {inst} {
  foreach orient {R270 MXR90 R90 MYR90 R0 MX MY R180} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box  [$inst getBBox]
    set pins [[$inst findITerm addr_in\[0\]] getBBox]
    if {[$pins yMax] == [$box yMax]} {
      return $orient
    }
  }
  error "[$inst getName]: no orientation puts its pins on the north edge"
}

# place_macro can't snap a turned macro, so its M4 pin stubs are moved onto
# the M5 tracks here, where the router reaches them from above.
proc snap_pins_to_m5 {inst} {
  set m5 [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
  lassign [$m5 getGridPatternX 0] origin count pitch
  set pin    [[$inst findITerm addr_in\[0\]] getBBox]
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set shift  [expr {($pitch - ($centre - $origin) % $pitch) % $pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus LOCKED
}

set halo      2.0
set tap_reach 14.0
set x [dbu_to_um [$core xMin]]
set y [dbu_to_um [$core yMin]]

foreach sram $srams_by_area {
  set orient [pins_north_orient $sram]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient
  snap_pins_to_m5 $sram
  set box [$sram getBBox]
  puts [format "%-24s %-6s at %8.3f %8.3f" [$sram getName] $orient \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
  set x [expr {[dbu_to_um [$box xMax]] + 2 * $halo}]
}

# A row strip east of the last SRAM narrower than the tap reach would get no
# tap. Move that SRAM against the east edge, one M5 pitch in for the snap.
set last       [lindex $srams_by_area end]
set last_box   [$last getBBox]
set east_strip [expr {[dbu_to_um [$core xMax]] - [dbu_to_um [$last_box xMax]] - $halo}]
if {$east_strip > 0 && $east_strip < $tap_reach} {
  set x [expr {[dbu_to_um [$core xMax]] - [dbu_to_um [$last_box getDX]] - 0.048}]
  place_macro -macro_name [$last getName] -location [list $x $y] -orientation [$last getOrient]
  snap_pins_to_m5 $last
  puts [format "%-24s moved against the east edge" [$last getName]]
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex $::env(ASAP7_USE_VT) 0]]

tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo \
  -halo_width_y   $halo

save_stage 2_2_macros
