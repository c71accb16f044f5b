# ============================================================================
# top_floorplan.tcl: 6:1 outline from the banks and the spine
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

read_verilog $build/1_synth.v
link_design ftq_top

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------------

set banks [macro_insts]
set bank  [[lindex $banks 0] getMaster]
set bank_width  [dbu_to_um [$bank getWidth]]
set bank_height [dbu_to_um [$bank getHeight]]
set channel     10.0
set row_width   [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $channel}]

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# Every cut of the spine carries both window buses (2 x 280 read wires and
# their valids), the fill broadcast, both lookup buses and the read
# commands side by side.
proc bank_bits {master pattern direction} {
  set bits 0
  foreach mterm [$master getMTerms] {
    if {[string match $pattern [$mterm getName]] && [$mterm getIoType] eq $direction} {
      incr bits
    }
  }
  return $bits
}

set window_bits  [bank_bits $bank read_* OUTPUT]
set fill_bits    [bank_bits $bank fill_* INPUT]
set lookup_bits  [bank_bits $bank lookup_line* INPUT]
set command_bits [bank_bits $bank read_* INPUT]
set bus_tracks [expr {2 * $window_bits + $fill_bits + 2 * $lookup_bits + 2 * $command_bits}]

# Horizontal tracks per um of spine on M4 and M6, as the global router
# counts them: routing.tcl takes 25% off every layer, and the M6 straps of
# top_pdn.tcl (two of 0.288 um with 0.096 um between, every 5.4 um) block
# M6 tracks.
set adjustment  0.25
set strap_share [expr {(2 * 0.288 + 0.096) / 5.4}]
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set pitch [dbu_to_um [[$tech findLayer $layer] getPitch]]
  set open  [expr {$layer eq "M6" ? 1.0 - $strap_share : 1.0}]
  set tracks_per_um [expr {$tracks_per_um + $open / $pitch}]
}
set tracks_per_um [expr {$tracks_per_um * (1.0 - $adjustment)}]

# The buses take this share of the tracks at a cut, and the logic's own
# wires, the clock tree and the hold buffers the rest. At the bisection of
# the centre region the logic's wires outnumber the buses. A bare global
# route of the placed top left 1 overflow at 0.50 and 298 at 0.56.
set bus_share 0.50

# The buses alone at 70% of the raw tracks give the floor, and the tallest
# spine tried the ceiling.
set spine_floor   36.45
set spine_ceiling 72.63
set spine_height  [snap_up [expr {$bus_tracks / ($tracks_per_um * $bus_share)}] 0.27]
set spine_height  [expr {max($spine_height, $spine_floor)}]
if {$spine_height > $spine_ceiling} {
  error [format "top: the spine rule asks %.2f um, above the %.2f um tried" $spine_height $spine_ceiling]
}

puts [format "spine: %d bus tracks (windows %d, fill %d, lookup %d, commands %d), %.2f tracks/um, bus share %.2f, %.2f um" \
  $bus_tracks $window_bits $fill_bits $lookup_bits $command_bits $tracks_per_um $bus_share $spine_height]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set margin      1.08
set core_height [expr {$bank_height + $spine_height}]
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [snap_up [expr {6.0 * $die_height}] 0.432]
set core_width  [expr {$die_width - 2 * $margin}]
set end_width   [expr {($core_width - $row_width) / 2}]

if {$end_width < 20.0} {
  error "top: the 6:1 outline leaves [format %.1f $end_width] um at each end of the bank row"
}

set cell_area [expr {[cell_area_um2] + [scan_growth_um2]}]
set free_area [expr {$core_width * $core_height - [macro_area_um2]}]

puts [format "top die %.3f x %.3f um, core %.3f x %.3f um, ends %.1f um" \
  $die_width $die_height $core_width $core_height $end_width]
puts [format "top cells %.1f um2 in %.1f um2 outside the banks (%.1f%%)" \
  $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis gives every constant input one tie cell. The window merges at
# the start of each bus chain keep their constant bus inputs as modules of
# their own, so 1,125 pins hung on one tie net 690 um long under the banks
# (run top-route-11). Each load gets a tie cell of its own.
set vt [vt_tag [lindex $::env(ASAP7_USE_VT) 0]]
foreach {cell port} [list TIELOx1_ASAP7_75t_$vt L TIEHIx1_ASAP7_75t_$vt H] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

save_stage 2_1_floorplan
