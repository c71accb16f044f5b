# ============================================================================
# top_route_setup.tcl: top global route and setup repair at SS
# ============================================================================

# Setup is repaired on the global routes with the slow corner alone, and
# the global routing stage that follows repairs hold with both corners.
# With both corners loaded, the setup repair of run top-route-36 took
# about 12 s a pass and stood at -32.3 ps after 1,180 passes (1 h 45 min).
set timing_corners {slow}
set ::clock_tree_built 1
source flow/tcl/load.tcl
source flow/tcl/top_route_repair.tcl

open_stage 4_2_shift_hold
source flow/tcl/routing.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 100 -critical_nets_percentage 10 -resistance_aware \
  -congestion_report_file [report_file congestion_setup.rpt]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Port nets over the banks
# ----------------------------------------------------------------------------

# A repair buffer on a port net that runs over a bank has no site there,
# and legalization moves it far from its net (run top-route-19). Nets of
# ports more than 10 um from every row stay as they are, as in the global
# routing stage.
set block [ord::get_db_block]
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {max(0, [$row_box xMin] - $x, $x - [$row_box xMax]) <= $reach
        && max(0, [$row_box yMin] - $y, $y - [$row_box yMax]) <= $reach} {
      set far 0
      break
    }
  }
  if {$far} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "top_route_setup: $kept port nets far from the rows kept out of repair"

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_design -slew_margin 10 -cap_margin 10

# The setup repair sees 1.5 times the platform's wire capacitance on the
# global routes. The extracted wire capacitance of the routed top was 1.59
# times the estimate (see top_wire_rc.tcl), and run top-route-35 ended its
# global routing stage at -14.8 ps and read -144.9 ps once routed and
# extracted.
#
# Buffer removal is left out. It took the repeaters out of the fill
# broadcast into banks 0, 6 and 7 in the clock stage, because the bank
# views' setup does not depend on the input transition (review finding
# G28).
#
# The bound works as in the clock stage: the repair takes the worst tenth
# of the failing endpoints, leaves out its last gasp phase, and stops its
# first phase at 300 iterations.
scale_wire_capacitance $::top_wire_cap_scale
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_pin_swap -skip_last_gasp \
  -skip_buffer_removal -verbose -max_iterations 300

# Only new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

save_stage 5_0_route_setup

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
