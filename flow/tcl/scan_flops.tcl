# ============================================================================
# scan_flops.tcl: DFFHQN flops become SDFH scan flops
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 2_4_pdn

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# TAP flops stay off the chains, because the TAP must run while they shift.
set tap_flops {}
if {[llength [get_clocks -quiet tap_tck]]} {
  foreach cell [all_registers -cells -clock tap_tck] {
    lappend tap_flops [[sta::sta_to_db_inst $cell] getName]
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# scan_replace crashes on this platform, and SDFH has two pins more than
# DFFHQN, so each flop is made again under its own name. SE takes scan_en.
# Until the chains are stitched, SI takes the flop's own QN, which keeps
# every pin driven and holds the flop in shift.
set swapped 0
foreach inst [$block getInsts] {
  set scan [scan_master [$inst getMaster]]
  set name [$inst getName]
  if {$scan eq "NULL" || $name in $tap_flops} {
    continue
  }

  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set status   [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set group    [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan $name]
  dict for {term net} $nets {
    [$flop findITerm $term] connect $net
  }

  # A flop fixed by the floorplan keeps its place
  if {$status eq "FIRM"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus FIRM
  }

  # A flop in a placement region stays in its group
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

global_connect

puts "scan flops: $swapped swapped, [llength $tap_flops] TAP flops kept"

save_stage 2_5_scan
