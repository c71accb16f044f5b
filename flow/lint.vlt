// ============================================================================
// lint.vlt: lint waivers for kit cell and SRAM models
// ============================================================================

`verilator_config

lint_off -file "*/platforms/asap7/*"
lint_off -file "*/models/*"
