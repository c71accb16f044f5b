# ============================================================================
# ftq_top_capture.sdc: top constraints, scan capture mode
# ============================================================================

set sdc_mode capture
source constraints/ftq_top.sdc
