# ============================================================================
# top_route_repair.tcl: the top's repairs on global routes
# ============================================================================

source flow/tcl/top_wire_rc.tcl

# Scan stitching moves scan inputs from the nets that the placement's
# timing repair had buffered, and leaves those buffers with no load (nine
# in run top-cts-24's netlist). They are taken out, along with any buffer
# that drove only them. The tree builder's dummy loads on the clock nets
# have no load by design, since they balance the leaves, and stay.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "top_route_repair: $removed buffers without load removed"
}

# The repair's incremental global route stopped on one of its own new nets
# with "[ERROR GRT-0183] Net net16894: heap underflow during 3D maze
# routing" (run top-route-34, and again from the same database). The net
# ran from a new buffer beside bank 0's west edge to a buffer in the
# channel under banks 0 and 1. The electrical repair therefore works on
# the placement estimate, at the clock stage's 1.5 times the platform's
# wire capacitance, and so leaves the global routes alone.
rename repair_design repair_design_on_routes
proc repair_design {args} {
  remove_unloaded_buffers
  scale_wire_capacitance $::top_wire_cap_scale
  estimate_parasitics -placement
  repair_design_on_routes {*}$args
  scale_wire_capacitance 1.0
  estimate_parasitics -global_routing
}
