# ============================================================================
# top_pins.tcl: pins on the neighbours' edges
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 2_2_macros

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

proc signal_pins {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bank_box {name} {
  return [[$::block findInst $name] getBBox]
}

# ----------------------------------------------------------------------------
# Instruction cache, north, on M7
# ----------------------------------------------------------------------------

# The 324 cache pins don't fit above a channel on the layers that the banks
# leave free, so they stand on M7 above banks 3 and 4, centred on the
# channel between them, and run down over the banks. At two tracks apart
# their wires took most of M7 beside the straps and came down into the
# spine within 41 um, where run top-place-7 overflowed, so they stand six
# tracks apart (the macro stage sizes its notch on the same step).
set cache_pins [concat [signal_pins ic_fill_*] [signal_pins ic_req_*]]

set m7     [$block findTrackGrid [$tech findLayer M7]]
lassign [$m7 getGridPatternX 0] m7_origin m7_count m7_pitch
set step   [expr {6 * $m7_pitch}]
set centre [expr {([[bank_box u_bank3] xMax] + [[bank_box u_bank4] xMin]) / 2}]
set x      [expr {$centre - [llength $cache_pins] * $step / 2}]
set x      [expr {$x - ($x - $m7_origin) % $m7_pitch}]
set north  [dbu_to_um [$die yMax]]
set width  [dbu_to_um [[$tech findLayer M7] getWidth]]

puts [format "cache pins: %d on M7 from %.3f to %.3f um" [llength $cache_pins] \
  [dbu_to_um $x] [dbu_to_um [expr {$x + ([llength $cache_pins] - 1) * $step}]]]

foreach name $cache_pins {
  place_pin -pin_name $name -layer M7 -location [list [dbu_to_um $x] $north] \
    -pin_size [list $width 0.256] -force_to_die_boundary
  set x [expr {$x + $step}]
}

# ----------------------------------------------------------------------------
# Other edges
# ----------------------------------------------------------------------------

set die_width [dbu_to_um [$die dx]]
set clk_at    [expr {$die_width / 2}]

set west_pins [concat [signal_pins bp_*] [signal_pins ring_*] [signal_pins tap_*] \
  [signal_pins scan_*] [signal_pins test_mode] [signal_pins rst_n]]

set_io_pin_constraint -pin_names $west_pins              -region left:*
set_io_pin_constraint -pin_names [signal_pins be_*]      -region right:*
set_io_pin_constraint -pin_names [signal_pins dec_*]     -region bottom:*
set_io_pin_constraint -pin_names [signal_pins clk]       -region bottom:[expr {$clk_at - 2}]-[expr {$clk_at + 2}]

# A quick placement without pins gives place_pins the cells' positions.
global_placement -skip_io -density 0.6
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
