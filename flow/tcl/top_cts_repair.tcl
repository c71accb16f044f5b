# ============================================================================
# top_cts_repair.tcl: top hold repair on the built tree
# ============================================================================

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/tcl/load.tcl

open_stage 4_0_setup_repair

# The platform estimates clock wires at 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold is repaired at the fast corner with 5 ps of margin for the flat
# timing inside the banks. The kit's delay cells fall under the *xp* bar and
# are freed for this repair alone. The repair keeps to the setup slack it
# finds, so setup is not repaired again here: on run top-cts-31 it read
# -62.5 ps and -1.8 ns before and after 2,808 hold buffers.
# The scan outputs' hold counts from the registers' mean clock arrival, and
# their port flops hang on the west tap, whose leaves come early: the
# routed top of run top-route-32 missed it by 14.0 ps at SS in sign-off in
# both modes, where the flow's own extraction read +4.4 ps. The repair
# here asks 40 ps more of them, which a test output with half a shift
# period of setup budget can spare.
set_output_delay {*}$::clk_edge -min -40 [get_ports {scan_out[*]}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_worst_slack -max -digits 1
report_tns -max -digits 1

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_1_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set timing [report_file cts_timing.rpt]
report_clock_skew > $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -max -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
