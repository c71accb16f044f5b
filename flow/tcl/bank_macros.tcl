# ============================================================================
# bank_macros.tcl: SRAMs near the south corners, taps and keep-outs
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 2_1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Largest macro first, which is the data SRAM.
set srams_by_area [lsort -command {apply {{a b} {
  expr {[master_area_um2 [$b getMaster]] > [master_area_um2 [$a getMaster]] ? 1 : -1}
}}} [macro_insts]]

# Every fakeram has its M4 signal pins on one edge. M4 runs east to west, so
# the router reaches them only on an east or a west edge: turned to face
# north, the stubs are narrower than any via's M4 enclosure and keep no
# access point. The data SRAM takes the west end with its pins to the east,
# and the predecode SRAM the east end with its pins to the west, so both
# face the logic between them.
proc pins_facing_orient {inst side} {
  foreach orient {R0 MY MX R180} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box  [$inst getBBox]
    set pins [[$inst findITerm addr_in\[0\]] getBBox]
    if {($side eq "east" && [$pins xMax] == [$box xMax]) ||
        ($side eq "west" && [$pins xMin] == [$box xMin])} {
      return $orient
    }
  }
  error "[$inst getName]: no orientation puts its pins on the $side edge"
}

# place_macro can't snap a macro to the tracks, so it is moved here until
# its pin stubs lie on the M4 tracks.
proc snap_pins_to_m4 {inst} {
  set m4 [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$m4 getGridPatternY 0] origin count pitch
  set pin    [[$inst findITerm addr_in\[0\]] getBBox]
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift  [expr {($pitch - ($centre - $origin) % $pitch) % $pitch}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus LOCKED
}

# Every bank pin is on the south edge, and they fill it. The SRAMs stand
# 5.4 um (20 rows) off that edge, so that the pins below them can leave
# sideways. Set flush with the edge, global routing overflowed there.
set halo 2.0
set lift 5.4
set y    [expr {[dbu_to_um [$core yMin]] + $lift}]

foreach sram $srams_by_area side {east west} {
  set orient [pins_facing_orient $sram $side]
  if {$side eq "east"} {
    set x [dbu_to_um [$core xMin]]
  } else {
    set x [snap_down [expr {[dbu_to_um [$core xMax]] - [dbu_to_um [[$sram getMaster] getWidth]]}] 0.054]
  }
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient
  snap_pins_to_m4 $sram
  set box [$sram getBBox]
  puts [format "%-24s %-6s at %8.3f %8.3f, pins %s" [$sram getName] $orient \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] $side]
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
