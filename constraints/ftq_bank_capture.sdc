# ============================================================================
# ftq_bank_capture.sdc: bank constraints, scan capture mode
# ============================================================================

set sdc_mode capture
source constraints/ftq_bank.sdc
