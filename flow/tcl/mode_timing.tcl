# ============================================================================
# mode_timing.tcl: setup and hold of one stage in one mode
# ============================================================================

# LEVEL=ftq_top MODE=capture STAGE=4_2_shift_hold openroad mode_timing.tcl
set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/tcl/load.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)
open_stage $stage $mode
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set timing [report_file mode_timing_${stage}_$mode.rpt]
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $timing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
