# ============================================================================
# ftq_top_shift.sdc: top constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source constraints/ftq_top.sdc
