# ============================================================================
# ftq_top_mbist.sdc: top constraints, MBIST mode
# ============================================================================

set sdc_mode mbist
source constraints/ftq_top.sdc
