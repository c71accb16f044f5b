# ============================================================================
# scan_chains.tcl: scan chains stitched by placement
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 3_3_place_detail

set block [ord::get_db_block]
set tech  [ord::get_db]
set vt    [vt_tag [lindex $::env(ASAP7_USE_VT) 0]]
set lockup_master [$tech findMaster DLLx1_ASAP7_75t_$vt]
set output_master [$tech findMaster DFFHQNx1_ASAP7_75t_$vt]
set port_master   [$tech findMaster BUFx4_ASAP7_75t_$vt]

if {$level eq "ftq_bank"} {
  set chain_ports {0 1 2 3}
} else {
  set chain_ports {32 33 34 35 36 37 38 39}
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_name {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc iterm_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# The net that a clock pin hangs on, traced back through clock gates and
# buffers. Flops on one root share a branch of the tree.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [master_name $driver]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return $net
    }
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan chains: no port $name"
  }
  return [$bterm getNet]
}

# Every switching port has a buffer at its pin.
proc port_buffer {bterm} {
  set box  [$bterm getBBox]
  set name [string map {[ _ ] {}} [$bterm getName]]_port_buffer
  set buffer [odb::dbInst_create $::block $::port_master $name]
  place_near $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  return $buffer
}

proc scan_source_net {port} {
  set bterm [$::block findBTerm $port]
  set net   [port_net $port]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [master_name [lindex $loads 0]]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] > 0} {
    error "scan chains: $port already has loads"
  }
  set buffer [port_buffer $bterm]
  [$buffer findITerm A] connect $net
  set source_net [odb::dbNet_create $::block [string map {[ _ ] {}} $port]_buffered]
  [$buffer findITerm Y] connect $source_net
  return $source_net
}

# The RTL ties each scan output low, and synthesis may give several of them
# one tie net. A port buffer of its own takes the chain's last bit to the
# pin, or the port buffer that is already there is moved off the tie.
proc drive_scan_port {port source_net} {
  set bterm  [$::block findBTerm $port]
  set net    [port_net $port]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "scan chains: $port has no driver to replace"
  }
  if {[regexp {^BUF} [master_name $driver]] && [llength [$net getBTerms]] == 1} {
    set input [[$driver getInst] findITerm A]
    set tie   [net_driver [$input getNet]]
    if {$tie eq "NULL" || ![string match TIE* [master_name $tie]]} {
      error "scan chains: the buffer of $port is driven by [master_name $tie], not by a tie"
    }
    $input disconnect
    $input connect $source_net
    return
  }
  if {![string match TIE* [master_name $driver]]} {
    error "scan chains: $port is driven by [master_name $driver], not by a tie"
  }
  set buffer [port_buffer $bterm]
  [$buffer findITerm A] connect $source_net
  $bterm disconnect

  # The tie net can carry the port's own name, which a netlist reader would
  # join to the port again, so it is renamed.
  if {[$net getName] eq $port} {
    $net rename [string map {[ _ ] {}} $port]_tie
  }
  set port_net [odb::dbNet_create $::block [string map {[ _ ] {}} $port]_scan]
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
}

