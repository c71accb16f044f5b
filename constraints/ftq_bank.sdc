# ============================================================================
# ftq_bank.sdc: bank constraints shared by the four modes
# ============================================================================

if {![info exists sdc_mode] || $sdc_mode ni {func shift capture mbist}} {
  error "ftq_bank.sdc: source it from a mode file that sets sdc_mode"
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

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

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

# The SRAMs have a typical view only, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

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
    # Shift: every flop on clk; scan_en stays free, so that the shift paths
    # and the scan_en transition are both timed.
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # Capture: every flop on clk, scan muxes on the data path.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # MBIST: functional clocking with the scan muxes on the data path.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The top holds mbist_active high for the whole test, so the engine
    # drives both SRAMs through the BIST muxes.
    set_case_analysis 1 [get_ports mbist_active]
  }
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Core ports. An input leaves a top flop (about 55 ps) and crosses up to
# 450 um of buffered wire to the farthest bank (about 0.7 ps/um, 315 ps),
# with 80 ps for the top's fanout: 450 ps. Outputs leave the bank's output
# registers, which need about 200 ps to the pin (clock to output, 100 um of
# wire, the 5 fF load), so 1111 - 33 - 200 = 878 ps, taken as 850 ps, are
# the top's wire and logic. In shift every port gets half the period.
if {$sdc_mode eq "shift"} {
  set core_input  [expr {$clk_period / 2}]
  set core_output [expr {$clk_period / 2}]
} else {
  set core_input  450.0
  set core_output 850.0
}
set test_budget [expr {$clk_period / 2}]

source /opt/signoff/sdc.tcl

set clk_edge [at_mean_arrival clk]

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
input_budget  $clk_edge  $core_input  [get_ports rst_n]

# Lookup, allocation and clear
input_budget  $clk_edge  $core_input  [get_ports {lookup_valid lookup_line[*]}]
input_budget  $clk_edge  $core_input  [get_ports {alloc_valid alloc_row[*] alloc_line[*]}]
input_budget  $clk_edge  $core_input  [get_ports {clear_valid clear_row[*] clear_all}]
output_budget $clk_edge  $core_output [get_ports {lookup_hit lookup_row[*]}]

# Fill
input_budget  $clk_edge  $core_input  [get_ports {fill_valid fill_row[*] fill_data[*] fill_error}]

# Read
input_budget  $clk_edge  $core_input  [get_ports {read_valid read_row[*]}]
output_budget $clk_edge  $core_output [get_ports {read_data_valid read_data[*] read_length[*] read_fault[*]}]

# MBIST
input_budget  $clk_edge  $core_input  [get_ports {mbist_start mbist_active}]
output_budget $clk_edge  $core_output [get_ports {mbist_done mbist_pass[*]}]

# Ring
input_budget  $ring_edge $ring_budget [get_ports {ring_rst_n ring_shift ring_update ring_in}]
output_budget $ring_edge $ring_budget [get_ports {ring_out ring_enable}]

# Test. A chain leaves through its lockup latch, which opens at the falling
# edge, and the top takes the bit in a flop beside the pins, so scan_out
# leaves a tenth of the period to the top.
input_budget  $clk_edge  $test_budget [get_ports {scan_en test_mode scan_in[*]}]
output_budget $clk_edge  [expr {$clk_period / 10}] [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and ring_clk are asynchronous but share no path inside the bank: the
# ring segment keeps to its own clock and ring_enable leaves as a port, so
# the crossing is constrained at the top, where the core samples it.
