# ============================================================================
# top_routing.tcl: the top's own routing layer settings
# ============================================================================

# Sourced by flow/tcl/routing.tcl at the top, after the settings that both
# levels share.

# The top's routing is about 15% used, and its only full gcells lie on the
# column at the channel between banks 3 and 4, where both window buses, the
# fill broadcast and the centre logic cross and an M5 supply pair's via
# stacks take horizontal tracks. With 0.25 the global route kept 66 units
# of overflow there after 30 iterations (run top-route-13), so M4 and M6
# keep less in reserve for the detailed router. M2 also carries the rails
# and most pin access: with 0.15 on it the first detailed routing pass left
# 28,078 of its 57,606 violations on M2 (run top-route-17), and with 0.30
# the global route still had no overflow and M2 carried 15% less demand
# (run top-route-18).
set_global_routing_layer_adjustment M2 0.30
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer 0.15
}

# The plan routes the clock trunk on M6 and M7, and every clock net above
# the leaves, the trunk among them, takes only those layers here (review
# finding G8). With M4 to M7, part of the trunk took M4, whose 20.3 ohm/um
# against 11.9 on M6 would put the west banks 30 to 39 ps after the east
# ones. From the same clock stage database (run top-cts-16), the global
# routing stage read -73.4 ps of setup before repair with M6 and M7 against
# -97.4 ps with M4 to M7, and ended at -1.0 ps and +10.0 ps of hold (run
# top-route-31, against run top-route-30).
set_routing_layers -signal M2-M7 -clock M6-M7

# The top's detailed route is the longest stage of the rebuild, about
# three hours on twelve threads (run top-route-32), and nothing of weight
# runs beside it, so it takes fourteen threads and leaves one core.
proc route_threads {} {
  return 14
}
