# ============================================================================
# fanout_tree.tcl: buffer trees for the top's nets of high fanout
# ============================================================================

# The placement stage's electrical repair buffers a net of many loads as a
# serial chain. On scan_en, some 8,800 scan flops and eight bank pins, it
# strung about 30 BUFx24 repeaters along the spine, each driving 50 to 70
# loads: 4.4 ns from the west port to bank 7, and shift setup missed by
# 922.4 ps at SS (review finding G15). The centre's reset register reached
# the aligner's field clock gate through 25 buffers, 929 ps of its 1,111
# ps on the placed netlist, which put that gate's enable 169.9 ps short
# once the gates are clocked early (review finding G20).
#
# At the clock stage this file takes each such net's buffers out and
# builds a fishbone in their place:
# - leaf buffers, each driving at most 32 sinks within 40 um;
# - branch buffers, each driving at most 8 leaves within 100 um;
# - a trunk of repeaters every 100 um at the branches' median height,
#   from the station nearest the driver outwards, each driving the next
#   station and the branches of its stretch.
# Its depth is the driver, the trunk up to the station, one branch and one
# leaf. The nets are scan_en, behind its port buffer, and every net that a
# register drives with more than fanout_tree_sinks sinks behind buffers.
# It is sourced by top_cts.tcl with ::block set.
set fanout_leaf_size    32
set fanout_leaf_span    40.0
set fanout_branch_size  8
set fanout_branch_span  100.0
set fanout_station_step 100.0
set fanout_tree_sinks         128

proc fanout_um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc fanout_dbu {um} {
  return [expr {round($um * [$::block getDbUnitsPerMicron])}]
}

proc fanout_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Each item is {x y payload}, in um. Items are split at the median of the
# wider side until each part has at most 'size' items within 'span' um.
proc fanout_split {items size span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && max($dx, $dy) <= $span} {
    return [list $items]
  }
  if {[llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_split [lrange $sorted 0 $half-1] $size $span] \
                 [fanout_split [lrange $sorted $half end] $size $span]]
}

proc fanout_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A buffer at (x, y) um, driving a new net of the same name.
proc fanout_buffer {name master at} {
  lassign $at x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {[fanout_dbu $x] - [$master getWidth] / 2}] \
                    [expr {[fanout_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm Y] connect $net
  return $inst
}

# The buffers below a net and the sinks that they reach
proc fanout_collect {root_net} {
  set sinks   {}
  set buffers {}
  set nets    [list $root_net]
  set depth   0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[fanout_is_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
          lappend buffers $inst
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set nets $next
  }
  return [list $buffers $sinks $depth]
}

# Rebuilds the buffering of root_net, whose driver stands at driver_x um,
# with buffers named after prefix.
proc fanout_tree {root_net prefix driver_x} {
  set tech [ord::get_db]
  set vt   [vt_tag [lindex $::env(ASAP7_USE_VT) 0]]
  set leaf_master    [$tech findMaster BUFx4_ASAP7_75t_$vt]
  set branch_master  [$tech findMaster BUFx8_ASAP7_75t_$vt]
  set station_master [$tech findMaster BUFx12f_ASAP7_75t_$vt]

  lassign [fanout_collect $root_net] removed sinks depth
  set old_nets {}
  foreach inst $removed {
    lappend old_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  set items {}
  foreach iterm $sinks {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list [fanout_um $x] [fanout_um $y] $iterm]
  }

  # Leaves
  set leaves {}
  set index 0
  foreach cluster [fanout_split $items $::fanout_leaf_size $::fanout_leaf_span] {
    set at   [fanout_centroid $cluster]
    set inst [fanout_buffer ${prefix}_leaf_$index $leaf_master $at]
    set net  [[$inst findITerm Y] getNet]
    foreach item $cluster {
      [lindex $item 2] connect $net
    }
    lappend leaves [list {*}$at [$inst findITerm A]]
    incr index
  }

  # Branches
  set branches {}
  set index 0
  foreach cluster [fanout_split $leaves $::fanout_branch_size $::fanout_branch_span] {
    set at   [fanout_centroid $cluster]
    set inst [fanout_buffer ${prefix}_branch_$index $branch_master $at]
    set net  [[$inst findITerm Y] getNet]
    foreach item $cluster {
      [lindex $item 2] connect $net
    }
    lappend branches [list {*}$at [$inst findITerm A]]
    incr index
  }

  # Trunk stations at the branches' median height, from the station
  # nearest the driver outwards
  set xs [lsort -real [lmap item $branches {lindex $item 0}]]
  set ys [lsort -real [lmap item $branches {lindex $item 1}]]
  set y_trunk [lindex $ys [expr {[llength $ys] / 2}]]
  set x_first [lindex $xs 0]
  set step $::fanout_station_step
  set count [expr {int(floor(([lindex $xs end] - $x_first) / $step)) + 1}]
  set stations {}
  for {set k 0} {$k < $count} {incr k} {
    set at [list [expr {$x_first + ($k + 0.5) * $step}] $y_trunk]
    lappend stations [fanout_buffer ${prefix}_trunk_$k $station_master $at]
  }
  foreach item $branches {
    set k [expr {min($count - 1, int(floor(([lindex $item 0] - $x_first) / $step)))}]
    [lindex $item 2] connect [[[lindex $stations $k] findITerm Y] getNet]
  }
  set first [expr {max(0, min($count - 1, int(floor(($driver_x - $x_first) / $step))))}]
  [[lindex $stations $first] findITerm A] connect $root_net
  for {set k [expr {$first + 1}]} {$k < $count} {incr k} {
    [[lindex $stations $k] findITerm A] connect [[[lindex $stations $k-1] findITerm Y] getNet]
  }
  for {set k [expr {$first - 1}]} {$k >= 0} {incr k -1} {
    [[lindex $stations $k] findITerm A] connect [[[lindex $stations $k+1] findITerm Y] getNet]
  }
  puts [format "fanout_tree: %s: %d buffers in %d levels removed; %d sinks on %d leaves, %d branches, %d trunk stations at y %.1f um" \
    $prefix [llength $removed] $depth [llength $sinks] [llength $leaves] [llength $branches] $count $y_trunk]
}

proc fanout_is_register {inst} {
  return [regexp {^(SDFH|DFFHQN|DFFLQ)} [[$inst getMaster] getName]]
}

proc fanout_trees {} {
  # scan_en, behind the port buffer that the placement stage put at the pin
  set port [$::block findBTerm scan_en]
  set port_buffer NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && [fanout_is_buffer [$iterm getInst]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "fanout_tree: no buffer on the scan_en port"
  }
  lassign [pin_centre $port] port_x port_y
  fanout_tree [[$port_buffer findITerm Y] getNet] scan_en [fanout_um $port_x]

  # Register outputs of high fanout
  set roots {}
  foreach inst [$::block getInsts] {
    if {![fanout_is_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [fanout_collect [$iterm getNet]] buffers sinks depth
      if {[llength $sinks] > $::fanout_tree_sinks} {
        lappend roots [list $inst $iterm]
      }
    }
  }
  set index 0
  foreach root $roots {
    lassign $root inst iterm
    lassign [$iterm getAvgXY] found x y
    puts "fanout_tree: register [$inst getName] drives fanout_[incr index]"
    fanout_tree [$iterm getNet] fanout_$index [fanout_um $x]
  }
  puts "fanout_tree: scan_en and [llength $roots] register outputs rebuilt"
}

fanout_trees
