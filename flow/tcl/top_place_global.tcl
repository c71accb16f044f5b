# ============================================================================
# top_place_global.tcl: global placement of the top
# ============================================================================

source flow/tcl/load.tcl

open_stage 2_5_scan

# The top's worst paths are logic depth that placement can't shorten, and
# its timing-driven loop ran 30 minutes on 55,000 cells before the resizer
# crashed inside it, so the top is placed for wire length and repaired in
# the next stage. As at the bank, one site of padding on each side leaves
# room for the buffers that come later.
#
# The target density sets how tightly the centre's cells pack inside their
# region. At 0.60, the bank's target, they filled about 60% of it, in a
# cloud that held two thirds of the second detailed routing pass's markers
# (run top-route-22). At 0.40 they spread over most of the region (run
# top-place-14). A region whose own density lies above the target (the
# bank strips) has its target raised by the placer (GPL-0302), as it
# already had at 0.60.
global_placement -density 0.40 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_global
