# ============================================================================
# route_detail.tcl: detailed routing
# ============================================================================

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/tcl/load.tcl

open_stage 5_1_route_global
source flow/tcl/routing.tcl
set_thread_count [route_threads]

# The markers are written after every pass, so that the count and the
# place of the violations can be read at the end of each completed pass.
detailed_route \
  -output_drc           [report_file route_drc.rpt] \
  -drc_report_iter_step 1 \
  -verbose 1

check_antennas

save_stage 5_2_route_detail

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed

set timing [report_file route_detail_timing.rpt]
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
