# ============================================================================
# extract.tcl: parasitics of a routed stage in a session of their own
# ============================================================================

# Extraction drops the router's patches from the database in memory, so a
# stage that goes on routing takes its parasitics from this session.
source flow/tcl/load.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
source flow/tcl/routing.tcl

extract_routed
write_spef $build/$stage.spef
