# ============================================================================
# eco.tcl: timing and electrical repair on the routed database
# ============================================================================

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/tcl/load.tcl

open_stage 5_2_route_detail
source flow/tcl/routing.tcl

set block [ord::get_db_block]

# The fanout count crashes the timer on an extracted database, so fanout is
# left to the reports.
proc report_state {title} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, tns %.1f ps, slew %d, cap %d" \
    $title [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

exec env STAGE=5_2_route_detail openroad -exit -no_init -threads 4 flow/tcl/extract.tcl >@ stdout 2>@ stderr
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/5_2_route_detail.spef
}
report_state routed

# Only hold, slew and capacitance decide a round. Setup misses that remain
# after global routing's repair sit on the scan outputs, which the routed
# repair can't mend. A round costs a detailed route of most of the bank,
# which twice stopped on DRT-1231 at pins that no change had touched, so a
# hold miss of a few picoseconds is left to the report.
set repair [expr {[sta::worst_slack -min] < -5 ||
                  [sta::max_slew_violation_count] > 0 ||
                  [sta::max_capacitance_violation_count] > 0}]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Each instance's cell and place, and each net's pins, are noted before the
# repair. Nets whose pins changed or moved lose their wires, and only those
# and their neighbours are routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

if {$repair} {
  set nets_before  {}
  set insts_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [inst_state $inst]
  }

  global_route -start_incremental

  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_buffer_removal

  # Only new and changed cells may move while they are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The router loses the access points of untouched pins beside new or
  # changed cells (DRT-1231), so the nets of every cell within a micron of
  # them are routed again too.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [inst_state $inst]} {
      lappend changed [$inst getBBox]
    }
  }
  set reach [expr {[$block getDbUnitsPerMicron]}]
  set near {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach other $changed {
      if {[$box xMax] + $reach >= [$other xMin] && [$box xMin] - $reach <= [$other xMax] &&
          [$box yMax] + $reach >= [$other yMin] && [$box yMin] - $reach <= [$other yMax]} {
        dict set near [$inst getName] 1
        break
      }
    }
  }

  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set name  [$net getName]
    set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$dirty} {
        break
      }
      set dirty [dict exists $near [[$iterm getInst] getName]]
    }
    if {$dirty} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: wires of $touched nets removed"

  global_route -end_incremental -congestion_report_file [report_file congestion_eco.rpt]

  detailed_route \
    -output_drc           [report_file eco_drc.rpt] \
    -verbose 1
} else {
  puts "eco: nothing to repair"
}

save_stage 5_3_eco

if {$repair} {
  extract_routed
  report_state repaired
}
