# ============================================================================
# describe_chains.tcl: scan chain description of one level
# ============================================================================

set level      $::env(LEVEL)
set build_root build
if {[info exists ::env(BUILD)] && $::env(BUILD) ne ""} {
  set build_root $::env(BUILD)
}
set stage_db   $build_root/$level/6_final.odb
set chain_file $build_root/$level/scan_chains.json
if {[info exists ::env(CHAIN_DB)]} {
  set stage_db $::env(CHAIN_DB)
}
if {[info exists ::env(CHAIN_FILE)]} {
  set chain_file $::env(CHAIN_FILE)
}
set bank_db         $build_root/ftq_bank/6_final.odb
set bank_chain_file $build_root/ftq_bank/scan_chains.json
set output          $::env(OUTPUT)

proc stop {message} {
  puts "describe_chains: $message"
  puts "describe_chains: no description written"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Everything is checked before the first line is written, so that a level
# without its final database leaves no partial description behind, and an
# earlier description is removed first so that it cannot pass for this one.
file delete $output
set inputs [list $stage_db $chain_file]
if {$level eq "ftq_top"} {
  lappend inputs $bank_db $bank_chain_file $build_root/ftq_bank/ftq_bank.lef \
    $build_root/ftq_bank/ftq_bank_slow.lib
} elseif {$level ne "ftq_bank"} {
  stop "unknown level $level"
}
set missing {}
foreach input $inputs {
  if {![file readable $input]} {
    lappend missing $input
  }
}
if {[llength $missing]} {
  stop "missing [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# scan_chains.tcl writes one chain header and one element to a line, which
# is all that is read here. Any other line stops the description.
proc read_chain_file {path design} {
  set chains {}
  set chain ""
  set line_number 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[regexp {^\s*\{"chain": (\d+), "scan_in": "([^"]+)", "scan_out": "([^"]+)", "length": (\d+), "inverting": (true|false),$} \
           $line -> chain scan_in scan_out length inverting]} {
      dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out length $length \
        inverting [expr {$inverting eq "true"}] elements {}]
    } elseif {[regexp {^\s*\{"instance": "((?:[^"\\]|\\.)*)", "cell": "([^"]+)", "kind": "(\w+)"(.*)\}[,]?$} \
                 $line -> name cell kind rest]} {
      if {$chain eq ""} {
        close $handle
        stop "$path:$line_number: element before any chain"
      }
      set element [dict create instance [string map {\\\\ \\ \\" \"} $name] cell $cell kind $kind \
        clock "" bank_chain ""]
      if {[regexp {"clock": "([^"]*)"} $rest -> branch]} {
        dict set element clock $branch
      }
      if {[regexp {"bank_chain": (\d+)} $rest -> bank_chain]} {
        dict set element bank_chain $bank_chain
      }
      lappend members($chain) $element
    } elseif {[regexp {^\s*"design": "([^"]+)",?\s*$} $line -> name]} {
      if {$name ne $design} {
        close $handle
        stop "$path is the chain file of $name, not of $design"
      }
    } elseif {![regexp {^\s*(\{|\}|\]|\],?|"generated_by": .*|"chains": \[|"elements": \[|\]\},?)\s*$} $line]} {
      close $handle
      stop "$path:$line_number: line not understood"
    }
  }
  close $handle
  if {![dict size $chains]} {
    stop "$path holds no chains"
  }
  foreach number [array names members] {
    dict set chains $number elements $members($number)
  }
  return $chains
}

set chains [read_chain_file $chain_file $level]
if {$level eq "ftq_top"} {
  set bank_chains [read_chain_file $bank_chain_file ftq_bank]
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

set threads [thread_count]
source flow/tcl/load.tcl
set_thread_count $threads

read_db $stage_db
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "$stage_db holds [$block getName], not $level"
}

# The top's database holds the banks as abstracts, so the bank chains are
# checked in the bank's own database, read beside it.
if {$level eq "ftq_top"} {
  set bank_block [[[odb::read_db [odb::dbDatabase_create] $bank_db] getChip] getBlock]
}

# ----------------------------------------------------------------------------
# Clock edges
# ----------------------------------------------------------------------------

