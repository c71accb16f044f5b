# ============================================================================
# eco.tcl: timing and electrical repair on the routed database
# ============================================================================

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/tcl/load.tcl

# ----------------------------------------------------------------------------
# Routing session
# ----------------------------------------------------------------------------

# Each routing attempt of the stage runs in a session of its own.
set repaired_db $build/5_3_eco_repaired.odb
set eco_script  [info script]

# Violations of a marker file by kind: a dict from {type net} to its count.
# A marker with no net (an obstruction or a pin of no net) counts under
# the net "-". A line that is not a marker's type, sources or box line is
# an error.
proc marker_kinds {path} {
  if {![file exists $path]} {
    error "eco: no marker file $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set kinds {}
  set type {}
  foreach line $lines {
    if {[regexp {^violation type: (.+)$} $line -> next_type]} {
      if {$type ne {}} {
        dict incr kinds [list $type -]
      }
      set type [string trim $next_type]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      if {$type eq {}} {
        error "eco: sources line without a violation in $path: $line"
      }
      set net -
      foreach source $sources {
        if {[string match net:* $source]} {
          set net [string range $source 4 end]
          break
        }
      }
      dict incr kinds [list $type $net]
      set type {}
    } elseif {[regexp {^\s*(bbox|comment)\s*[=:]} $line] || [string trim $line] eq {}} {
    } else {
      error "eco: line not understood in $path: $line"
    }
  }
  if {$type ne {}} {
    dict incr kinds [list $type -]
  }
  return $kinds
}

# The ECO route judged against the routed database, kind by kind. A kind is
# a violation type on a net. The route may leave no kind that the routed
# database did not have: at the bank, which routes clean, it may leave
# nothing. A kind that the routed database had may come back with another
# count, since the passes start again; those kinds are open findings that
# the sign-off DRC reports (the top's clock trunk, finding G5). A routed
# net renamed with the suffix _net here counts under its new name.
# Returns the list of new kinds, empty when the route passes.
proc new_violation_kinds {routed_kinds eco_kinds {renames {}}} {
  set known {}
  dict for {kind count} $routed_kinds {
    lassign $kind type net
    if {[dict exists $renames $net]} {
      set net [dict get $renames $net]
    }
    dict set known [list $type $net] $count
  }
  set new {}
  dict for {kind count} $eco_kinds {
    if {![dict exists $known $kind]} {
      lappend new "[lindex $kind 0] on [lindex $kind 1] ($count)"
    }
  }
  return $new
}

proc total_violations {kinds} {
  set total 0
  dict for {kind count} $kinds {
    incr total $count
  }
  return $total
}

# The top's detailed route ends after pass 23 at the latest
# (flow/tcl/top_route_detail.tcl), and so does the route here, which starts
# its passes again.
if {[info exists ::env(ECO_ROUTE)]} {
  read_db $repaired_db
  source flow/tcl/routing.tcl
  set_thread_count [route_threads]

  set end_options {}
  if {$level eq "ftq_top"} {
    set end_options {-droute_end_iter 23}
  }
  detailed_route \
    -output_drc [report_file eco_drc.rpt] \
    -verbose    1 \
    {*}$end_options

  set violations [drt::detailed_route_num_drvs]
  set routed_kinds [marker_kinds [report_file route_drc.rpt]]
  set eco_kinds    [marker_kinds [report_file eco_drc.rpt]]
  if {[total_violations $eco_kinds] != $violations} {
    error "eco: the router counts $violations violations and its marker file\
      [report_file eco_drc.rpt] [total_violations $eco_kinds]"
  }
  set renames {}
  set block [ord::get_db_block]
  dict for {kind count} $routed_kinds {
    set net [lindex $kind 1]
    if {$net ne "-" && [$block findNet $net] eq "NULL" && [$block findNet ${net}_net] ne "NULL"} {
      dict set renames $net ${net}_net
    }
  }
  puts "eco: $violations violations of [dict size $eco_kinds] kinds after routing,\
    [total_violations $routed_kinds] of [dict size $routed_kinds] kinds in the routed database"
  set new [new_violation_kinds $routed_kinds $eco_kinds $renames]
  if {[llength $new] > 0} {
    error "eco: detailed routing left [llength $new] kinds of violation that the routed database\
      did not have: [join [lrange $new 0 9] {, }], see [report_file eco_drc.rpt]"
  }
  save_stage 5_3_eco
  exit
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

open_stage 5_2_route_detail
source flow/tcl/routing.tcl

set block [ord::get_db_block]
set start [clock seconds]

# The fanout count crashes the timer on an extracted database, so fanout is
# left to the reports.
proc report_state {title} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, tns %.1f ps, slew %d, cap %d" \
    $title [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Each buffer of the top's clock trunk shares its name with its output net
# (flow/tcl/top_cts.tcl). The SPEF reader takes such a net's nodes
# (clock_trunk_1:65) for pins of the instance and drops the net's
# parasitics, so the clock trunk and taps were timed without their wires
# and the routed top read -172.6 ps of setup here (run top-route-26). Such
# a net takes the suffix _net before the extraction, as the final stage
# does before it writes the views, and the renamed database is extracted.
# The bank has no such net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "eco: net $name shares its name with an instance and cannot take the suffix _net"
    }
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances of the same name"
set extract_stage 5_2_route_detail
if {$renamed > 0} {
  set extract_stage 5_3_eco_input
  save_stage $extract_stage
}

exec env STAGE=$extract_stage openroad -exit -no_init -threads 4 flow/tcl/extract.tcl >@ stdout 2>@ stderr
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/$extract_stage.spef
}
report_state routed

