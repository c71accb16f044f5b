# ============================================================================
# abstract.tcl: bank LEF and timing view of one corner
# ============================================================================

# The Makefile runs one session a corner, because with two corners loaded
# the fast view takes the slow clock-to-output.
source flow/tcl/load.tcl

# The early views come from the placed bank with estimated wires and ideal
# clocks, the hand-off views from the routed bank with its parasitics.
set view_stage 6_final
set view_dir   $build
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
  set view_dir   $::env(VIEW_DIR)
}

read_db $build/$view_stage.odb
if {$view_stage eq "6_final"} {
  read_spef $build/6_final_$corner.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# The view is written with the bare clocks and no port driver, which the
# model would count into each arc. scan_en stays free, so the shift arcs
# are kept. test_mode is held at 0: left free, the clock mux would give the
# ring flops both clocks, and the top would time ring_shift from ring_clk
# to clk. The top's test modes therefore see the ring flops on ring_clk.
create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {$view_stage eq "6_final"} {
  set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports test_mode]

write_timing_model -library_name ftq_bank_$corner $view_dir/ftq_bank_$corner.lib

# The model's arcs are written with ideal edges at the data inputs, and the
# bank is signed off with the constraints' BUFx4 at each of them, which
# gives 15 to 18 ps of transition at SS and 7 to 9 ps at FF (run
# bank-route-16's database). The model by itself carries no transition
# limit, so the top's repairs left its inputs unlimited: on the top's clock
# stage database of run top-cts-26, 2,847 of the 3,088 bank data inputs read
# more than 80 ps at SS and the worst 1,255 ps, after bare wires of up to
# 330 um, which timing at the top does not see and flat timing does. Each
# data input therefore carries a limit of 60 ps, the figure that sign-off
# holds ASAP7 clock pins to, so that the top buffers the wire to it. The
# clock inputs are left to the top's clock tree.
set input_transition_limit 60.0
set view_file $view_dir/ftq_bank_$corner.lib
set channel [open $view_file]
set text [read $channel]
close $channel
set lines {}
set pin   {}
set limited 0
foreach line [split $text \n] {
  lappend lines $line
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
    set pin [expr {$kind eq "pin" ? $name : {}}]
  } elseif {$pin ne {} && $pin ni {clk ring_clk} && [regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
    lappend lines "${indent}max_transition : $input_transition_limit;"
    incr limited
  }
}
if {$limited < 300} {
  error "abstract: $limited data inputs limited in $view_file, where the bank has more than 300"
}
set channel [open $view_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "abstract: $limited data inputs limited to $input_transition_limit ps in $view_file"

# The top hangs the bank's clock pin one bank latency ahead of its own
# registers. The view's clock tree paths run from the SRAM pins, which are
# clocked early, to the latest register, so the mean over the clk registers
# goes with the view instead.
set late  0.0
set early 0.0
set count 0
foreach clock_pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set late  [expr {$late + [get_property $clock_pin arrival_max_rise]}]
  set early [expr {$early + [get_property $clock_pin arrival_min_rise]}]
  incr count
}
set channel [open $view_dir/ftq_bank_clock_$corner.txt w]
puts $channel "# ftq_bank mean clk register arrival at the $corner corner, in ps, written by flow/tcl/abstract.tcl"
puts $channel [format "late  %.1f" [expr {$late / $count}]]
puts $channel [format "early %.1f" [expr {$early / $count}]]
close $channel

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ftq_bank.lef
}
