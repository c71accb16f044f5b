# ============================================================================
# abstract.tcl: bank LEF and timing view of one corner
# ============================================================================

# The Makefile runs one session a corner, because with two corners loaded
# the fast view takes the slow clock-to-output.
source flow/tcl/load.tcl

read_db $build/3_3_place_detail.odb
source $platform/setRC.tcl

# The view is written with the bare clocks and no port driver, which the
# model would count into each arc. scan_en stays free, so the shift arcs
# are kept. test_mode is held at 0: left free, the clock mux would give the
# ring flops both clocks, and the top would time ring_shift from ring_clk
# to clk. The top's test modes therefore see the ring flops on ring_clk.
create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 0 [get_ports test_mode]

estimate_parasitics -placement
write_timing_model -library_name ftq_bank_$corner $build/ftq_bank_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/ftq_bank.lef
}