# The tree builder cloned two of the top's ring clock muxes while their test
# clock inputs were off the clock net (flow/tcl/top_cts.tcl takes them off
# for the build), and the clones kept those inputs open, so two lockup
# latches had no clock in shift. Each input that a clone lacks takes the net
# of the same pin on its original.
# The global routing stage keeps port nets that reach a pin far from the
# rows out of repair (flow/tcl/route_global.tcl): at the top, the
# instruction cache's pins on the north edge, about 107 um above the
# spine's port buffers. Those buffers are the BUFx2 of the port buffering,
# and on such a net they gave 393 to 422 ps of slew against 320 ps
# (36 output buffers on the global routes of run top-route-31), which the
# resizer does not repair on a net that it may not touch. Each such driver
# whose output breaks the limit steps up the buffer sizes until it meets
# it; on run top-route-31's global routes one step (BUFx3) served all 36,
# at 214 to 282 ps. Returns the count of drivers sized.
set port_driver_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

proc size_port_drivers {block limit_ps} {
  set sized 0
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set start [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([LR])$} $start -> size vt]} {
      continue
    }
    set index [lsearch -exact $::port_driver_sizes $size]
    if {$index < 0} {
      error "eco: port driver [$inst getName] is $start, which is not in the size list"
    }
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    while {[get_property $pin slew_max] > $limit_ps && $index + 1 < [llength $::port_driver_sizes]} {
      incr index
      set next [lindex $::port_driver_sizes $index]_ASAP7_75t_$vt
      if {[[ord::get_db] findMaster $next] eq "NULL"} {
        error "eco: no cell $next for port driver [$inst getName]"
      }
      replace_cell [$inst getName] $next
    }
    if {[[$inst getMaster] getName] ne $start} {
      puts [format "eco: port driver %s %s -> %s, slew %.1f ps" [$inst getName] $start \
        [[$inst getMaster] getName] [get_property $pin slew_max]]
      incr sized
    }
  }
  return $sized
}

proc open_clone_inputs {} {
  set open {}
  foreach inst [$::block getInsts] {
    if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} {
      continue
    }
    set original [$::block findInst $original_name]
    if {$original eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        set source [$original findITerm [[$iterm getMTerm] getName]]
        if {$source eq "NULL" || [$source getNet] eq "NULL"} {
          error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open and its original's pin has no net"
        }
        lappend open [list $iterm [$source getNet]]
      }
    }
  }
  return $open
}
set clone_inputs [open_clone_inputs]
puts "eco: [llength $clone_inputs] open inputs of cloned cells"

