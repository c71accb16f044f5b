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
# Clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of their flops. It also padded the ring clock mux's test input with eleven delay buffers,
# which clocked the ring flops 170 ps after the bank's other flops in test
# mode. So the clk pins of the SRAMs, and the clk input of the ring
# clock mux, are taken off the net here and hung on the register tree once
# it stands.
set late_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  dict set late_pins [$inst getName]/clk [list $pin [[$pin getNet] getName]]
}

set clock_net [[$block findBTerm clk] getNet]
foreach pin [$clock_net getITerms] {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock] || [$master isSequential] || ![$pin isInputSignal]} {
    continue
  }
  if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
    continue
  }
  dict set late_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] [list $pin [$clock_net getName]]
}

dict for {name entry} $late_pins {
  [lindex $entry 0] disconnect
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
# Late pins onto the register tree
# ----------------------------------------------------------------------------

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf of the tree is a buffer that drives flop clock pins straight, not
# through a clock gate. Each pin takes the leaf nearest to it.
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
dict for {name entry} $late_pins {
  lassign $entry pin root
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
  puts [format "cts: %s on %s, %.1f um from its driver" $name [$best getName] [dbu_to_um $distance]]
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

# ----------------------------------------------------------------------------
# SRAM and ring clocks by arrival
# ----------------------------------------------------------------------------

# Two kinds of pin move once more, now that arrivals can be read. Each goes
# to the net of the ungated clk tree whose arrival comes nearest to its
# target, taken late at SS and early at FF, and the nearest such net where
# several lie within 10 ps.
#
# The SRAMs are clocked 60 ps (FF) ahead of the mean register arrival. Each
# input needs 55 ps of hold after the SRAM's 10% derate and 8 ps more of
# uncertainty, which on the nearest leaf took about five HB4 delay cells an
# input (1,282 at the bank) and most of the setup slack into the SRAM. The
# read data leave with over 300 ps of slack, which pays for the early clock.
#
# In test mode the ring flops take clk through the mux and the small tree
# beneath it, which the nearest leaf left about 100 ps late. The ring ports
# are timed from the mean arrival, so the mux's test input is aimed there,
# less the delay of the mux and its tree, which is read on the functional
# path from ring_clk through the same cells.
proc sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc first_register {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      return $iterm
    }
    if {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [first_register [$output getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

proc hang_by_arrival {name pin root target} {
  lassign [pin_centre $pin] x y
  set candidates {}
  foreach net [$::block getNets] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[tree_root $net] ne $root} {
      continue
    }
    set off 0.0
    dict for {arrival time} $target {
      set off [expr {max($off, abs([get_property [sta_pin $driver] $arrival] - $time))}]
    }
    lassign [pin_centre $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    lappend candidates [list $off $distance $net]
  }
  if {![llength $candidates]} {
    error "cts: no net of the $root tree for $name"
  }
  set best [lindex [lsort -real -index 0 $candidates] 0]
  foreach candidate [lsort -real -index 1 $candidates] {
    if {[lindex $candidate 0] <= [lindex $best 0] + 10.0} {
      set best $candidate
      break
    }
  }
  lassign $best off distance net
  $pin disconnect
  $pin connect $net
  puts [format "cts: %s on %s, %.1f ps off its target, %.1f um from its driver" \
    $name [$net getName] $off [dbu_to_um $distance]]
}

set arrivals {arrival_max_rise arrival_min_rise}
set mean_arrival {}
foreach arrival $arrivals {
  set total 0.0
  set count 0
  foreach clock_pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $clock_pin $arrival]}]
    incr count
  }
  dict set mean_arrival $arrival [expr {$total / $count}]
}

set sram_lead 60.0
dict for {name entry} $late_pins {
  lassign $entry pin root
  set inst [$pin getInst]
  if {[lsearch -exact $srams [[$inst getMaster] getName]] >= 0} {
    set early [expr {[dict get $mean_arrival arrival_min_rise] - $sram_lead}]
    hang_by_arrival $name $pin $root [dict create arrival_min_rise $early]
    continue
  }
  set func_pin NULL
  set output   NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {$iterm ne $pin && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [get_property [sta_pin $iterm] clocks]]} {
      set func_pin $iterm
    }
  }
  set sink [first_register [$output getNet]]
  if {$func_pin eq "NULL" || $sink eq "NULL"} {
    error "cts: no functional clock or register behind $name"
  }
  set target {}
  foreach arrival $arrivals {
    set delay [expr {[get_property [sta_pin $sink] $arrival] - [get_property [sta_pin $func_pin] $arrival]}]
    dict set target $arrival [expr {[dict get $mean_arrival $arrival] - $delay}]
  }
  hang_by_arrival $name $pin $root $target
}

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
# The kit's delay cells (HB1xp67 to HB4xp67) fall under the *xp* bar and
# are allowed for hold repair alone: with BUFx2 only, the SRAM inputs took
# 2,202 buffers and the bank rose to 60% utilization.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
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
