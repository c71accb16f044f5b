# ============================================================================
# ftq_bank_func.sdc: bank constraints, functional mode
# ============================================================================

set sdc_mode func
source constraints/ftq_bank.sdc
