# ============================================================================
# ftq_bank_mbist.sdc: bank constraints, MBIST mode
# ============================================================================

set sdc_mode mbist
source constraints/ftq_bank.sdc
