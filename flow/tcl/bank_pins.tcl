# ============================================================================
# bank_pins.tcl: every signal pin on the south edge
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 2_2_macros

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

set ring_pins  {}
set other_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  if {[string match ring_* [$bterm getName]]} {
    lappend ring_pins [$bterm getName]
  } else {
    lappend other_pins [$bterm getName]
  }
}
puts "bank pins: [llength $ring_pins] ring, [llength $other_pins] others"

# The ring runs from bank to bank along the row, so its pins take the west
# end of the south edge, 0.4 um a pin.
set die_width [dbu_to_um [$die dx]]
set ring_end  [expr {0.4 * [llength $ring_pins] + 1.0}]

set_io_pin_constraint -pin_names $ring_pins  -region bottom:0-$ring_end
set_io_pin_constraint -pin_names $other_pins -region bottom:$ring_end-$die_width

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A quick placement without pins gives place_pins the cells' positions.
global_placement -skip_io -density 0.6
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
