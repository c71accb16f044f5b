# ============================================================================
# fill.tcl: filler cells in the free sites
# ============================================================================

source flow/tcl/load.tcl

open_stage 5_3_eco

# Decaps would be placed under the signal wires and can break their spacing
# once routing is done, so only plain fillers go in.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect

check_placement -verbose

save_stage 6_1_fill
