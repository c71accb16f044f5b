# ============================================================================
# place_global.tcl: global placement
# ============================================================================

source flow/tcl/load.tcl

open_stage 2_5_scan

# The bank is placed for timing. The top's worst paths are logic depth that
# placement can't shorten, and its timing-driven loop ran 30 minutes on
# 55,000 cells before the resizer crashed inside it, so the top is placed
# for wire length and repaired in the next stage.
set mode_options {}
if {$level eq "ftq_bank"} {
  set mode_options {-timing_driven -routability_driven}
}

# One site of padding on each side leaves room near the SRAM pins for the
# hold buffers that come later.
global_placement -density 0.60 -pad_left 1 -pad_right 1 {*}$mode_options

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_global
