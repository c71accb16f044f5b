# ============================================================================
# top_route_detail.tcl: detailed routing of the top, ended after a set pass
# ============================================================================

# The router writes its database only when it ends, and a second call
# cannot go on from a database saved after a pass (run bank-route-12), so
# a route that a stop ends leaves nothing behind. The top's route of run
# top-route-24 fell by about 10% a pass after its tenth (1,743, 1,442,
# 1,223 and 1,111 violations at passes 10 to 13, 2 h 12 min on 12 threads)
# and would have run the router's 64 passes. The top's route therefore ends
# after pass 23 at the latest, about four hours at that pace, and a route
# that reaches no violations ends as before. The stage is the shared one,
# with the router's call wrapped.
set route_end_iteration 23

# A net left with fewer than two pins keeps the guides of its last global
# route, since the global router passes it over, and the detailed router
# then stops on its pin: "[ERROR DRT-0222] Pin u_window_merge2/_172_/Y is
# not visited by any guide" (run top-route-42), on a window merge output
# whose one load, a buffer, the global routing stage had removed. Such
# guides are cleared before the route.
rename detailed_route detailed_route_without_end
proc detailed_route {args} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && $pins < 2 && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  puts "top_route_detail: guides of $cleared nets with fewer than two pins cleared"
  detailed_route_without_end {*}$args -droute_end_iter $::route_end_iteration
}

source flow/tcl/route_detail.tcl
