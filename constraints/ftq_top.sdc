# ============================================================================
# ftq_top.sdc: top constraints shared by the four modes
# ============================================================================

if {![info exists sdc_mode] || $sdc_mode ni {func shift capture mbist}} {
  error "ftq_top.sdc: source it from a mode file that sets sdc_mode"
}

set test_mode_on [expr {$sdc_mode in {shift capture}}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Scan shift runs the core clock at 100 MHz.
if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 1111.0
}
set ring_period 10000.0
set tck_period  40000.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tap_tck  -period $tck_period  [get_ports tap_tck]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Test mode and scan enable
# ----------------------------------------------------------------------------

switch $sdc_mode {
  func {
    # Functional mode: ring flops on ring_clk, scan muxes on the data path.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift: every scan flop on clk; scan_en stays free, so that the shift
    # paths and the scan_en transition are both timed.
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # Capture: every scan flop on clk, scan muxes on the data path.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # MBIST: functional clocking with the scan muxes on the data path.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The neighbours' budgets hold in the functional, capture and MBIST modes.
# In shift every port gets half its clock.
if {$sdc_mode eq "shift"} {
  set half_clk [expr {$clk_period / 2}]
  set predictor_budget $half_clk
  set request_budget   $half_clk
  set fill_budget      $half_clk
  set decode_budget    $half_clk
  set backend_budget   $half_clk
} else {
  set predictor_budget 445.0
  set request_budget   500.0
  set fill_budget      610.0
  set decode_budget    445.0
  set backend_budget   610.0
}
set test_budget [expr {$clk_period / 2}]
set tck_budget  [expr {$tck_period / 2}]

source /opt/signoff/sdc.tcl

set clk_edge [at_mean_arrival clk]
set tck_edge [at_mean_arrival tap_tck]

# The ring flops take clk in test mode, and their ports go with them.
if {$test_mode_on} {
  set ring_edge   $clk_edge
  set ring_budget [expr {$clk_period / 2}]
} else {
  set ring_edge   [at_mean_arrival ring_clk]
  set ring_budget [expr {$ring_period / 2}]
}

proc input_budget {edge delay ports} {
  set_input_delay {*}$edge -max $delay $ports
  set_input_delay {*}$edge -min 0      $ports
}

proc output_budget {edge delay ports} {
  set_output_delay {*}$edge -max $delay $ports
  set_output_delay {*}$edge -min 0      $ports
}

# Reset
input_budget  $clk_edge  $test_budget      [get_ports rst_n]

# Predictor, west
input_budget  $clk_edge  $predictor_budget [get_ports {bp_valid bp_start[*] bp_page[*] bp_fallthrough[*] bp_taken bp_taken_slot[*]}]
output_budget $clk_edge  $predictor_budget [get_ports bp_ready]

# Instruction cache requests, north
output_budget $clk_edge  $request_budget   [get_ports {ic_req_valid ic_req_line[*] ic_req_id[*] ic_req_epoch[*]}]
input_budget  $clk_edge  $request_budget   [get_ports ic_req_ready]

# Instruction cache fill, north
input_budget  $clk_edge  $fill_budget      [get_ports {ic_fill_valid ic_fill_beat ic_fill_id[*] ic_fill_epoch[*] ic_fill_data[*] ic_fill_error}]
output_budget $clk_edge  $fill_budget      [get_ports ic_fill_credit]

# Decode, south
output_budget $clk_edge  $decode_budget    [get_ports {dec_valid dec_pc[*] dec_instr[*] dec_slot_valid[*] dec_rvc[*] dec_fault[*] dec_block_tag[*] dec_taken}]
input_budget  $clk_edge  $decode_budget    [get_ports dec_ready]

# Back end, east
input_budget  $clk_edge  $backend_budget   [get_ports {be_redirect_valid be_redirect_invalidate be_redirect_tag[*] be_commit_valid}]

# Ring, west
input_budget  $ring_edge $ring_budget      [get_ports {ring_rst_n ring_shift ring_update ring_in}]
output_budget $ring_edge $ring_budget      [get_ports ring_out]

# TAP, west. The IDCODE fields are tied by the chip and timed like TMS.
input_budget  $tck_edge  $tck_budget       [get_ports {tap_tms tap_tdi tap_idcode_version[*] tap_idcode_manufacturer[*]}]

# TDO and its enable change on the falling edge of TCK, so their budget counts
# from that edge.
set_output_delay {*}$tck_edge -clock_fall -max $tck_budget [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tck_edge -clock_fall -min 0           [get_ports {tap_tdo tap_tdo_en}]

# Test, west
input_budget  $clk_edge  $test_budget      [get_ports {scan_en test_mode scan_in[*]}]
output_budget $clk_edge  $test_budget      [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk, ring_clk and tap_tck come from unrelated sources. The groups keep the
# paths between them timed, so that each crossing keeps the bound below.
set_clock_groups -asynchronous -allow_paths -group clk -group ring_clk -group tap_tck

# Every crossing passes a two-flop synchronizer, or is a word held still
# while a synchronized signal qualifies it. Its path is held to one period
# of the faster clock, and it has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks tap_tck]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tap_tck]  -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck]  -to [get_clocks clk]
