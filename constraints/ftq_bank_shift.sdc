# ============================================================================
# ftq_bank_shift.sdc: bank constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source constraints/ftq_bank.sdc
