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

# The top's own layer settings lie in a file of their own, so that a
# change to them leaves the bank's stages as they are.
if {$level eq "ftq_top"} {
  source flow/tcl/top_routing.tcl
}

# Detailed routing has a thread count of its own, pinned so that runs
# repeat. Every other stage keeps the four threads of load.tcl. The top's
# first routing pass took 65 minutes with four threads and peaked at 25.9 GB
# (run top-route-17). Twelve threads leave three cores and about 20 GB for
# the runs beside it on the 15-core, 48 GB machine. The bank's routes take
# twelve as well: in a clean rebuild nothing but the top's synthesis runs
# beside them, and on four threads its detailed route and its ECO stage's
# route took 54 and 48 minutes of the rebuild's 2 h 10 min (run
# bank-route-14).
proc route_threads {} {
  return 12
}

# The kit's extraction rules hold a single process corner, so one
# extraction serves every timing corner.
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
}
