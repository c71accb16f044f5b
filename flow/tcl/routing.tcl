# ============================================================================
# routing.tcl: routing layers and extraction of each level
# ============================================================================

# The bank keeps M7 free for the top's straps and cache pins.
if {$level eq "ftq_bank"} {
  set top_routing_layer M6
} else {
  set top_routing_layer M7
}

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# The top's routing is about 15% used, and its only full gcells lie on the
# column at the channel between banks 3 and 4, where both window buses, the
# fill broadcast and the centre logic cross and an M5 supply pair's via
# stacks take horizontal tracks. With 0.25 the global route kept 66 units
# of overflow there after 30 iterations (run top-route-13), so the
# horizontal layers keep less in reserve for the detailed router.
if {$level eq "ftq_top"} {
  foreach layer {M2 M4 M6} {
    set_global_routing_layer_adjustment $layer 0.15
  }
}

# The kit's extraction rules hold a single process corner, so one
# extraction serves every timing corner.
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}
