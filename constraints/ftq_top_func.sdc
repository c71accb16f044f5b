# ============================================================================
# ftq_top_func.sdc: top constraints, functional mode
# ============================================================================

set sdc_mode func
source constraints/ftq_top.sdc
