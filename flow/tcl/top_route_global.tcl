# ============================================================================
# top_route_global.tcl: the top's global routing stage
# ============================================================================

# The top's own stage, on the setup repair's database. Setup was repaired
# at the slow corner in the stage before, and the ECO stage repairs setup
# and hold again on the extracted wires.
#
# The shared stage's hold repair on these global routes stopped in its
# first pass with a segmentation fault in the router's update of pin
# access points (grt::GlobalRouter::addDirtyNet, from the resizer's
# parasitics update, run top-route-37), and again with the unloaded
# buffers removed before the route. Without pin access it ended (+7.2 ps
# at FF), and the legalization inside the incremental route then stopped
# the same way (dbInst::setOrient, run top-route-38). The stage therefore
# makes no change while an incremental route is open, and repairs hold on
# the routes' parasitics read back from a SPEF file, with the placement
# estimate for the nets that the repair changes.
set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/tcl/load.tcl
source flow/tcl/top_route_repair.tcl

open_stage 5_0_route_setup
source flow/tcl/routing.tcl
remove_unloaded_buffers

proc route {report} {
  global_route -congestion_iterations 100 -critical_nets_percentage 10 -resistance_aware \
    -congestion_report_file [report_file $report]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
route congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# New buffers are legalized with every other cell locked, and the design
# is routed again from the start.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The routes' parasitics go to a file and come back with the placement
# estimate as the source, so that the resizer never calls the router. The
# kit's delay cells are freed for this repair alone, as in the clock stage.
# The estimate writes one file a corner, with the corner's name appended.
set global_spef $build/5_1_route_global_estimate
estimate_parasitics -global_routing -spef_file $global_spef.spef
estimate_parasitics -placement
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner ${global_spef}_$timing_corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach timing_corner $timing_corners {
  file delete ${global_spef}_$timing_corner.spef
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set changed [expr {[dict size $masters] != [llength [$block getInsts]]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    set changed 1
  }
}
if {$changed} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$changed} {
  route congestion_repair.rpt
}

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
