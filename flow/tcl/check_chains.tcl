# ============================================================================
# check_chains.tcl: scan chains traced against the chain file
# ============================================================================

source flow/tcl/load.tcl

set stage_db   $build/6_final.odb
set chain_file $build/scan_chains.json
if {[info exists ::env(CHAIN_DB)]} {
  set stage_db $::env(CHAIN_DB)
}
if {[info exists ::env(CHAIN_FILE)]} {
  set chain_file $::env(CHAIN_FILE)
}

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

foreach input [list $stage_db $chain_file] {
  if {![file readable $input]} {
    puts "FAIL  missing input $input"
    puts "check_chains: 1 failed"
    exit 1
  }
}

read_db $stage_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# The file is written by scan_chains.tcl with one chain header and one
# element to a line, which is all that is read here.
set expected {}
set handle [open $chain_file]
set chain ""
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {^\s*\{"chain": (\d+), "scan_in": "[^"]+", "scan_out": "[^"]+", "length": (\d+), "inverting": (true|false),$} \
         $line -> chain length inverting]} {
    dict set expected $chain length $length
    dict set expected $chain inverting [expr {$inverting eq "true"}]
    dict set expected $chain elements {}
  } elseif {[regexp {^\s*\{"instance": "((?:[^"\\]|\\.)*)", "cell": "([^"]+)", "kind": "(\w+)"(.*)\}[,]?$} \
               $line -> name cell kind rest]} {
    if {$chain eq ""} {
      fail "$chain_file:$line_number: element before any chain"
      continue
    }
    set name [string map {\\\\ \\ \\" \"} $name]
    dict set expected $chain elements \
      [linsert [dict get $expected $chain elements] end [list $name $cell $kind]]
  } elseif {![regexp {^\s*(\{|\}|\]|\],?|"generated_by": .*|"design": .*|"chains": \[|"elements": \[|\]\},?)\s*$} $line]} {
    fail "$chain_file:$line_number: line not understood"
  }
}
close $handle

if {[dict size $expected] == 0} {
  fail "$chain_file: no chains"
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# From a net, the next chain element is found through buffers and
# inverters: a scan input, a lockup latch, a top output flop or a bank's
# scan input. Inverters on the way are counted.
proc chain_load {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") ||
          ([string match DLL* $master] && $pin eq "D") ||
          ([string match *_flop* [$inst getName]] && $pin eq "D") ||
          ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found [list $iterm [$inst getName] $inversions]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

proc element_output {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    regsub {^scan_in} [[$iterm getMTerm] getName] scan_out out
    return [[$inst findITerm $out] getNet]
  }
  foreach pin {QN Q} {
    set output [$inst findITerm $pin]
    if {$output ne "NULL"} {
      return [$output getNet]
    }
  }
  return NULL
}

set on_chains {}
set own_lengths {}
dict for {chain spec} $expected {
  set elements [dict get $spec elements]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set traced {}
  set parity 0
  set length 0
  while 1 {
    set loads [chain_load $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: [llength $loads] chain loads after [llength $traced] elements"
      break
    }
    lassign [lindex $loads 0] iterm name inversions
    set parity [expr {$parity + $inversions}]
    if {$iterm eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        fail "chain $chain: ends on $name"
      }
      break
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend traced $name
    dict incr on_chains $name
    if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
      incr parity
      incr length
    } elseif {[[$inst getMaster] isBlock]} {
      regexp {(\d+)\]$} [[$iterm getMTerm] getName] -> bank_chain
      set bank_file [file dirname $chain_file]/../ftq_bank/scan_chains.json
      if {$level ne "ftq_top" || ![file readable $bank_file]} {
        fail "chain $chain: enters [$inst getName] with no bank chain file"
        break
      }
      set bank_text [read [open $bank_file]]
      regexp "\"chain\": $bank_chain, \[^\\n\]*\"length\": (\\d+), \"inverting\": (true|false)" \
        $bank_text -> bank_length bank_inverting
      incr length $bank_length
      incr parity [expr {$bank_inverting eq "true"}]
    }
    set net [element_output $iterm]
    if {$net eq "NULL"} {
      fail "chain $chain: $name drives nothing"
      break
    }
  }

  set names {}
  foreach element $elements {
    lappend names [lindex $element 0]
  }
  if {$traced ne $names} {
    set index 0
    while {[lindex $traced $index] eq [lindex $names $index]} {
      incr index
    }
    fail "chain $chain: element $index is [lindex $traced $index] in the layout, [lindex $names $index] in the file"
  }
  if {$length != [dict get $spec length]} {
    fail "chain $chain: $length flops traced, [dict get $spec length] in the file"
  }
  if {($parity % 2) != [dict get $spec inverting]} {
    fail "chain $chain: [expr {$parity % 2 ? {inverting} : {not inverting}}] in the layout, not as the file says"
  }
  if {$level eq "ftq_bank" && ![string match *lockup* [lindex $names end]]} {
    fail "chain $chain: does not end on a lockup latch"
  }
  foreach name [lreverse $names] {
    if {[string match *lockup* $name]} {
      continue
    }
    if {[string match *first_stage* $name]} {
      fail "chain $chain: ends on the synchronizer stage $name"
    }
    break
  }
  if {$level eq "ftq_bank" || $chain >= 32} {
    dict set own_lengths $chain $length
  }
  puts [format "chain %2d: %4d flops, %s" $chain $length [expr {$parity % 2 ? "inverting" : "not inverting"}]]
}

# ----------------------------------------------------------------------------
# Balance and coverage
# ----------------------------------------------------------------------------

set lengths [dict values $own_lengths]
if {[llength $lengths]} {
  set total 0
  foreach length $lengths {
    incr total $length
  }
  set mean [expr {double($total) / [llength $lengths]}]
  dict for {chain length} $own_lengths {
    if {abs($length - $mean) > 0.05 * $mean} {
      fail [format "chain %d: %d flops, more than 5%% from the mean of %.1f" $chain $length $mean]
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  set count [expr {[dict exists $on_chains [$inst getName]] ? [dict get $on_chains [$inst getName]] : 0}]
  if {$count != 1} {
    fail "[$inst getName] is on $count chains"
  }
}

puts "check_chains: $scan_flops scan flops, [dict size $expected] chains, $failures failed"
exit [expr {$failures > 0}]
