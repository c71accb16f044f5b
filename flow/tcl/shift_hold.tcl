# ============================================================================
# shift_hold.tcl: hold repair in scan shift mode
# ============================================================================

# The other stages repair in the functional mode, where scan_en and
# test_mode are held at 0. Shift leaves scan_en free and puts the ring
# flops on clk, so it holds every hold path of capture as well as the
# chains' own: the ring ports against the clk registers, and each scan
# input behind a flop on another branch.
set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/tcl/load.tcl

open_stage 4_1_cts shift

# The platform estimates clock wires at 51 ohm/um, as the clock stage found,
# so the tree is estimated on M5 here as there.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min -digits 1

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose

save_stage 4_2_shift_hold

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set timing [report_file shift_hold_timing.rpt]
report_worst_slack -min -digits 1 > $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $timing

report_design_area
report_worst_slack -min -digits 1
