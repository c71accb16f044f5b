# ============================================================================
# abstract.tcl: bank LEF and timing view of one corner
# ============================================================================

# The Makefile runs one session a corner, because with two corners loaded
# the fast view takes the slow clock-to-output.
source flow/tcl/load.tcl

read_db $build/3_3_place_detail.odb
source $platform/setRC.tcl

# The view carries every arc of every mode, so it is written with the bare
# clocks: no case analysis, and no port driver, which the model would count
# into each arc.
create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

estimate_parasitics -placement
write_timing_model -library_name ftq_bank_$corner $build/ftq_bank_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/ftq_bank.lef
}
