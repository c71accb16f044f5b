# ============================================================================
# resize.tcl: electrical repair and setup repair after placement
# ============================================================================

source flow/tcl/load.tcl

open_stage 3_1_place_global

estimate_parasitics -placement

# Synthesis buffers are replaced by the resizer's own.
remove_buffers

# Port buffers. buffer_ports passes over inputs under case analysis, so
# scan_en and test_mode get theirs by hand, at their pins.
buffer_ports -inputs -outputs

set block  [ord::get_db_block]

# The instruction-cache pins lie on M7 on the north edge above the banks and
# their channels, which hold no free rows, so their buffers land beyond the
# legalizer's reach. They are moved straight down into the spine.
set row_west  {}
set row_east  {}
set row_south {}
foreach inst [$block getInsts] {
  if {$level eq "ftq_top" && [[$inst getMaster] isBlock]} {
    set edge [$inst getBBox]
    lappend row_west  [$edge xMin]
    lappend row_east  [$edge xMax]
    lappend row_south [$edge yMin]
  }
}

set moved 0
if {[llength $row_south]} {
  set row_west  [tcl::mathfunc::min {*}$row_west]
  set row_east  [tcl::mathfunc::max {*}$row_east]
  set row_south [tcl::mathfunc::min {*}$row_south]
  foreach inst [$block getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] > $row_west && [$box xMax] < $row_east && [$box yMin] > $row_south} {
      $inst setLocation [$box xMin] [expr {$row_south - 2 * [$box getDY]}]
      incr moved
    }
  }
}
puts "resize: $moved port buffers moved off the banks"

set buffer BUFx4_ASAP7_75t_[vt_tag [lindex $::env(ASAP7_USE_VT) 0]]
foreach port {scan_en test_mode} {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {double([$pin xCenter]) / [$block getDbUnitsPerMicron]}]
  set y [expr {double([$pin yCenter]) / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell $buffer -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# The functional mode holds scan_en and test_mode still, and the resizer
# skips a constant net, so they are freed for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]

repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# At the top, the RTL wires each scan input straight to its bank's scan
# input, 800 um away. The chain stage replaces that wire with a port flop
# and a lockup latch, so until then the path is no path of the design, and
# is cut here so that its -950 ps neither hides the logic's slack nor stops
# the repair.
if {$level eq "ftq_top"} {
  set_false_path -from [get_ports scan_in*]
}

# Setup repair mends what placement and buffering cost. A miss of more than
# half the period is logic depth, which goes back to the RTL: repairing it
# here only grows the netlist, and ran over 20 minutes at the top.
set period [get_property [get_clocks clk] period]
set worst  [sta::worst_slack -max]
if {$worst > -0.5 * $period} {
  repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_pin_swap
} else {
  puts [format "resize: worst slack %.0f ps is logic depth, left to the RTL" $worst]
}

report_worst_slack -max
report_tns

save_stage 3_2_resize