# Taken from the cells' timing arcs: a flop's clock-to-output edge, and a
# latch's opening edge and the edge its setup check refers to.
proc cell_edges {cell} {
  set library_cell [sta::find_liberty_cell $cell]
  if {$library_cell eq "NULL" || $library_cell eq ""} {
    stop "no timing view of $cell"
  }
  set edges {}
  foreach arc_set [$library_cell timing_arc_sets] {
    set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
    switch [$arc_set role] {
      "Reg Clk to Q" { dict set edges capture $edge }
      "Latch En to Q" { dict set edges open $edge }
      setup { dict set edges close $edge }
    }
  }
  set words {rise rising fall falling}
  if {[dict exists $edges capture]} {
    set capture [dict get $edges capture]
    return [list $capture "captures on the [dict get $words $capture] edge"]
  }
  if {[dict exists $edges open] && [dict exists $edges close]} {
    set open  [dict get $edges open]
    set close [dict get $edges close]
    return [list $open/$close \
      "opens on the [dict get $words $open] edge, closes on the [dict get $words $close] edge"]
  }
  stop "$cell is neither a flop nor a latch"
}

set edge_names {}
proc edge_of {cell} {
  if {![dict exists $::edge_names $cell]} {
    dict set ::edge_names $cell [cell_edges $cell]
  }
  return [lindex [dict get $::edge_names $cell] 0]
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# The pin that takes the chain's bit and the pin that passes it on
proc element_pins {inst element} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set chain [dict get $element bank_chain]
    return [list [$inst findITerm scan_in\[$chain\]] [$inst findITerm scan_out\[$chain\]]]
  }
  foreach input {SI D} {
    set input_pin [$inst findITerm $input]
    if {$input_pin ne "NULL"} {
      break
    }
  }
  foreach pin {QN Q} {
    set output_pin [$inst findITerm $pin]
    if {$output_pin ne "NULL"} {
      break
    }
  }
  return [list $input_pin $output_pin]
}

# Inversions from net to the given pin or port through buffers, hold
# buffers and inverters, or -1 where the net does not reach it.
proc inversions_to {net target} {
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {$bterm eq $target} {
        return $inversions
      }
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $target} {
        return $inversions
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        lappend queue [list $next [expr {$inversions + [string match INV* [$master getName]]}]]
      }
    }
  }
  return -1
}

# The chain as it stands in the block: flops, lockup latches and the
# parity from scan_in to scan_out, with the bank chains taken from the file.
proc trace_chain {block number spec} {
  set scan_in  [$block findBTerm [dict get $spec scan_in]]
  set scan_out [$block findBTerm [dict get $spec scan_out]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    stop "chain $number: no port [dict get $spec scan_in] or [dict get $spec scan_out] in [$block getName]"
  }
  set net     [$scan_in getNet]
  set flops   0
  set latches 0
  set parity  0
  set index   0
  set cells   {}
  foreach element [dict get $spec elements] {
    incr index
    set name [dict get $element instance]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stop "chain $number: element $index, $name ([dict get $element cell]), is not in [$block getName]"
    }

    # Repair may resize a flop or latch after the chains are stitched, so
    # the database's cell stands as long as it is clocked the same way.
    set cell [[$inst getMaster] getName]
    if {$cell ne [dict get $element cell] &&
        ([[$inst getMaster] isBlock] || [edge_of $cell] ne [edge_of [dict get $element cell]])} {
      stop "chain $number: element $index, $name, is $cell in [$block getName], [dict get $element cell] in the chain file"
    }
    lappend cells $cell
    lassign [element_pins $inst $element] input_pin output_pin
    set inversions [inversions_to $net $input_pin]
    if {$inversions < 0} {
      stop "chain $number: element $index, [dict get $element instance], does not follow element [expr {$index - 1}] in [$block getName]"
    }
    incr parity $inversions
    switch [dict get $element kind] {
      lockup {
        incr latches
      }
      bank_chain {
        set bank_spec [dict get $::bank_chains [dict get $element bank_chain]]
        incr flops   [dict get $::bank_figures [dict get $element bank_chain] flops]
        incr latches [dict get $::bank_figures [dict get $element bank_chain] latches]
        incr parity  [dict get $bank_spec inverting]
      }
      default {
        incr flops
        incr parity [expr {[[$output_pin getMTerm] getName] eq "QN"}]
      }
    }
    set net [$output_pin getNet]
  }
  set inversions [inversions_to $net $scan_out]
  if {$inversions < 0} {
    stop "chain $number: the last element does not reach [dict get $spec scan_out] in [$block getName]"
  }
  incr parity $inversions
  if {$flops != [dict get $spec length]} {
    stop "chain $number: $flops flops in [$block getName], [dict get $spec length] in the chain file"
  }
  if {$parity % 2 != [dict get $spec inverting]} {
    stop "chain $number: inversion in [$block getName] differs from the chain file"
  }
  return [dict create flops $flops latches $latches inverting [expr {$parity % 2}] cells $cells]
}

