# ============================================================================
# place_detail.tcl: legal placement and the placed reports
# ============================================================================

source flow/tcl/load.tcl

open_stage 3_2_resize

set_placement_padding -global -left 0 -right 0
detailed_placement

# Legalizing the repair buffers costs the bank about 60 ps, so setup is
# repaired once more on legal positions, under the same rule as before.
estimate_parasitics -placement
# The scan inputs' RTL wires are cut as in the resize stage, for the same
# reason.
if {$level eq "ftq_top"} {
  set_false_path -from [get_ports scan_in*]
}
set period [get_property [get_clocks clk] period]
if {[sta::worst_slack -max] < 0 && [sta::worst_slack -max] > -0.5 * $period} {
  repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_pin_swap
  detailed_placement
}
optimize_mirroring

# Illegal cells or macros and supply pins off the grid stop the flow here.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_3_place_detail
write_def $build/3_3_place_detail.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set timing [report_file place_timing.rpt]
report_worst_slack -max > $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_design_area
report_worst_slack -max
report_tns