proc remove_idle_ties {} {
  foreach inst [$::block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# At the top every chain starts and ends in a flop beside its scan pins, so
# that both ports meet half the period in the functional and capture modes
# too. The flop takes the bit on net and returns the net of its output.
proc port_flop {port net} {
  set box  [[$::block findBTerm $port] getBBox]
  set name [string map {[ _ ] {}} $port]_flop
  set flop [odb::dbInst_create $::block $::output_master $name]
  place_near $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  [$flop findITerm CLK] connect $::clock_net
  [$flop findITerm D] connect $net
  set output_net [odb::dbNet_create $::block ${name}_out]
  [$flop findITerm QN] connect $output_net
  return [list $flop $output_net]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set clock_net [port_net clk]
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set root [clock_root [$inst findITerm CLK]]
  lappend flops [list $inst $x $y $root]
  if {[string match *first_stage* [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
set flop_count [llength $flops]
if {$flop_count < [llength $chain_ports]} {
  error "scan chains: $flop_count scan flops for [llength $chain_ports] chains"
}

# ----------------------------------------------------------------------------
# Link costs
# ----------------------------------------------------------------------------

proc pin_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A scan input joins the QN net of the flop before it and is routed to the
# nearest pin already on that net, which can be a logic load instead of QN.
# Scan inputs still on the net from synthesis are left out.
set site_x  {}
set site_y  {}
set sources {}
set node_roots {}
foreach flop $flops {
  lassign $flop inst x y root
  lassign [pin_centre [$inst findITerm SI]] scan_x scan_y
  lappend site_x $scan_x
  lappend site_y $scan_y
  set output [$inst findITerm QN]
  set points [pin_centre $output]
  set net [$output getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] ||
          ([string match SDFH* [master_name $iterm]] && [[$iterm getMTerm] getName] eq "SI")} {
        continue
      }
      lappend points {*}[pin_centre $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend points {*}[pin_centre $bterm]
    }
  }
  lappend sources [lrange $points 0 63]
  lappend node_roots $root
}

# A change of clock root costs a lockup latch and a second link, so it is
# charged as 10 um of wire to keep the flops of a root together. Beside a
# scan port the charge is a hundred times higher, because a chain must
# start and end on the port's own branch.
set root_penalty [expr {10 * [$block getDbUnitsPerMicron]}]
set port_base    $flop_count

proc link_cost {from to} {
  global site_x site_y sources node_roots root_penalty port_base
  set x [lindex $site_x $to]
  set y [lindex $site_y $to]
  set cost 1000000000
  foreach {source_x source_y} [lindex $sources $from] {
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$distance < $cost} {
      set cost $distance
    }
  }
  if {[lindex $node_roots $from] ne [lindex $node_roots $to]} {
    incr cost [expr {$from >= $port_base || $to >= $port_base ? 100 * $root_penalty : $root_penalty}]
  }
  return $cost
}

# ----------------------------------------------------------------------------
# Neighbour search
# ----------------------------------------------------------------------------

# Cells hold flat {node x y} triples. The search widens ring by ring until
# the count-th nearest node is closer than any cell still unsearched.
proc nearest_nodes {cells x y count} {
  upvar #0 $cells grid
  global cell_size cell_limit
  set centre_x [expr {$x / $cell_size}]
  set centre_y [expr {$y / $cell_size}]
  set found {}
  for {set ring 0} {$ring <= $cell_limit} {incr ring} {
    set keys {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      lappend keys [expr {$centre_x + $dx}],[expr {$centre_y - $ring}]
      if {$ring} {
        lappend keys [expr {$centre_x + $dx}],[expr {$centre_y + $ring}]
      }
    }
    for {set dy [expr {1 - $ring}]} {$dy < $ring} {incr dy} {
      lappend keys [expr {$centre_x - $ring}],[expr {$centre_y + $dy}]
      lappend keys [expr {$centre_x + $ring}],[expr {$centre_y + $dy}]
    }
    foreach key $keys {
      if {![info exists grid($key)]} {
        continue
      }
      foreach {node point_x point_y} $grid($key) {
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {![dict exists $found $node] || $distance < [dict get $found $node]} {
          dict set found $node $distance
        }
      }
    }
    if {[dict size $found] >= $count} {
      set sorted [lsort -integer -stride 2 -index 1 $found]
      if {[lindex $sorted [expr {2 * $count - 1}]] <= $ring * $cell_size} {
        return [lrange $sorted 0 [expr {2 * $count - 1}]]
      }
    }
  }
  return [lrange [lsort -integer -stride 2 -index 1 $found] 0 [expr {2 * $count - 1}]]
}

proc candidate_lists {nodes count} {
  global site_x site_y sources cell_size cell_limit site_cells source_cells
  array unset site_cells
  array unset source_cells
  set x_min 1000000000
  set y_min 1000000000
  set x_max 0
  set y_max 0
  foreach node $nodes {
    set x [lindex $site_x $node]
    set y [lindex $site_y $node]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {double($x_max - $x_min + 1) * ($y_max - $y_min + 1)}]
  set cell_size [expr {max(1000, int(2.0 * sqrt($area / [llength $nodes])))}]
  set cell_limit [expr {max($x_max - $x_min, $y_max - $y_min) / $cell_size + 2}]

  foreach node $nodes {
    set x [lindex $site_x $node]
    set y [lindex $site_y $node]
    lappend site_cells([expr {$x / $cell_size}],[expr {$y / $cell_size}]) $node $x $y
    foreach {x y} [lindex $sources $node] {
      lappend source_cells([expr {$x / $cell_size}],[expr {$y / $cell_size}]) $node $x $y
    }
  }

  set successors   {}
  set predecessors {}
  foreach node $nodes {
    set found {}
    foreach {x y} [lindex $sources $node] {
      foreach {other distance} [nearest_nodes site_cells $x $y [expr {$count + 1}]] {
        if {$other != $node && (![dict exists $found $other] || $distance < [dict get $found $other])} {
          dict set found $other $distance
        }
      }
    }
    set list {}
    foreach {other distance} [lrange [lsort -integer -stride 2 -index 1 $found] 0 [expr {2 * $count - 1}]] {
      lappend list $other
    }
    dict set successors $node $list

    set list {}
    foreach {other distance} [nearest_nodes source_cells [lindex $site_x $node] [lindex $site_y $node] [expr {$count + 1}]] {
      if {$other != $node && [llength $list] < $count} {
        lappend list $other
      }
    }
    dict set predecessors $node $list
  }
  return [list $successors $predecessors]
}

# ----------------------------------------------------------------------------
# Tour improvement
# ----------------------------------------------------------------------------

# One tour holds every chain. It starts on a port node for the first scan
# input and ends on one for the last scan output, and a port node between
# two chains stands for the output of one and the input of the next. Port
# nodes never move, and a move may carry flops from one chain to another
# only while both stay within 2% of the mean length.
proc tour_cost {} {
  global tour
  set cost 0
  for {set index 1} {$index < [llength $tour]} {incr index} {
    incr cost [link_cost [lindex $tour $index-1] [lindex $tour $index]]
  }
  return $cost
}

proc renumber {low high} {
  global tour position
  for {set index $low} {$index <= $high} {incr index} {
    dict set position [lindex $tour $index] $index
  }
}

# The chain that a flop inserted behind the given slot joins.
proc chain_at {slot} {
  global position port_base chain_count
  set chain 0
  for {set port 1} {$port < $chain_count} {incr port} {
    if {[dict get $position [expr {$port_base + $port}]] <= $slot} {
      incr chain
    }
  }
  return $chain
}

proc holds_port {low high} {
  global tour port_base
  foreach node [lrange $tour $low $high] {
    if {$node >= $port_base} {
      return 1
    }
  }
  return 0
}

# Segments of one to five flops move, in their own direction, behind a
# flop that is a close neighbour of either end. A segment on a long link
# tries every place in the tour instead, to gather stragglers.
proc or_opt_pass {} {
  global tour position successors predecessors long_link chain_sizes shortest longest
  set gain 0
  set end [expr {[llength $tour] - 1}]
  for {set first 1} {$first < $end} {incr first} {
    for {set length 1} {$length <= 5} {incr length} {
      set last [expr {$first + $length - 1}]
      if {$last >= $end || [holds_port $first $last]} {
        break
      }
      set before [lindex $tour $first-1]
      set head   [lindex $tour $first]
      set tail   [lindex $tour $last]
      set after  [lindex $tour $last+1]
      set removed [expr {[link_cost $before $head] + [link_cost $tail $after] - [link_cost $before $after]}]
      if {$removed <= 0} {
        continue
      }
      set targets {}
      if {$removed > $long_link} {
        for {set slot 0} {$slot < $end} {incr slot} {
          lappend targets $slot
        }
      } else {
        foreach node [dict get $predecessors $head] {
          lappend targets [dict get $position $node]
        }
        foreach node [dict get $successors $tail] {
          lappend targets [expr {[dict get $position $node] - 1}]
        }
      }
      set best 0
      set target -1
      foreach slot $targets {
        if {$slot < 0 || $slot >= $end || ($slot >= $first - 1 && $slot <= $last)} {
          continue
        }
        set left  [lindex $tour $slot]
        set right [lindex $tour $slot+1]
        set delta [expr {[link_cost $left $head] + [link_cost $tail $right] - [link_cost $left $right] - $removed}]
        if {$delta < $best} {
          set best   $delta
          set target $slot
        }
      }
      if {$target < 0} {
        continue
      }

      # Balance
      set source [chain_at $first]
      set destination [chain_at $target]
      if {$source != $destination} {
        if {[lindex $chain_sizes $source] - $length < $shortest ||
            [lindex $chain_sizes $destination] + $length > $longest} {
          continue
        }
        lset chain_sizes $source [expr {[lindex $chain_sizes $source] - $length}]
        lset chain_sizes $destination [expr {[lindex $chain_sizes $destination] + $length}]
      }

      set segment [lrange $tour $first $last]
      set tour [lreplace $tour $first $last]
      if {$target > $first} {
        incr target -$length
      }
      set tour [linsert $tour [expr {$target + 1}] {*}$segment]
      renumber [expr {min($first, $target + 1)}] [expr {max($last, $target + $length)}]
      incr gain [expr {-$best}]
      break
    }
  }
  return $gain
}

# A run of flops moves, in its own direction, behind a later run of the
# same chain. The new successor of the flop before it is a close
# neighbour, and so is either the new predecessor of its head or the new
# successor of its tail.
proc segment_pass {} {
  global tour position successors predecessors
  set gain 0
  set end [expr {[llength $tour] - 1}]
  for {set index 0} {$index < $end - 1} {incr index} {
    set from [lindex $tour $index]
    set head [lindex $tour $index+1]
    set base [link_cost $from $head]
    foreach node [dict get $successors $from] {
      set middle [dict get $position $node]
      if {$middle <= $index + 1 || $middle >= $end} {
        continue
      }
      set tail [lindex $tour $middle-1]
      set opened [expr {[link_cost $from $node] - $base - [link_cost $tail $node]}]
      set slots {}
      foreach other [dict get $predecessors $head] {
        lappend slots [dict get $position $other]
      }
      foreach other [dict get $successors $tail] {
        lappend slots [expr {[dict get $position $other] - 1}]
      }
      set best 0
      set target -1
      foreach slot $slots {
        if {$slot < $middle || $slot >= $end} {
          continue
        }
        set left  [lindex $tour $slot]
        set right [lindex $tour $slot+1]
        set delta [expr {$opened + [link_cost $left $head] + [link_cost $tail $right] - [link_cost $left $right]}]
        if {$delta < $best && ![holds_port [expr {$index + 1}] $slot]} {
          set best   $delta
          set target $slot
        }
      }
      if {$target >= 0} {
        set tour [concat [lrange $tour 0 $index] [lrange $tour $middle $target] \
          [lrange $tour $index+1 $middle-1] [lrange $tour $target+1 end]]
        renumber [expr {$index + 1}] $target
        incr gain [expr {-$best}]
        break
      }
    }
  }
  return $gain
}

# Reversal inside a window of flops. Costs depend on direction, so the
# links inside the reversed run are summed both ways.
proc two_opt_pass {window} {
  global tour position successors
  set gain 0
  set end [expr {[llength $tour] - 1}]
  for {set index 0} {$index < $end - 1} {incr index} {
    set from [lindex $tour $index]
    set next [lindex $tour $index+1]
    set base [link_cost $from $next]
    foreach node [dict get $successors $from] {
      set other [dict get $position $node]
      if {$other <= $index + 1 || $other - $index > $window || $other >= $end} {
        continue
      }
      set beyond [lindex $tour $other+1]
      set delta [expr {[link_cost $from $node] + [link_cost $next $beyond] - $base - [link_cost $node $beyond]}]
      for {set inner [expr {$index + 1}]} {$inner < $other} {incr inner} {
        set this [lindex $tour $inner]
        set that [lindex $tour $inner+1]
        incr delta [expr {[link_cost $that $this] - [link_cost $this $that]}]
      }
      if {$delta < 0 && ![holds_port [expr {$index + 1}] $other]} {
        set tour [lreplace $tour [expr {$index + 1}] $other {*}[lreverse [lrange $tour $index+1 $other]]]
        renumber [expr {$index + 1}] $other
        incr gain [expr {-$delta}]
        break
      }
    }
  }
  return $gain
}

# ----------------------------------------------------------------------------
# Order by pin distance
# ----------------------------------------------------------------------------

# Port nodes
set chain_count [llength $chain_ports]
set centre_x 0.0
set centre_y 0.0
set previous_output {}
foreach chain $chain_ports {
  set in_point  [pin_centre [$block findBTerm scan_in\[$chain\]]]
  set out_point [pin_centre [$block findBTerm scan_out\[$chain\]]]
  set centre_x [expr {$centre_x + ([lindex $in_point 0] + [lindex $out_point 0]) / (2.0 * $chain_count)}]
  set centre_y [expr {$centre_y + ([lindex $in_point 1] + [lindex $out_point 1]) / (2.0 * $chain_count)}]
  set site [expr {[llength $previous_output] ? $previous_output : $in_point}]
  lappend site_x [lindex $site 0]
  lappend site_y [lindex $site 1]
  lappend sources $in_point
  lappend node_roots $clock_net
  set previous_output $out_point
}
lappend site_x [lindex $previous_output 0]
lappend site_y [lindex $previous_output 1]
lappend sources $previous_output
lappend node_roots $clock_net

# Every chain starts on a sector of the core as seen from the scan ports.
set keyed {}
for {set node 0} {$node < $flop_count} {incr node} {
  lappend keyed [list $node [expr {atan2([lindex $site_y $node] - $centre_y, [lindex $site_x $node] - $centre_x)}]]
}
set by_angle {}
foreach entry [lsort -real -index 1 $keyed] {
  lappend by_angle [lindex $entry 0]
}

set order_start [clock milliseconds]
set all_nodes {}
for {set node 0} {$node < [llength $site_x]} {incr node} {
  lappend all_nodes $node
}
lassign [candidate_lists $all_nodes 10] successors predecessors

set tour  {}
set first 0
set chain_sizes {}
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
  set open {}
  foreach node [lrange $by_angle $first [expr {$first + $length - 1}]] {
    dict set open $node 1
  }
  incr first $length
  lappend chain_sizes $length

  # Shortest links first, as long as no flop gets two successors or two
  # predecessors and no loop closes
  set links {}
  foreach node [dict keys $open] {
    foreach other [dict get $successors $node] {
      if {[dict exists $open $other]} {
        lappend links [list [link_cost $node $other] $node $other]
      }
    }
  }
  set next_node {}
  set has_previous {}
  set run_start {}
  set run_end {}
  foreach node [dict keys $open] {
    dict set run_start $node $node
    dict set run_end $node $node
  }
  foreach link [lsort -integer -index 0 $links] {
    lassign $link cost from to
    if {[dict exists $next_node $from] || [dict exists $has_previous $to]} {
      continue
    }
    set head [dict get $run_start $from]
    if {$head == $to} {
      continue
    }
    set tail [dict get $run_end $to]
    dict set next_node $from $to
    dict set has_previous $to 1
    dict set run_end $head $tail
    dict set run_start $tail $head
  }

  # Runs joined nearest first from the input port
  set heads {}
  foreach node [dict keys $open] {
    if {![dict exists $has_previous $node]} {
      dict set heads $node 1
    }
  }
  set current [expr {$port_base + $index}]
  lappend tour $current
  while {[dict size $heads]} {
    set best {}
    set best_cost 0
    foreach node [dict get $successors $current] {
      if {[dict exists $heads $node]} {
        set cost [link_cost $current $node]
        if {$best eq "" || $cost < $best_cost} {
          set best $node
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      foreach node [dict keys $heads] {
        set cost [link_cost $current $node]
        if {$best eq "" || $cost < $best_cost} {
          set best $node
          set best_cost $cost
        }
      }
    }
    dict unset heads $best
    set current $best
    lappend tour $current
    while {[dict exists $next_node $current]} {
      set current [dict get $next_node $current]
      lappend tour $current
    }
  }
}
lappend tour [expr {$port_base + $chain_count}]
set position {}
renumber 0 [expr {[llength $tour] - 1}]
set initial [tour_cost]

# Improvement
set mean      [expr {double($flop_count) / $chain_count}]
set shortest  [expr {int(ceil(0.98 * $mean))}]
set longest   [expr {int(floor(1.02 * $mean))}]
set long_link [expr {5 * [$block getDbUnitsPerMicron]}]
set cost $initial
for {set pass 0} {$pass < 30} {incr pass} {
  set gain [expr {[or_opt_pass] + [segment_pass] + [two_opt_pass 30]}]
  set cost [expr {$cost - $gain}]
  if {$gain < 0.0005 * $cost} {
    break
  }
}
set final [tour_cost]

set chain_orders {}
set members {}
foreach node [lrange $tour 1 end] {
  if {$node >= $port_base} {
    lappend chain_orders $members
    set members {}
  } else {
    lappend members [lindex $flops $node]
  }
}

puts [format "scan chains: %d flops, links of %.0f um built, %.0f um after %d passes (%.2f um a link) in %.1f s" \
  $flop_count [dbu_to_um $initial] [dbu_to_um $final] [expr {$pass + 1}] \
  [expr {[dbu_to_um $final] / ($flop_count + $chain_count)}] \
  [expr {([clock milliseconds] - $order_start) / 1000.0}]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc new_lockup {chain index root x y} {
  set name scan_lockup_${chain}_$index
  set latch [odb::dbInst_create $::block $::lockup_master $name]
  place_near $latch $x $y
  [$latch findITerm CLK] connect $root
  return $latch
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc element_json {inst kind inverting root} {
  return [format {{"instance": %s, "cell": "%s", "kind": "%s", "inverting": %s, "clock": %s}} \
    [json_string [$inst getName]] [[$inst getMaster] getName] $kind \
    [expr {$inverting ? "true" : "false"}] [json_string [$root getName]]]
}

set chain_json  {}
set lockups     0
foreach chain $chain_ports members $chain_orders {
  set length [llength $members]

  # Flops of another branch move inside the chain, between flops of the
  # port's own branch, so that no lockup latch sits at a scan port.
  set roots {}
  foreach flop $members {
    lappend roots [lindex $flop 3]
  }
  set first [lsearch -exact $roots $clock_net]
  if {$first > 0} {
    set members [concat [list [lindex $members $first]] [lrange $members 0 $first-1] \
      [lrange $members $first+1 end]]
    set roots [concat [list $clock_net] [lrange $roots 0 $first-1] [lrange $roots $first+1 end]]
  }
  set last [lsearch -exact -all $roots $clock_net]
  set last [lindex $last end]
  if {$last ne "" && $last < [llength $members] - 1} {
    set members [concat [lrange $members 0 $last-1] [lrange $members $last+1 end] \
      [list [lindex $members $last]]]
  }

  # A chain must not end on a synchronizer's first stage, which would then
  # drive the scan output beside its second stage.
  set last [lindex $members end 0]
  if {[$last getName] in $first_stages} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set elements {}
  set inversions 0
  set source_net  [scan_source_net scan_in\[$chain\]]
  set source_root $clock_net
  if {$level eq "ftq_top"} {
    lassign [port_flop scan_in\[$chain\] $source_net] flop source_net
    lappend elements [element_json $flop port_flop 1 $clock_net]
    incr inversions
    incr length
  }
  set index 0
  foreach flop $members {
    lassign $flop inst x y root

    # Where the branch changes, a latch open while the launching clock is
    # low holds the launched bit through the capturing edge.
    if {$root ne $source_root} {
      set latch [new_lockup $chain $index $source_root $x $y]
      [$latch findITerm D] connect $source_net
      set source_net [odb::dbNet_create $block scan_chain_${chain}_lockup_$index]
      [$latch findITerm Q] connect $source_net
      lappend elements [element_json $latch lockup 0 $source_root]
      incr lockups
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source_net
    set source_net  [iterm_net [$inst findITerm QN] scan_chain_${chain}_$index]
    set source_root $root
    lappend elements [element_json $inst flop 1 $root]
    incr inversions
    incr index
  }

  # Each bank chain leaves through a lockup latch, because the top samples
  # it on a clock branch of its own.
  lassign [lindex $members end] inst x y root
  if {$level eq "ftq_bank" || $root ne $clock_net} {
    set latch [new_lockup $chain $index $root $x $y]
    [$latch findITerm D] connect $source_net
    set source_net [odb::dbNet_create $block scan_chain_${chain}_out]
    [$latch findITerm Q] connect $source_net
    lappend elements [element_json $latch lockup 0 $root]
    incr lockups
  }
  if {$level eq "ftq_top"} {
    lassign [port_flop scan_out\[$chain\] $source_net] flop source_net
    lappend elements [element_json $flop port_flop 1 $clock_net]
    incr inversions
    incr length
  }
  drive_scan_port scan_out\[$chain\] $source_net

  puts [format "scan chain %2d: %4d flops, %d inversions" $chain $length $inversions]
  lappend chain_json [list $chain [format "    {\"chain\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"inverting\": %s,\n     \"elements\": \[\n      %s\n     \]}" \
    $chain $chain $chain $length [expr {$inversions % 2 ? "true" : "false"}] \
    [join $elements ",\n      "]]]
}

# ----------------------------------------------------------------------------
# Bank chains at the top
# ----------------------------------------------------------------------------

# Top chain k runs from a flop beside scan_in[k], an entry flop and a
# lockup latch beside the bank's pins through bank k/4's chain k mod 4, then
# through a flop beside the bank's scan pins, which takes the bank's lockup
# latch on a rising edge, and a flop beside scan_out[k]. The long link from
# the west edge to the bank thus runs flop to flop, with a whole cycle in
# every mode. Without the entry flop it ended at the latch, which left it
# and the bank's own scan input one cycle between them, and bank 7's
# scan_in[1] missed setup by 76.3 ps on the global routes in the functional
# mode (run top-route-16).
if {$level eq "ftq_top"} {
  set bank_json [read [open $build_root/ftq_bank/scan_chains.json]]
  set bank_inverting {}
  foreach {match chain inverting} [regexp -all -inline {"chain": (\d+), [^\n]*"inverting": (true|false)} $bank_json] {
    dict set bank_inverting $chain $inverting
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    regexp {(\d+)$} [$inst getName] -> bank
    set bank_box [$inst getBBox]
    for {set bank_chain 0} {$bank_chain < 4} {incr bank_chain} {
      set chain [expr {4 * $bank + $bank_chain}]
      set pin   [$inst findITerm scan_out\[$bank_chain\]]
      set from  [iterm_net $pin scan_chain_${chain}_bank]

      # The chain enters the bank through a lockup latch beside its pin, so
      # that the bank's clock, which comes later than the top's by the bank's
      # own tree, still finds the bit held.
      set bank_input [$inst findITerm scan_in\[$bank_chain\]]
      $bank_input disconnect
      lassign [port_flop scan_in\[$chain\] [scan_source_net scan_in\[$chain\]]] input_flop input_net
      set input_box [$bank_input getBBox]
      set entry_flop [odb::dbInst_create $block $output_master scan_entry_flop_$chain]
      place_near $entry_flop [$input_box xMin] [expr {[$bank_box yMin] - 6 * [$output_master getHeight]}]
      [$entry_flop findITerm CLK] connect $clock_net
      [$entry_flop findITerm D] connect $input_net
      set input_net [odb::dbNet_create $block scan_chain_${chain}_entry_flop]
      [$entry_flop findITerm QN] connect $input_net
      set entry [new_lockup $chain entry $clock_net [$input_box xMin] \
        [expr {[$bank_box yMin] - 4 * [$lockup_master getHeight]}]]
      [$entry findITerm D] connect $input_net
      set entry_net [odb::dbNet_create $block scan_chain_${chain}_entry]
      [$entry findITerm Q] connect $entry_net
      $bank_input connect $entry_net
      incr lockups

      set flop [odb::dbInst_create $block $output_master scan_out_flop_$chain]
      set pin_box [$pin getBBox]
      place_near $flop [$pin_box xMin] [expr {[$bank_box yMin] - 2 * [$output_master getHeight]}]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm D] connect $from
      set source_net [odb::dbNet_create $block scan_chain_${chain}_out]
      [$flop findITerm QN] connect $source_net
      lassign [port_flop scan_out\[$chain\] $source_net] output_flop source_net
      drive_scan_port scan_out\[$chain\] $source_net

      set bank_length [regexp -inline "\"chain\": $bank_chain, \[^\\n\]*\"length\": (\\d+)" $bank_json]
      set length [expr {[lindex $bank_length 1] + 4}]
      set inverting [expr {[dict get $bank_inverting $bank_chain] eq "true"}]
      puts [format "scan chain %2d: %4d flops through %s" $chain $length [$inst getName]]
      lappend chain_json [list $chain [format "    {\"chain\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"inverting\": %s,\n     \"elements\": \[\n      %s,\n      %s\n     \]}" \
        $chain $chain $chain $length [expr {$inverting ? "true" : "false"}] \
        "[element_json $input_flop port_flop 1 $clock_net],\n      [element_json $entry_flop entry_flop 1 $clock_net],\n      [element_json $entry lockup 0 $clock_net],\n      [format {{"instance": "%s", "cell": "ftq_bank", "kind": "bank_chain", "bank_chain": %d}} [$inst getName] $bank_chain]" \
        "[element_json $flop output_flop 1 $clock_net],\n      [element_json $output_flop port_flop 1 $clock_net]"]]
    }
  }
}

remove_idle_ties
global_connect

puts "scan chains: $lockups lockup latches"

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# Every flop's QN feeds the next scan input, so a chain inverts once for
# each flop on it. Lockup latches pass their data through.
set chain_file [open $build/scan_chains.json w]
puts $chain_file "{\n  \"generated_by\": \"flow/tcl/scan_chains.tcl\",\n  \"design\": \"$level\",\n  \"chains\": \["
set entries {}
foreach entry [lsort -integer -index 0 $chain_json] {
  lappend entries [lindex $entry 1]
}
puts $chain_file [join $entries ",\n"]
puts $chain_file "  \]\n}"
close $chain_file

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

save_stage 3_4_scan_chains
