# ============================================================================
# cts.tcl: clock trees, then setup and hold repair
# ============================================================================

set timing_corners {slow fast}
source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 3_4_scan_chains

set block [ord::get_db_block]
set vt    [vt_tag [lindex $::env(ASAP7_USE_VT) 0]]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of their flops, and at the top it balanced the banks' tree
# against the registers' with a chain of about 100 delay buffers (2.5 ns).
# The clk pins of SRAMs and banks are taken off the net here and hung on the
# register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5

set clock_buffers {}
foreach drive {4 8 12} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_$vt
}

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_$vt \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------------

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf of the tree is a buffer that drives flop clock pins straight, not
# through a clock gate. Each SRAM takes the leaf nearest its clock pin.
proc tree_leaves {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFHQN)} $master]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaves [$net getName] [pin_centre $iterm]
      }
    }
  }
  return $leaves
}

proc tree_root {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves [tree_leaves]
dict for {name root} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [pin_centre $pin] x y
  set best     NULL
  set distance 0
  dict for {leaf location} $leaves {
    set net [$block findNet $leaf]
    if {[tree_root $net] ne $root} {
      continue
    }
    lassign $location leaf_x leaf_y
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $here < $distance} {
      set best     $net
      set distance $here
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf of the $root tree for $name"
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, %.1f um from its driver" $name [$best getName] [dbu_to_um $distance]]
}

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again now that the tree is built.
set ::clock_tree_built 1
read_sdc constraints/$level\_func.sdc
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap

# Hold buffers go in at the fast corner. The margin covers the few
# picoseconds that flat timing at the top adds inside a bank. They can cost
# setup on the SRAM inputs, which is repaired again without taking them out.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_buffer_removal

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
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