set repair [expr {[llength $clone_inputs] > 0 ||
                  [sta::worst_slack -max] < 0 ||
                  [sta::worst_slack -min] < 0 ||
                  [sta::max_slew_violation_count] > 0 ||
                  [sta::max_capacitance_violation_count] > 0}]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Each instance's cell and place, and each net's pins, are noted before the
# repair. Nets on new or changed cells and nets whose pins changed lose their
# wires, and only those are routed again.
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

source flow/tcl/cell_swap.tcl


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

  # The resizer removes the wires of every net on a cell that it swaps,
  # and the incremental global route those of every net on a cell that
  # changed master. A copy of each wire, on a scratch net of no pins, gives
  # the nets that keep their pins and cells their wires back below.
  set wire_copies [copy_wires $block]
  puts "eco: [dict size $wire_copies] wires copied"

  # Layers by resistance, as in the global routing stage
  global_route -start_incremental -critical_nets_percentage 10 -resistance_aware

  foreach entry $clone_inputs {
    lassign $entry iterm net
    $iterm connect $net
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] connected to [$net getName]"
  }

  # The tree builder put the ring clock's root buffer beside its sinks at
  # the top, about 420 um from the pin, and left the wire between them
  # unbuffered (1,577 ps of slew at placement, run top-route-21). Repeaters
  # every 150 um or so along it keep the slew within the limit.
  if {$level eq "ftq_top"} {
    set dbu      [$block getDbUnitsPerMicron]
    set port     [$block findBTerm ring_clk]
    set net      [$port getNet]
    set port_box [$port getBBox]
    set load_box [[lindex [$net getITerms] 0] getBBox]
    set px [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set py [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
    set lx [expr {([$load_box xMin] + [$load_box xMax]) / 2.0 / $dbu}]
    set ly [expr {([$load_box yMin] + [$load_box yMax]) / 2.0 / $dbu}]
    set count [expr {int((abs($lx - $px) + abs($ly - $py)) / 150.0)}]
    if {[llength [$net getITerms]] != 1} {
      set count 0
    }
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / ($count + 1)}]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] \
        -location [list [expr {$px + ($lx - $px) * $fraction}] [expr {$py + ($ly - $py) * $fraction}]] \
        -buffer_name ring_clk_repeater_$index -net_name ring_clk_repeated_$index
      foreach inst [$block getInsts] {
        if {[string match ring_clk_repeater_${index}* [$inst getName]]} {
          set net [[$inst findITerm Y] getNet]
        }
      }
    }
    puts "eco: $count repeaters on ring_clk"
  }

  # The limit is that of the worst pin: the kit's libraries give every pin
  # the same 320 ps, and the SDC sets none.
  if {[sta::max_slew_violation_count] > 0} {
    puts "eco: [size_port_drivers $block [sta::max_slew_check_limit]] port drivers sized"
  }

  # Case analysis holds test_mode in every mode, so the resizer leaves the
  # nets that it makes constant, such as the ring clock muxes' selects, but
  # their slew is limited all the same (1,450 ps at a clone's select on the
  # global routes of run top-route-21). The repair runs with test_mode free.
  # The margins make the repair change cells that break no limit, and at
  # the routed database each changed cell costs its nets' wires, so the
  # repair runs only where a limit is broken.
  unset_case_analysis [get_ports test_mode]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: $electrical slew and capacitance misses with test_mode free"
  if {$electrical > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  set_case_analysis 0 [get_ports test_mode]

  # Threshold swaps go first. The kit's LVT and RVT cells share outline and
  # pins, so a swap moves no neighbour, while a larger cell can be legalized
  # microns away. The resizer's swap still removes the wires of the cell's
  # nets, which are routed again below.
  repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_buffer_removal

  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

  # Only new and changed cells may move while they are legalized; a cell
  # swapped for its threshold twin keeps its place.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [swapped_only [dict get $insts_before $name] $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Changed cells. A threshold swap alone keeps the cell's wires.
  set added   0
  set swapped 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
      incr added
      dict set changed $name 1
    } elseif {[dict get $insts_before $name] ne [inst_state $inst]} {
      if {[swapped_only [dict get $insts_before $name] $inst]} {
        incr swapped
      } else {
        dict set changed $name 1
      }
    }
  }
  puts "eco: [dict size $changed] cells new or changed, $added of them new;\
    $swapped cells swapped for a twin of the same shapes keep their wires"

  # Wires of changed nets
  set dirty_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [is_wire_copy $net]} {
      continue
    }
    set name  [$net getName]
    set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$dirty} {
        break
      }
      set dirty [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$dirty} {
      dict set dirty_nets $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  global_route -end_incremental -critical_nets_percentage 10 -resistance_aware \
    -congestion_report_file [report_file congestion_eco.rpt]

  set restored [restore_wires $block $wire_copies $dirty_nets]
  puts "eco: $restored wires given back to nets whose pins and cells kept their shapes"

  # Nets left without wires
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco: $unrouted nets to route"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The router can stop on DRT-1231 at a pin whose net kept its wire. Its error
# reaches Tcl as the bare message number, and the router holds its own copy
# of the design between calls in a session, which a wire removed after the
# stop may not reach. Each attempt therefore routes a saved copy in a session
# of its own. After a stop, the net named in that session's log loses its
# wire and the copy is saved again.
#
# At the top the repairs change some 2,000 cells, and the routing of run
# top-route-26's ECO stage stopped on a new pin in each attempt (scan enable
# pins of flops beside resized cells), 24 and 30 minutes into it, since the
# router's first pass reroutes every net anyway. So once more than
# wire_cells cells have changed, every signal wire is removed before the
# first attempt, which then routes the whole level from its guides in about
# the time of one attempt over the kept wires.
set route_attempts 4
set wire_cells     100

if {$repair && $unrouted > 0} {
  file mkdir $build/logs
  if {[dict size $changed] > $wire_cells} {
    set removed 0
    foreach signal_net [$block getNets] {
      if {![$signal_net isSpecial] && [$signal_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$signal_net getWire]
        incr removed
      }
    }
    set unrouted [expr {$unrouted + $removed}]
    puts "eco: $removed signal wires removed, with [dict size $changed] cells changed; the route starts from the guides"
  }
  write_db $repaired_db

  for {set attempt 1} {1} {incr attempt} {
    set attempt_start [clock seconds]
    set route_log $build/logs/5_3_eco_route_$attempt.log
    set failed [catch {
      exec env ECO_ROUTE=1 openroad -exit -no_init -threads 4 $eco_script |& tee $route_log >@ stdout
    }]
    puts [format "eco: routing attempt %d took %.1f min" $attempt \
      [expr {([clock seconds] - $attempt_start) / 60.0}]]
    if {!$failed} {
      break
    }

    # Net of the pin without access point
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "eco: detailed routing failed in attempt $attempt, see $route_log"
    }
    if {$attempt == $route_attempts} {
      error "eco: detailed routing still stops on a pin without access point ($pin_name)\
        after $route_attempts attempts, see $route_log"
    }

    set split [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set iterm NULL
    set net   NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    }
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: detailed routing stopped at $pin_name, whose net has no wire to remove"
    }
    odb::dbWire_destroy [$net getWire]
    incr unrouted
    puts "eco: wire of [$net getName] removed after DRT-1231 at $pin_name"
    write_db $repaired_db
  }
  file delete $repaired_db
  puts "eco: $unrouted nets routed in $attempt attempts"
} elseif {$repair} {
  puts "eco: every wire kept, no routing needed"
  save_stage 5_3_eco
} else {
  puts "eco: nothing to repair"
  save_stage 5_3_eco
}

# Repaired timing
if {$repair} {
  exec env STAGE=5_3_eco openroad -exit -no_init -threads 4 flow/tcl/extract.tcl >@ stdout 2>@ stderr
  foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $build/5_3_eco.spef
  }
  report_state repaired
}
puts [format "eco: stage took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
