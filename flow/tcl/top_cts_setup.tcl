# ============================================================================
# top_cts_setup.tcl: top setup repair on the built tree
# ============================================================================

# Setup is repaired with the slow corner alone, since the fast corner serves
# only the hold repair of the next stage. With both corners loaded, each
# pass of the repair retimed both, and its first 500 passes took about 45
# minutes against about 16 with the slow corner alone (runs top-cts-30
# and 31).
set timing_corners {slow}
set ::clock_tree_built 1
source flow/tcl/load.tcl

open_stage 4_0_clock_tree

# The platform estimates clock wires at 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5

# The scan flops may be sized up to SDFHx4, which has the same pins, as in
# the tree stage's electrical repair. Later stages bar them again.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# The repair takes the worst tenth of the failing endpoints, leaves out
# its last gasp phase and is bounded at 300 iterations. So bounded, it ended
# after 534 passes in about 18 minutes at -62.5 ps, with 146 failing
# endpoints and -1.8 ns of TNS once its threshold swaps had run (run
# top-cts-31). With every failing endpoint in its share and no bound, it
# ended after 2,200 passes and 62 minutes at the same -62.5 ps, with 4
# failing endpoints and -0.09 ns (run top-cts-32). The global routing stage
# repairs setup again on the routed wires, so the stage takes the shorter
# repair.
repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_pin_swap -skip_last_gasp -verbose \
  -max_iterations 300

save_stage 4_0_setup_repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
