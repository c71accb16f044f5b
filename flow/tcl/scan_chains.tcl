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
# Order by location
# ----------------------------------------------------------------------------

# Stripes run across the long side of the core and are walked alternately
# up and down. The stripe pitch balances the walk along each stripe against
# the steps within it for flops spread evenly over the core.
set core   [$block getCoreArea]
set width  [dbu_to_um [$core dx]]
set height [dbu_to_um [$core dy]]
set pitch  [expr {max(1.08, sqrt(3.0 * $width * $height / $flop_count))}]
set pitch_dbu [expr {int($pitch * [$block getDbUnitsPerMicron])}]
set columns [expr {$width > $height}]

set keyed {}
foreach flop $flops {
  lassign $flop inst x y root
  if {$columns} {
    set stripe [expr {($x - [$core xMin]) / $pitch_dbu}]
    set along  $y
  } else {
    set stripe [expr {($y - [$core yMin]) / $pitch_dbu}]
    set along  $x
  }
  if {$stripe % 2} {
    set along [expr {-$along}]
  }
  lappend keyed [list $stripe $along $flop]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend order [lindex $entry 2]
}

puts [format "scan chains: %d flops in %s of %.2f um" $flop_count \
  [expr {$columns ? "columns" : "rows"}] $pitch]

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

set chain_count [llength $chain_ports]
set chain_json  {}
set lockups     0
set start       0
set position    0
foreach chain $chain_ports {
  set length [expr {$flop_count / $chain_count + ($position < $flop_count % $chain_count)}]
  incr position
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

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

# Top chain k runs from a flop beside scan_in[k] and a lockup latch beside
# the bank's pins through bank k/4's chain k mod 4, then through a flop
# beside the bank's scan pins, which takes the bank's lockup latch on a
# rising edge, and a flop beside scan_out[k].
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
      set length [expr {[lindex $bank_length 1] + 3}]
      set inverting [expr {[dict get $bank_inverting $bank_chain] eq "true" ? 0 : 1}]
      puts [format "scan chain %2d: %4d flops through %s" $chain $length [$inst getName]]
      lappend chain_json [list $chain [format "    {\"chain\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"inverting\": %s,\n     \"elements\": \[\n      %s,\n      %s\n     \]}" \
        $chain $chain $chain $length [expr {$inverting ? "true" : "false"}] \
        "[element_json $input_flop port_flop 1 $clock_net],\n      [element_json $entry lockup 0 $clock_net],\n      [format {{"instance": "%s", "cell": "ftq_bank", "kind": "bank_chain", "bank_chain": %d}} [$inst getName] $bank_chain]" \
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
