# ============================================================================
# bank_floorplan.tcl: bank outline from the synthesized area
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

read_verilog $build/1_synth.v
link_design ftq_bank

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The flops become scan flops before placement, so the outline is sized for
# the scan netlist.
set cell_area  [expr {[cell_area_um2] + [scan_growth_um2]}]
set macro_area [macro_area_um2]

# Repair, the clock tree and the hold buffers on the SRAM inputs add cells
# after synthesis. In run bank-route-4 the cell area grew 19% from the scan
# netlist to the routed bank (2,071 to 2,464 um2 with taps), which put the
# routed bank at 55.2%, so 19% of growth is allowed for.
set utilization 0.54
set growth      1.19
set aspect      1.3
set core_area   [expr {($cell_area * $growth + $macro_area) / $utilization}]

set core_width  [snap_up [expr {sqrt($core_area / $aspect)}] 0.432]
set core_height [snap_up [expr {$core_width * $aspect}] 2.16]

# Keep the rows one pin depth off the edge.
set margin 1.08
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "bank cells %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]
puts [format "bank core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
