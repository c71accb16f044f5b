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

# West of the centre, the spine carries both window buses, the fill
# broadcast, both lookup buses and both read commands side by side.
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
set tracks [expr {2 * $window_bits + $fill_bits + 2 * $lookup_bits + 2 * $command_bits}]

# Horizontal tracks on M4 and M6. The buses may take 35% of them, and the
# logic beneath them the rest: with 70% for the buses (a 36.45 um spine) the
# global route overflowed by 262,000 in the spine and at the bank pins, and
# with 35% (72.63 um) by 6,043, for the same wire length (runs top-route-1
# and top-route-9).
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set pitch [dbu_to_um [[$tech findLayer $layer] getPitch]]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set usable 0.35
set spine_height [snap_up [expr {$tracks / ($tracks_per_um * $usable)}] 0.27]

puts [format "spine: %d tracks (windows %d, fill %d, lookup %d, commands %d), %.2f um" \
  $tracks $window_bits $fill_bits $lookup_bits $command_bits $spine_height]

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

save_stage 2_1_floorplan
