# ============================================================================
# scan_enable_tree.tcl: the top's scan enable as a buffered trunk and tree
# ============================================================================

# The placement stage's electrical repair buffers scan_en as one net of
# some 8,800 scan flops and eight bank pins, and strings its buffers in a
# chain along the spine: about 30 BUFx24 repeaters, each driving 50 to 70
# loads, took 4.4 ns from the west port to bank 7 and missed shift setup by
# 922.4 ps at SS (review finding G15). The resizer leaves the net alone
# later, since the functional mode holds it constant.
#
# This file replaces that buffering, at the clock stage, with a fishbone:
# - leaf buffers, each driving at most 32 sinks within 40 um;
# - branch buffers, each driving at most 8 leaves within 100 um;
# - a trunk of repeaters every 100 um along the spine from the port buffer,
#   each driving the next repeater and the branches of its stretch.
# Its depth is the port buffer, the trunk up to the station, one branch and
# one leaf. It is sourced by top_cts.tcl with ::block set.

set scan_enable_leaf_size    32
set scan_enable_leaf_span    40.0
set scan_enable_branch_size  8
set scan_enable_branch_span  100.0
set scan_enable_station_step 100.0

proc scan_enable_um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc scan_enable_dbu {um} {
  return [expr {round($um * [$::block getDbUnitsPerMicron])}]
}

proc scan_enable_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Each item is {x y payload}, in um. Items are split at the median of the
# wider side until each part has at most 'size' items within 'span' um.
proc scan_enable_split {items size span} {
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
  return [concat [scan_enable_split [lrange $sorted 0 $half-1] $size $span] \
                 [scan_enable_split [lrange $sorted $half end] $size $span]]
}

proc scan_enable_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A buffer at (x, y) um, driving a new net of the same name.
proc scan_enable_buffer {name master at} {
  lassign $at x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {[scan_enable_dbu $x] - [$master getWidth] / 2}] \
                    [expr {[scan_enable_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm Y] connect $net
  return $inst
}

proc scan_enable_tree {} {
  set tech [ord::get_db]
  set vt   [vt_tag [lindex $::env(ASAP7_USE_VT) 0]]
  set leaf_master    [$tech findMaster BUFx4_ASAP7_75t_$vt]
  set branch_master  [$tech findMaster BUFx8_ASAP7_75t_$vt]
  set station_master [$tech findMaster BUFx12f_ASAP7_75t_$vt]

  # The port buffer that the placement stage put at the pin
  set port [$::block findBTerm scan_en]
  set port_buffer NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && [scan_enable_is_buffer [$iterm getInst]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "scan_enable_tree: no buffer on the scan_en port"
  }
  set root_net [[$port_buffer findITerm Y] getNet]

  # Every buffer below the port buffer goes, and its sinks are collected.
  set sinks   {}
  set removed {}
  set nets    [list $root_net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_enable_is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
        lappend removed $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  set old_nets {}
  foreach inst $removed {
    lappend old_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  puts "scan_enable_tree: [llength $removed] buffers removed, [llength $sinks] sinks"

  set items {}
  foreach iterm $sinks {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list [scan_enable_um $x] [scan_enable_um $y] $iterm]
  }

  # Leaves
  set leaves {}
  set index 0
  foreach cluster [scan_enable_split $items $::scan_enable_leaf_size $::scan_enable_leaf_span] {
    set at   [scan_enable_centroid $cluster]
    set inst [scan_enable_buffer scan_en_leaf_$index $leaf_master $at]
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
  foreach cluster [scan_enable_split $leaves $::scan_enable_branch_size $::scan_enable_branch_span] {
    set at   [scan_enable_centroid $cluster]
    set inst [scan_enable_buffer scan_en_branch_$index $branch_master $at]
    set net  [[$inst findITerm Y] getNet]
    foreach item $cluster {
      [lindex $item 2] connect $net
    }
    lappend branches [list {*}$at [$inst findITerm A]]
    incr index
  }

  # Trunk stations along the spine, at the branches' median height, from the
  # station nearest the port outwards
  set xs [lsort -real [lmap item $branches {lindex $item 0}]]
  set ys [lsort -real [lmap item $branches {lindex $item 1}]]
  set y_trunk [lindex $ys [expr {[llength $ys] / 2}]]
  set x_first [lindex $xs 0]
  set step $::scan_enable_station_step
  set count [expr {int(floor(([lindex $xs end] - $x_first) / $step)) + 1}]
  set stations {}
  for {set k 0} {$k < $count} {incr k} {
    set at [list [expr {$x_first + ($k + 0.5) * $step}] $y_trunk]
    lappend stations [scan_enable_buffer scan_en_trunk_$k $station_master $at]
  }
  foreach item $branches {
    set k [expr {min($count - 1, int(floor(([lindex $item 0] - $x_first) / $step)))}]
    [lindex $item 2] connect [[[lindex $stations $k] findITerm Y] getNet]
  }
  lassign [pin_centre $port] port_x port_y
  set port_x [scan_enable_um $port_x]
  set first [expr {max(0, min($count - 1, int(floor(($port_x - $x_first) / $step))))}]
  [[lindex $stations $first] findITerm A] connect $root_net
  for {set k [expr {$first + 1}]} {$k < $count} {incr k} {
    [[lindex $stations $k] findITerm A] connect [[[lindex $stations $k-1] findITerm Y] getNet]
  }
  for {set k [expr {$first - 1}]} {$k >= 0} {incr k -1} {
    [[lindex $stations $k] findITerm A] connect [[[lindex $stations $k+1] findITerm Y] getNet]
  }
  puts [format "scan_enable_tree: %d leaves, %d branches, %d trunk stations at y %.1f um from x %.1f um" \
    [llength $leaves] [llength $branches] $count $y_trunk $x_first]
}

scan_enable_tree
