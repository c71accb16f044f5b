# ============================================================================
# route_global.tcl: global routing and repair on routed parasitics
# ============================================================================

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/tcl/load.tcl

open_stage 4_2_shift_hold
source flow/tcl/routing.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Layer assignment by wire resistance for the most critical tenth of the
# nets, since M2 and M3 have 46 and 36 ohm/um against 12 on M6 and M7.
# Without it, setup on the top's global routes read -270.1 ps against
# -44.9 ps after placement (run top-route-14); with it, -85.7 ps (run
# top-route-15).
pin_access
global_route -congestion_iterations 100 -critical_nets_percentage 10 -resistance_aware \
  -congestion_report_file [report_file congestion.rpt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]

# A port net that reaches a pin far from every row runs over a macro or a
# bank, where a repair buffer has no site: at the top, the instruction
# cache's pins sit on the north edge, 105 um above the spine's rows. The
# repairs put 17 buffers on such stretches, and their legalization moved
# each 54 to 78 um down to the spine, which took setup from 0 to -352.6 ps
# (run top-route-19). Those nets are kept as they are.
proc far_from_rows {block bterm reach} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {max(0, [$row_box xMin] - $x, $x - [$row_box xMax])}]
    set dy [expr {max(0, [$row_box yMin] - $y, $y - [$row_box yMax])}]
    if {$dx <= $reach && $dy <= $reach} {
      return 0
    }
  }
  return 1
}
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [far_from_rows $block $bterm $reach]} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "route_global: $kept port nets far from the rows kept out of repair"

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
# Detailed routing took 6 ps of hold from a 5 ps margin on the fill data
# bits at FF, and the routed repair is unreliable, so the margin is 10 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_buffer_removal

# Only the new and changed cells are legalized, and cells that the repair
# did not touch stay where they are. Legalizing every cell moved cells near
# the SRAM pins by up to 14 um at the bank and left its read_data outputs
# 86 ps short, which took a second round of setup repair and legalization.
# At the top that stage ended 29.3 ps worse than the global routes before
# any repair (-105.6 against -76.3 ps, run top-route-16), while its repairs
# alone had reached 0 ps before the legalization (run top-route-19).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Each call of global_route sets the layer assignment anew, and without the
# flags an incremental route gives the repaired nets M2 and M3 again. On the
# top the stage then ended at -240.6 ps after its repairs had reached
# +0.3 ps with at most 5.1 um of legalization (run top-route-20).
global_route -start_incremental -critical_nets_percentage 10 -resistance_aware
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -critical_nets_percentage 10 -resistance_aware \
  -congestion_report_file [report_file congestion_repair.rpt]

save_stage 5_1_route_global

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

set timing [report_file route_global_timing.rpt]
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