set bank_figures {}
if {$level eq "ftq_top"} {
  dict for {number spec} $bank_chains {
    dict set bank_figures $number [trace_chain $bank_block $number $spec]
  }
}
set figures {}
dict for {number spec} $chains {
  dict set figures $number [trace_chain $block $number $spec]
}

# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

set kind_names {flop "scan flop" port_flop "port flop" entry_flop "entry flop" output_flop "output flop" lockup "lockup latch"}

# Rows of the element table: position, flop number, level, instance, cell,
# kind, clock branch and edge.
proc element_rows {number} {
  set rows {}
  set flop 0
  set position 0
  foreach element [dict get $::chains $number elements] cell [dict get $::figures $number cells] {
    dict set element cell $cell
    set entries [list $element $::level]
    if {[dict get $element kind] eq "bank_chain"} {
      set bank [dict get $element instance]
      set bank_chain [dict get $element bank_chain]
      set entries {}
      foreach inner [dict get $::bank_chains $bank_chain elements] \
              inner_cell [dict get $::bank_figures $bank_chain cells] {
        dict set inner instance $bank/[dict get $inner instance]
        dict set inner cell $inner_cell
        lappend entries $inner "ftq_bank $bank"
      }
    }
    foreach {entry entry_level} $entries {
      set kind [dict get $entry kind]
      if {$kind eq "lockup"} {
        set flop_column -
      } else {
        set flop_column [incr flop]
      }
      lappend rows [list [incr position] $flop_column $entry_level [dict get $entry instance] \
        [dict get $entry cell] [dict get $::kind_names $kind] [dict get $entry clock] \
        [edge_of [dict get $entry cell]]]
    }
  }
  return $rows
}

proc table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set lines {}
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach value $row width $widths {
      lappend cells [format %-${width}s $value]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  return $lines
}

set source "$stage_db and $chain_file"
if {$level eq "ftq_top"} {
  append source ", with the bank chains from $bank_db and $bank_chain_file"
}
set lines [list "Generated by flow/tcl/describe_chains.tcl from $source. Do not edit."]

set total_flops   0
set total_latches 0
set summary {}
dict for {number spec} $chains {
  set figure [dict get $figures $number]
  incr total_flops   [dict get $figure flops]
  incr total_latches [dict get $figure latches]
  set through $level
  foreach element [dict get $spec elements] {
    if {[dict get $element kind] eq "bank_chain"} {
      set through "[dict get $element instance] chain [dict get $element bank_chain]"
    }
  }
  lappend summary [list $number [dict get $spec scan_in] [dict get $spec scan_out] \
    [dict get $figure flops] [dict get $figure latches] \
    [expr {[dict get $figure inverting] ? "yes" : "no"}] $through]
}

set title "$level scan chains"
lappend lines "" $title [string repeat = [string length $title]] ""
lappend lines "Chains          [dict size $chains]"
lappend lines "Flops           $total_flops"
lappend lines "Lockup latches  $total_latches"
lappend lines "Shift           scan_en and test_mode high, every element on clk, 100 MHz"
lappend lines "Order           from scan_in to scan_out, names as in the database"
lappend lines "Clock branch    clock net of the element when the chains were stitched"
lappend lines ""

set chain_rows {}
dict for {number spec} $chains {
  lappend chain_rows [element_rows $number]
}

set used_cells {}
foreach rows $chain_rows {
  foreach row $rows {
    dict set used_cells [lindex $row 4] 1
  }
}
set edge_rows {}
foreach cell [lsort [dict keys $used_cells]] {
  lappend edge_rows [list $cell [edge_of $cell] [lindex [dict get $edge_names $cell] 1]]
}
lappend lines {*}[table {Cell Edge Meaning} $edge_rows] ""
lappend lines {*}[table {Chain scan_in scan_out Flops Latches Inverting Through} $summary]

foreach number [dict keys $chains] rows $chain_rows {
  set spec   [dict get $chains $number]
  set figure [dict get $figures $number]
  set title  "Chain $number: [dict get $spec scan_in] to [dict get $spec scan_out]"
  lappend lines "" $title [string repeat - [string length $title]] ""
  set latches [dict get $figure latches]
  lappend lines "[dict get $figure flops] flops, $latches lockup [expr {$latches == 1 ? {latch} : {latches}}],\
    [expr {[dict get $figure inverting] ? {inverting} : {not inverting}}]" ""
  lappend lines {*}[table {Position Flop Level Instance Cell Kind "Clock branch" Edge} $rows]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set draft $output.partial
set channel [open $draft w]
puts $channel [join $lines \n]
close $channel
file rename -force $draft $output

puts "describe_chains: [dict size $chains] chains, $total_flops flops, $total_latches lockup latches written to $output"
