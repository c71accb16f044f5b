# ============================================================================
# top_cts.tcl: top clock trunk, leaf trees and electrical repair
# ============================================================================

set timing_corners {slow fast}
source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 3_4_scan_chains

set block [ord::get_db_block]
set tech  [ord::get_db]
set vt    [vt_tag [lindex $::env(ASAP7_USE_VT) 0]]

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# The regions have set the data flow, and every cell made from here on
# (tree, repair and hold buffers) would join none of them. The legalizer
# keeps such cells out of every region and piles them along the region
# edges, where run top-place-7 overflowed, so the regions end here and the
# new cells go beside their nets.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set trunk_master [$tech findMaster BUFx16f_ASAP7_75t_$vt]
set tap_master   [$tech findMaster BUFx12_ASAP7_75t_$vt]
set line_master  [$tech findMaster BUFx4_ASAP7_75t_$vt]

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

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_feed {inst} {
  return [string match clock_feed_* [$inst getName]]
}

proc pin_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Late at SS and early at FF, in ps
proc arrivals {iterm} {
  set pin [sta_pin $iterm]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# The legalizer takes each buffer to the nearest free site afterwards.
proc clock_buffer {name master at input} {
  lassign $at x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc move_pin {pin net} {
  $pin disconnect
  $pin connect $net
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Built before the clock trees, so that one legalization takes both.
source flow/tcl/fanout_tree.tcl

# ----------------------------------------------------------------------------
# Clock pins off the clk net
# ----------------------------------------------------------------------------

# As in the bank's stage, the banks' clk pins and the ring clock mux's test
# input leave the net before any tree is built, and are hung by arrival
# once the leaf trees stand.
set clock_net [[$block findBTerm clk] getNet]
set late_pins {}
foreach pin [$clock_net getITerms] {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock] || (![$master isSequential] && [$pin isInputSignal])} {
    dict set late_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] $pin
  }
}
dict for {name pin} $late_pins {
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core [$block getCoreArea]

set banks {}
foreach inst [macro_insts] {
  if {[$inst findITerm clk] ne "NULL"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks      [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set bank_names [lmap bank $banks {$bank getName}]
set first_bank [[lindex $banks 0] getBBox]
set last_bank  [[lindex $banks end] getBBox]

set spine_top  [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y    [expr {([$core yMin] + $spine_top) / 2}]
set middle_y   [expr {([$core yMin] + [$core yMax]) / 2}]
set bank_pitch [expr {([$last_bank xMin] - [$first_bank xMin]) / ([llength $banks] - 1)}]

lassign [pin_centre [lindex [$clock_net getBTerms] 0]] clock_x clock_y
set root_at [list $clock_x [expr {max($clock_y, [$core yMin] + $row_height / 2)}]]

# A tap under the middle of each bank and one in the middle of each end
# region gather the registers and clock gates nearest to them.
set taps {}
foreach bank $banks {
  set box [$bank getBBox]
  dict set taps [$bank getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] $trunk_y]
}
dict set taps west [list [expr {([$core xMin] + [$first_bank xMin]) / 2}] $middle_y]
dict set taps east [list [expr {([$last_bank xMax] + [$core xMax]) / 2}] $middle_y]

set tap_sinks {}
foreach pin [$clock_net getITerms] {
  set at      [pin_centre $pin]
  set nearest ""
  dict for {name tap} $taps {
    if {$nearest eq "" || [distance $at $tap] < [distance $at [dict get $taps $nearest]]} {
      set nearest $name
    }
  }
  dict lappend tap_sinks $nearest $pin
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The H-tree is drawn over the banks' clk pins, which stand one bank pitch
# apart, so that every bank pin sits at the end of an equal branch. Its
# nodes lie on the middle of the spine, and no run between two buffers is
# longer than one and a half bank pitches (133 um). With two pitches the
# runs from the centre to the half nodes were 178 um long in one piece, and
# the inputs of those nodes' buffers read 321 to 329 ps of slew against the
# limit of 320 ps after the global route (run top-route-21).
set trunk_spacing [expr {1.5 * $bank_pitch}]
set trunk_nets    {}
set trunk_count   0
set tap_nodes     {}
set bank_pins     {}

foreach bank $banks {
  lassign [pin_centre [$bank findITerm clk]] x y
  dict set bank_pins [$bank getName] [list $x [expr {[[$bank getBBox] yMin] - $row_height}]]
}

# A run goes along x first, then along y, with its buffers at equal
# spacing and the last one at the far end.
proc trunk_run {input from to} {
  set length [distance $from $to]
  set steps  [expr {max(1, int(ceil($length / double($::trunk_spacing) - 1e-6)))}]
  lassign $from x0 y0
  lassign $to   x1 y1
  set dx  [expr {abs($x1 - $x0)}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / double($steps)}]
    if {$along <= $dx} {
      set at [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      set at [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]]
    }
    set net [clock_buffer clock_trunk_[incr ::trunk_count] $::trunk_master $at $net]
    lappend ::trunk_nets $net
  }
  return $net
}

# Each node halves the banks beneath it, and the last nodes drive the
# buffers beside the bank pins.
proc trunk_branch {input from names} {
  set half [expr {[llength $names] / 2}]
  foreach part [list [lrange $names 0 $half-1] [lrange $names $half end]] {
    if {[llength $part] == 1} {
      dict set ::tap_nodes $part [trunk_run $input $from [dict get $::bank_pins $part]]
      continue
    }
    set west_x [lindex [dict get $::bank_pins [lindex $part 0]] 0]
    set east_x [lindex [dict get $::bank_pins [lindex $part end]] 0]
    set node   [list [expr {($west_x + $east_x) / 2}] $::trunk_y]
    trunk_branch [trunk_run $input $from $node] $node $part
  }
}

set centre_x [expr {([lindex [dict get $bank_pins [lindex $bank_names 0]] 0] + \
                     [lindex [dict get $bank_pins [lindex $bank_names end]] 0]) / 2}]
set centre   [list $centre_x $trunk_y]
set root_net [clock_buffer clock_trunk_root $trunk_master $root_at $clock_net]
lappend trunk_nets $root_net
set centre_net [trunk_run $root_net $root_at $centre]
trunk_branch $centre_net $centre $bank_names

# An end region with clock pins hangs on a buffer of its own beside the
# centre, which keeps its long run off the bank branches.
foreach end {west east} {
  if {[dict exists $tap_sinks $end]} {
    set end_net [clock_buffer clock_trunk_[incr trunk_count] $trunk_master $centre $centre_net]
    lappend trunk_nets $end_net
    dict set tap_nodes $end [trunk_run $end_net $centre [dict get $taps $end]]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Each bank's pin has a driver of its own beside it, on its trunk node for
# now. A tap buffer beside the trunk node roots each leaf tree, and the
# delay line between the two stays empty until the trees can be timed.
foreach bank $banks {
  set name [$bank getName]
  set pin  [$bank findITerm clk]
  $pin connect [clock_buffer clock_bank_$name $line_master [pin_centre $pin] [dict get $tap_nodes $name]]
}

set tap_nets {}
dict for {name pins} $tap_sinks {
  set node [dict get $tap_nodes $name]
  set net  [clock_buffer clock_tap_$name $tap_master [pin_centre [net_driver $node]] $node]
  dict set tap_nets $name $net
  foreach pin $pins {
    move_pin $pin $net
  }
  puts [format "top_cts: tap %-8s at (%.1f, %.1f) um, %d clock pins" $name \
    {*}[lmap value [dict get $taps $name] {dbu_to_um $value}] [llength $pins]]
}

# Double spacing at the default width. The DRC deck bars a width of an even
# multiple of the minimum on M4 to M7 (rules M4.W.3 to M7.W.3), and a wider
# wire leaves Rect Only violations where it meets a via. The default width
# is also what the clock stage's wire estimate assumes.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
detailed_placement

# The tree builder moves the driver of a listed net, so the trunk and tap
# buffers are fixed where the legalizer left them.
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# Only the listed nets get a tree, so the list holds the taps, every net
# behind a clock gate and the other clocks' nets. Left off it, the trunk
# would be buffered again. The tree builder splits the list at spaces and
# looks up the names as the database spells them, so it takes a string.
# Its repair of long clock wires would rebuffer the trunk, so that stays
# off.
set leaf_nets [dict values $tap_nets]
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal] || [[$pin getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {$net ni $leaf_nets && $net ni $trunk_nets} {
      lappend leaf_nets $net
    }
  }
}

# The platform estimates clock wires at 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5

set clock_buffers {}
foreach drive {4 8 12} {
  lappend clock_buffers BUFx${drive}_ASAP7_75t_$vt
}

clock_tree_synthesis \
  -clk_nets [join [lmap net $leaf_nets {$net getName}]] \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_$vt \
  -sink_clustering_enable

# The tree builder gives the root net of each leaf tree a non-default rule.
# Where the global router cannot clear an overflow, it takes such a rule off
# one net and starts its extra iterations again, so with 98 of them the
# global route of runs top-route-11 and 12 never ended. The leaves keep the
# default rule, and only the trunk keeps its own.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
  }
}

# ----------------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------------

# The tree builder gave the ring clock two leaf buffers, each driving ten
# pins spread over 360 to 380 um of the spine, and the far ring clock mux
# inputs read 355 to 365 ps of slew against the limit of 320 ps (run
# top-cts-11's database, placement estimate). The tree builder's own repair
# of long wires stays off, since it would buffer the trunk again. So every
# leaf net of a tree that does not grow from the clk trunk hands its pins
# farther than split_reach from its driver to buffers of their own: the far
# pins are taken in order along the spine, in groups no wider than
# split_span, and a buffer at each group's centre drives it. The clk trees
# get the same buffers below, hung by arrival (far branches).
set split_reach 100.0
set split_span  100.0
set split_count 0

# The point a fraction of the way from one point to another, along x first
proc path_point {from to fraction} {
  lassign $from x0 y0
  lassign $to x y
  set along [expr {[distance $from $to] * $fraction}]
  set dx [expr {abs($x - $x0)}]
  if {$along <= $dx} {
    return [list [expr {round($x0 + ($x > $x0 ? $along : -$along))}] $y0]
  }
  return [list $x [expr {round($y0 + ($y > $y0 ? 1 : -1) * ($along - $dx))}]]
}

proc split_long_leaf {net} {
  set driver [net_driver $net]
  set from   [pin_centre $driver]
  set far    {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set at [pin_centre $iterm]
    if {[dbu_to_um [distance $from $at]] > $::split_reach} {
      lappend far [list [lindex $at 0] [lindex $at 1] $iterm]
    }
  }
  set far [lsort -integer -index 0 $far]
  while {[llength $far]} {
    set west  [lindex $far 0 0]
    set group {}
    while {[llength $far] && [dbu_to_um [expr {[lindex $far 0 0] - $west}]] <= $::split_span} {
      lappend group [lindex $far 0]
      set far [lrange $far 1 end]
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
    # A group farther than split_reach gets repeaters on the way, since a
    # single buffer 212 um from its driver read 332 ps at its input.
    set length [dbu_to_um [distance $from [list $x $y]]]
    set steps  [expr {max(1, int(ceil($length / $::split_reach - 1e-6)))}]
    set source $net
    for {set step 1} {$step < $steps} {incr step} {
      set at [path_point $from [list $x $y] [expr {double($step) / $steps}]]
      set source [clock_buffer clock_split_[incr ::split_count] $::tap_master $at $source]
    }
    set name   clock_split_[incr ::split_count]
    set output [clock_buffer $name $::tap_master [list $x $y] $source]
    foreach pin $group {
      move_pin [lindex $pin 2] $output
    }
    puts [format "top_cts: %s takes %d pins of %s, %.1f um from its driver, %d repeaters on the way" \
      $name [llength $group] [$net getName] $length [expr {$steps - 1}]]
  }
}

# The net at the root of a clock net's tree, through buffers and gates
proc clock_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![is_gate $inst]} {
      return $net
    }
    set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
    if {[$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]
      || [clock_root $net] eq $clock_net} {
    continue
  }
  split_long_leaf $net
}
puts "top_cts: $split_count buffers on long leaf nets"

# The tree builder put the ring clock's root buffer beside its sinks, about
# 420 um from the pin, and left the wire between them bare: on the routed
# top of run top-route-32 that buffer's input read 820 ps of slew in
# sign-off, which only the ECO stage's repeaters, after the route, could
# mend. A clock port whose net has one load farther than split_reach from
# the pin gets its repeaters here, every split_reach along the way.
proc repeat_port_net {name} {
  set port  [$::block findBTerm $name]
  set net   [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return 0
  }
  set load   [lindex $loads 0]
  set from   [pin_centre $port]
  set to     [pin_centre $load]
  set length [dbu_to_um [distance $from $to]]
  set steps  [expr {int(ceil($length / $::split_reach - 1e-6))}]
  set source $net
  for {set step 1} {$step < $steps} {incr step} {
    set source [clock_buffer clock_port_${name}_$step $::tap_master \
      [path_point $from $to [expr {double($step) / $steps}]] $source]
  }
  if {$source ne $net} {
    move_pin $load $source
  }
  puts [format "top_cts: %s reaches its load %.1f um away through %d repeaters" $name $length [expr {max(0, $steps - 1)}]]
  return [expr {max(0, $steps - 1)}]
}
foreach port {ring_clk tap_tck} {
  repeat_port_net $port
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

# A moved pin or a resized buffer leaves the nets on it without parasitics
# until the next estimate, and the fits below read arrivals in between:
# moved onto a delay line, a buffer's 72 um input wire read 26 ps early
# (run top-cts-16's database). So each such net is estimated again at once.
proc estimate_nets {args} {
  foreach net $args {
    if {$net ne "NULL"} {
      est::estimate_parasitic_net [get_nets [string map {[ \\[ ] \\]} [string map {\\ {}} [$net getName]]]]
    }
  }
}

proc rehang {pin net} {
  set old [$pin getNet]
  move_pin $pin $net
  estimate_nets $old $net
}

proc swap_buffer {inst drive} {
  $inst swapMaster [$::tech findMaster BUFx${drive}_ASAP7_75t_$::vt]
  estimate_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
}

# A pin goes to the candidate net whose driver's arrival comes nearest to
# its target, late at SS and early at FF, and to the nearest such net where
# several lie within 10 ps. The wire from its present driver counts on every
# candidate.
proc hang_by_arrival {name pin candidates target {reach 0}} {
  set at   [pin_centre $pin]
  set wire {0.0 0.0}
  if {[$pin getNet] ne "NULL" && [net_driver [$pin getNet]] ne "NULL"} {
    set wire [lmap after [arrivals $pin] before [arrivals [net_driver [$pin getNet]]] {expr {$after - $before}}]
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate net location
    set length [dbu_to_um [distance $at $location]]
    if {$reach > 0 && $length > $reach} {
      continue
    }
    set offsets [lmap arrival [arrivals [net_driver $net]] delay $wire time $target {expr {$arrival + $delay - $time}}]
    set off     [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
    lappend best [list $off $length $net $offsets]
  }
  if {![llength $best]} {
    error "top_cts: no clock net within $reach um of $name"
  }
  set least [lindex [lsort -real -index 0 $best] 0 0]
  set near  {}
  foreach candidate $best {
    if {[lindex $candidate 0] <= $least + 10.0} {
      lappend near $candidate
    }
  }
  lassign [lindex [lsort -real -index 1 $near] 0] off length net offsets
  rehang $pin $net
  puts [format "top_cts: %s on %s, %+.1f ps at SS and %+.1f ps at FF off its target, %.1f um from its driver" \
    $name [$net getName] {*}$offsets $length]
  return $offsets
}

# ----------------------------------------------------------------------------
# Far branches of the clk trees
# ----------------------------------------------------------------------------

# The tree builder spans each leaf tree with an H-tree over most of its
# registers and hangs outlying clusters on the nearest branch. The
# crossbar's head and store registers mostly lie at x 570 to 690 um, with a
# cluster of each near x 430 um. On the database of run top-cts-26 the head
# tree's level-2 buffer at x 605 um drove three leaf buffers at x 430 to
# 440 um over a bare wire of about 190 um, and bits 303 to 330 came about
# 230 ps after the rest of the gate's registers (platform wire values), the
# latest registers of the top. So a tree net below the trunk whose loads lie
# farther than split_reach from its driver hands them, in groups no wider
# than split_span, to a buffer at the group's centre with repeaters on the
# way, as for the other clocks' leaves above. The chain then hangs on the
# buffered net of that tree, from its own up to the top one, whose arrival
# brings the group nearest to the net's other loads, since the repeaters
# would otherwise make the group late by their delay. A gate's own output
# net is no candidate: hung there, the chains of the head and store 0
# trees loaded their ICGx1 gates with 55 to 66 um of wire, and those two
# gates' registers came about 80 ps after those of the other three
# crossbar gates on the same feed (the clock stage of ae05145 on run
# top-place-19).
proc tree_ancestors {net} {
  set found {}
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      break
    }
    lappend found [list $net [pin_centre $driver]]
    if {![string match clkbuf_* [$inst getName]] && ![string match clock_far_* [$inst getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

proc mean_pin_arrival {pins} {
  set sums {0.0 0.0}
  foreach pin $pins {
    set sums [lmap sum $sums value [arrivals $pin] {expr {$sum + $value}}]
  }
  return [lmap sum $sums {expr {$sum / [llength $pins]}}]
}

set far_count 0
set far_nets {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]
      || [clock_root $net] ne $clock_net} {
    continue
  }
  set from [pin_centre $driver]
  set far  {}
  set near {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set at [pin_centre $iterm]
    if {[dbu_to_um [distance $from $at]] > $split_reach} {
      lappend far [list [lindex $at 0] [lindex $at 1] $iterm]
    } else {
      lappend near $iterm
    }
  }
  if {[llength $far]} {
    lappend far_nets [list $net $far $near]
  }
}
foreach entry $far_nets {
  lassign $entry net far near
  set from [pin_centre [net_driver $net]]
  set far  [lsort -integer -index 0 $far]
  while {[llength $far]} {
    set west  [lindex $far 0 0]
    set group {}
    while {[llength $far] && [dbu_to_um [expr {[lindex $far 0 0] - $west}]] <= $split_span} {
      lappend group [lindex $far 0]
      set far [lrange $far 1 end]
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
    set length [dbu_to_um [distance $from [list $x $y]]]
    set steps  [expr {max(1, int(ceil($length / $split_reach - 1e-6)))}]
    set source $net
    set first  NULL
    for {set step 1} {$step <= $steps} {incr step} {
      set at   [expr {$step < $steps ? [path_point $from [list $x $y] [expr {double($step) / $steps}]] : [list $x $y]}]
      set name clock_far_[incr far_count]
      set source [clock_buffer $name $tap_master $at $source]
      if {$first eq "NULL"} {
        set first [[$block findInst $name] findITerm A]
      }
    }
    set pins [lmap pin $group {lindex $pin 2}]
    foreach pin $pins {
      move_pin $pin $source
    }
    estimate_parasitics -placement
    set line [format "top_cts: %s takes %d pins of %s, %.1f um from its driver, %d repeaters on the way" \
      [[$first getInst] getName] [llength $pins] [$net getName] $length [expr {$steps - 1}]]
    if {![llength $near]} {
      puts $line
      continue
    }
    set late [lmap group_time [mean_pin_arrival $pins] near_time [mean_pin_arrival $near] {expr {$group_time - $near_time}}]
    set aim  [lmap time [arrivals $first] delay $late {expr {$time - $delay}}]
    puts [format "%s, %+.1f ps at SS and %+.1f ps at FF after the net's other loads" $line {*}$late]
    hang_by_arrival [[$first getInst] getName] $first [tree_ancestors $net] $aim
  }
}
estimate_parasitics -placement
puts "top_cts: $far_count buffers on far branches of the clk trees"

# The tree builder also leaves a register or two on a branch net that
# drives leaf buffers, where it comes one leaf buffer before the registers
# around it: in the clock stage of 984cc65 (run top-cts-28) a register of
# the crossbar's store 0 tree sat on a level-2 net at 504.8 ps at SS, the
# earliest of the top and 105.9 ps before the latest, and one of store 3's
# at 530.9 ps, where the other registers began at 533.6 ps. Such registers
# get a buffer of their own, of the master of the first leaf buffer beside
# them.
set leaf_count 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [clock_root $net] ne $clock_net} {
    continue
  }
  set driver_name [[$driver getInst] getName]
  if {![string match clkbuf_* $driver_name] && ![string match clock_far_* $driver_name]} {
    continue
  }
  set registers {}
  set leaf_master NULL
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      # The tree builder's dummy loads drive nothing and make no level.
      set output [[$inst findITerm Y] getNet]
      if {$leaf_master eq "NULL" && $output ne "NULL" && [llength [$output getITerms]] > 1} {
        set leaf_master [$inst getMaster]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {$leaf_master eq "NULL" || ![llength $registers]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $registers {lindex [pin_centre $pin] 0}]] / double([llength $registers]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap pin $registers {lindex [pin_centre $pin] 1}]] / double([llength $registers]))}]
  set output [clock_buffer clock_leaf_[incr leaf_count] $leaf_master [list $x $y] $net]
  foreach pin $registers {
    move_pin $pin $output
  }
  puts [format "top_cts: clock_leaf_%d (%s) takes %d registers off %s" $leaf_count [$leaf_master getName] [llength $registers] [$net getName]]
}
estimate_parasitics -placement
puts "top_cts: $leaf_count buffers for registers on branch nets"

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# Each register of clk belongs to the tap or the clock gate that its leaf
# tree grows from.
proc clock_source {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return [list tap [string range [$inst getName] 10 end]]
    }
    if {[is_gate $inst]} {
      return [list gate $inst]
    }
    if {![is_buffer $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

set groups {}
set gates  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set source [clock_source [$pin getNet]]
  if {![llength $source]} {
    continue
  }
  if {[is_gate $inst]} {
    lappend gates $inst
  } else {
    dict lappend groups $source $pin
  }
}

proc mean_arrival {pins} {
  set late  0.0
  set early 0.0
  foreach pin $pins {
    lassign [arrivals $pin] slow fast
    set late  [expr {$late + $slow}]
    set early [expr {$early + $fast}]
  }
  return [list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]]
}

proc all_registers_mean {} {
  set pins {}
  dict for {source members} $::groups {
    lappend pins {*}$members
  }
  return [mean_arrival $pins]
}

# A bank's mean register latency comes with its views, late at SS and early
# at FF.
proc read_bank_latency {corner side} {
  set channel [open $::build_root/ftq_bank/ftq_bank_clock_$corner.txt]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$side\\s+(\\S+)\$" $text -> latency] || ![string is double -strict $latency]} {
    error "top_cts: no $side latency in the bank's $corner clock file"
  }
  return $latency
}

set bank_latency [list [read_bank_latency slow late] [read_bank_latency fast early]]

# ----------------------------------------------------------------------------
# Target arrival
# ----------------------------------------------------------------------------

# Every tap's registers are delayed to one arrival: the latest of a bank's
# registers, with its driver on its trunk node, and of each tap's own.
set bank_bound 0.0
foreach bank $banks {
  set bank_bound [expr {max($bank_bound, [lindex [arrivals [$bank findITerm clk]] 0] + [lindex $bank_latency 0])}]
}
set late_target $bank_bound
dict for {source members} $groups {
  if {[lindex $source 0] eq "tap"} {
    set late_target [expr {max($late_target, [lindex [mean_arrival $members] 0])}]
  }
}
puts [format "top_cts: target register arrival %.1f ps at SS (%.1f from the banks)" $late_target $bank_bound]

# The FF target follows once the lines are fitted at SS.
set target [list $late_target {}]

# ----------------------------------------------------------------------------
# Delay lines
# ----------------------------------------------------------------------------

# A line grows at its trunk node, beside the tap buffer, so that a bank's
# driver can hang on any of its nets. Its new nets are a few um long and
# need no estimate of their own.
proc line_input {name} {
  return [[$::block findInst clock_tap_$name] findITerm A]
}

proc line_step {name {drive 4}} {
  set input  [line_input $name]
  set cell   clock_line_${name}_[expr {[llength [dict get $::lines $name]] + 1}]
  set source [$input getNet]
  $input disconnect
  set output [clock_buffer $cell [$::tech findMaster BUFx${drive}_ASAP7_75t_$::vt] [pin_centre $input] $source]
  $input connect $output
  estimate_nets $source $output
  dict lappend ::lines $name [$::block findInst $cell]
}

# Only a buffer that drives the tap buffer alone can go again.
proc line_removable {name} {
  set cells [dict get $::lines $name]
  return [expr {[llength $cells] && [llength [[[[lindex $cells end] findITerm Y] getNet] getITerms]] == 2}]
}

proc line_undo {name} {
  set cell   [lindex [dict get $::lines $name] end]
  set source [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  [line_input $name] connect $source
  estimate_nets $source
  dict set ::lines $name [lrange [dict get $::lines $name] 0 end-1]
}

# The tap's registers against the target, at SS, and at FF once the FF
# target is known.
proc line_offsets {name lead} {
  set offsets {}
  foreach arrival [arrivals [line_input $name]] own $lead aim $::target {
    if {$aim ne ""} {
      lappend offsets [expr {$arrival + $own - $aim}]
    }
  }
  return $offsets
}

proc line_miss {name lead} {
  return [tcl::mathfunc::max {*}[lmap value [line_offsets $name $lead] {expr {abs($value)}}]]
}

# Buffers go in while the tap's registers come early at SS and out while
# they come late, and the last one then takes whichever drive brings them
# nearest the target, or goes.
proc fit_line {name lead} {
  while {[lindex [line_offsets $name $lead] 0] < 0} {
    line_step $name
  }
  while {[lindex [line_offsets $name $lead] 0] > 0 && [line_removable $name]} {
    line_undo $name
  }
  if {[lindex [line_offsets $name $lead] 0] < 0} {
    line_step $name
  }
  if {![llength [dict get $::lines $name]]} {
    return
  }
  set cell    [lindex [dict get $::lines $name] end]
  set options {}
  foreach drive {2 3 4 6f 8} {
    swap_buffer $cell $drive
    lappend options [list [line_miss $name $lead] $drive]
  }
  lassign [lindex [lsort -real -index 0 $options] 0] miss drive
  swap_buffer $cell $drive
  if {[line_removable $name]} {
    line_undo $name
    if {[line_miss $name $lead] > $miss} {
      line_step $name $drive
    }
  }
}

proc fit_lines {} {
  dict for {source members} $::groups {
    lassign $source kind name
    if {$kind ne "tap"} {
      continue
    }
    set lead [lmap mean [mean_arrival $members] own [arrivals [line_input $name]] {expr {$mean - $own}}]
    fit_line $name $lead
    puts [format "top_cts: tap %-8s %2d line buffers, registers %s ps off the target" \
      $name [llength [dict get $::lines $name]] [join [lmap value [line_offsets $name $lead] {format %+.1f $value}] " and "]]
  }
}

set lines {}
dict for {name tap} $tap_nets {
  dict set lines $name {}
}
fit_lines

# ----------------------------------------------------------------------------
# Clock gates by arrival
# ----------------------------------------------------------------------------

# The nets of the clk tree below the trunk, each with its driver's place.
proc leaf_candidates {} {
  set found {}
  set queue [list $::clock_net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend queue $output
      if {$output ni $::trunk_nets && ![is_feed $inst]} {
        lappend found [list $output [pin_centre [$inst findITerm Y]]]
      }
    }
  }
  return $found
}

proc tap_mean {} {
  set pins {}
  dict for {source members} $::groups {
    if {[lindex $source 0] eq "tap"} {
      lappend pins {*}$members
    }
  }
  return [mean_arrival $pins]
}

# A gate is aimed at the mean arrival of the taps' own registers less the
# latency of its leaf tree. Each gate's miss at SS is returned. A gate hangs
# on the leaf trees only: on a delay line it loads the line with up to 60 um
# of wire and holds it at its length, and the aligner's gate on bank 4's
# line left the tap's registers 53.6 ps late after the line's last fit
# (run top-cts-18).
proc hang_gates {} {
  set candidates {}
  foreach candidate [leaf_candidates] {
    set driver [[net_driver [lindex $candidate 0]] getInst]
    if {![string match clock_line_* [$driver getName]] && ![string match clock_bank_* [$driver getName]]} {
      lappend candidates $candidate
    }
  }
  set misses {}
  foreach gate $::gates {
    set pin [$gate findITerm CLK]
    if {[is_feed [[net_driver [$pin getNet]] getInst]]} {
      continue
    }
    set aim [lmap mean [mean_arrival [dict get $::groups [list gate $gate]]] own [arrivals $pin] ungated [tap_mean] {
      expr {$ungated - ($mean - $own)}
    }]
    dict set misses $gate [lindex [hang_by_arrival [$gate getName] $pin $candidates $aim $::gate_reach] 0]
  }
  return $misses
}

# Leaf buffers whose clock gates have all moved away
proc remove_idle_buffers {} {
  set idle 1
  while {$idle} {
    set idle 0
    foreach inst [$::block getInsts] {
      if {![is_buffer $inst] || ![string match clkbuf* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr idle
      }
    }
  }
}

set gate_reach 60.0
set gate_misses [hang_gates]

# ----------------------------------------------------------------------------
# Gate feeds
# ----------------------------------------------------------------------------

# At the top's target density of 0.40 the crossbar's store registers spread
# over 184 by 43 um, their gated trees grew a level, and the five crossbar
# gates hung 68 to 93 ps late at SS on the earliest net within reach, the
# root of bank 4's tap register tree (run top-cts-16). A reach of 80 um let
# each take the tap's delay line 72 um away, and skew rose to 173.6 ps (run
# top-cts-13). So the gates that miss by more than feed_bound share a buffer
# at their centroid, fed from their nearest tap's trunk node or delay line.
# They stay on it and no other gate takes it, since one buffer fits only
# gates of like need: shared with the aligner's skid gate, 36 ps late, it
# left the crossbar's gates 15 to 35 ps late (run top-cts-17).
set feed_bound 50.0
set feeds      {}

proc nearest_tap {at} {
  set nearest ""
  dict for {name net} $::tap_nets {
    set length [distance $at [pin_centre [net_driver $net]]]
    if {$nearest eq "" || $length < $shortest} {
      set nearest  $name
      set shortest $length
    }
  }
  return $nearest
}

# The trunk node of a tap and the nets of its delay line
proc line_nets {name} {
  set nets [list [dict get $::tap_nodes $name]]
  if {[dict exists $::lines $name]} {
    foreach cell [dict get $::lines $name] {
      lappend nets [[$cell findITerm Y] getNet]
    }
  }
  return $nets
}

proc add_feeds {misses} {
  set late {}
  dict for {gate miss} $misses {
    if {$miss > $::feed_bound} {
      dict lappend late [nearest_tap [pin_centre [$gate findITerm CLK]]] [$gate findITerm CLK]
    }
  }
  dict for {name pins} $late {
    set x   [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex [pin_centre $pin] 0}]] / double([llength $pins]))}]
    set y   [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex [pin_centre $pin] 1}]] / double([llength $pins]))}]
    set net [clock_buffer clock_feed_$name $::line_master [list $x $y] [dict get $::tap_nodes $name]]
    foreach pin $pins {
      rehang $pin $net
    }
    estimate_nets [dict get $::tap_nodes $name] $net
    lappend ::feeds $name
  }
}

# A feed tries its tap's trunk node and each net of the tap's delay line, in
# each drive, and keeps the one that brings its gates' registers nearest the
# taps' mean arrival, late at SS and early at FF.
proc fit_feeds {} {
  foreach name $::feeds {
    set feed   [$::block findInst clock_feed_$name]
    set input  [$feed findITerm A]
    set output [[$feed findITerm Y] getNet]
    set gates  {}
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal]} {
        lappend gates [$pin getInst]
      }
    }
    set options {}
    foreach net [line_nets $name] {
      rehang $input $net
      foreach drive {2 3 4 6f 8 12} {
        swap_buffer $feed $drive
        set mean    [tap_mean]
        set offsets {}
        foreach gate $gates {
          lappend offsets [lmap group [mean_arrival [dict get $::groups [list gate $gate]]] ungated $mean {
            expr {$group - $ungated}
          }]
        }
        set worst [tcl::mathfunc::max {*}[lmap value [concat {*}$offsets] {expr {abs($value)}}]]
        lappend options [list $worst $net $drive $offsets]
      }
    }
    lassign [lindex [lsort -real -index 0 $options] 0] worst net drive offsets
    rehang $input $net
    swap_buffer $feed $drive
    set late  [lmap offset $offsets {lindex $offset 0}]
    set early [lmap offset $offsets {lindex $offset 1}]
    puts [format "top_cts: clock_feed_%s by BUFx%s on %s, %d gates, registers %+.1f to %+.1f ps at SS and %+.1f to %+.1f ps at FF off the taps' mean" \
      $name $drive [$net getName] [llength $gates] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }
}

add_feeds $gate_misses
fit_feeds
remove_idle_buffers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Banks by arrival
# ----------------------------------------------------------------------------

# A bank's driver tries its trunk node and each net of its tap's delay
# line, in each drive, and keeps the one that brings the bank's registers
# nearest the mean arrival of the top's, late at SS and early at FF. Where
# the two corners disagree, the larger miss is made least.
proc hang_banks {} {
  set mean [all_registers_mean]
  foreach bank $::banks {
    set name   [$bank getName]
    set driver [$::block findInst clock_bank_$name]
    set input  [$driver findITerm A]
    set options {}
    foreach net [line_nets $name] {
      rehang $input $net
      foreach drive {2 3 4 6f 8 12} {
        swap_buffer $driver $drive
        set offsets [lmap arrival [arrivals [$bank findITerm clk]] latency $::bank_latency average $mean {
          expr {$arrival + $latency - $average}
        }]
        lappend options [list [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]] $net $drive $offsets]
      }
    }
    lassign [lindex [lsort -real -index 0 $options] 0] off net drive offsets
    rehang $input $net
    swap_buffer $driver $drive
    puts [format "top_cts: %s/clk by BUFx%s on %s, %+.1f ps at SS and %+.1f ps at FF off its target" \
      $name $drive [$net getName] {*}$offsets]
  }
}

hang_banks

# Placing the new buffers moves their wires, so the gates, lines and banks
# are fitted once more on legal places, now against the FF mean as well.
# A gate that moves loads its new net, so the gates go round twice.
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
set target [list $late_target [lindex [tap_mean] 1]]
foreach pass {1 2} {
  hang_gates
  remove_idle_buffers
  estimate_parasitics -placement
}
fit_lines
fit_feeds

# The last fit can move a tap by whole line buffers, and the gates hung on
# its tree move with it: bank 4's line went from three buffers to one and
# its gates came 46 to 54 ps early (run top-cts-17). So the gates are hung
# once more.
hang_gates
remove_idle_buffers
estimate_parasitics -placement
hang_banks

# ----------------------------------------------------------------------------
# Ring clock mux by arrival
# ----------------------------------------------------------------------------

set register_mean [all_registers_mean]

# In test mode the ring flops take clk through the mux and the small tree
# beneath it. The ring ports are timed from the mean arrival, so the mux's
# test input is aimed there, less the delay of the mux and its tree, which
# is read on the functional path from ring_clk through the same cells. The
# estimate keeps the wire of the mux's present net, so the mux, like a
# clock gate, takes only a net within reach: hung 425 um away, it brought
# the ring flops 720 ps late in shift (run top-cts-6).
proc first_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return $iterm
    }
    if {![is_buffer $inst] || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set found [first_register [[$inst findITerm Y] getNet]]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

dict for {name pin} $late_pins {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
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
    error "top_cts: no functional clock or register behind $name"
  }
  set aim [lmap mean $register_mean sink_time [arrivals $sink] func_time [arrivals $func_pin] {
    expr {$mean - ($sink_time - $func_time)}
  }]
  hang_by_arrival $name $pin [leaf_candidates] $aim $::gate_reach
}
estimate_parasitics -placement

# The resizer leaves the trunk as it stands.
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [[[net_driver $net] getInst] getName]]
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree summary
# ----------------------------------------------------------------------------

# The registers that a port's budget reaches
proc port_registers {} {
  set clock_pins {}
  dict for {source members} $::groups {
    foreach pin $members {
      dict set clock_pins [string map {\\ {}} [[$pin getInst] getName]] $pin
    }
  }
  # The paths of one search are gone once the next one starts.
  set found {}
  set searches [list [list -from [all_inputs -no_clocks] -endpoint_path_count 1] \
                     [list -to [all_outputs] -endpoint_path_count 1000]]
  foreach search $searches {
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 100000] {
      foreach end {startpoint endpoint} {
        set pin  [string map {\\ {}} [get_full_name [get_property $path $end]]]
        set name [string range $pin 0 [string last / $pin]-1]
        if {[dict exists $clock_pins $name]} {
          dict set found $name [dict get $clock_pins $name]
        }
      }
    }
  }
  return [dict values $found]
}

# Sign-off holds port registers within 5% of the period, or 30 ps, of the
# mean.
set port_bound [expr {max(0.05 * [get_property [get_clocks clk] period], 30.0)}]

proc clock_summary {} {
  set report {}
  set pins  {}
  dict for {source members} $::groups {
    lappend pins {*}$members
  }
  set late  [lmap pin $pins {lindex [arrivals $pin] 0}]
  set early [lmap pin $pins {lindex [arrivals $pin] 1}]
  set means {}
  foreach corner {SS FF} values [list $late $early] {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend means $mean
    lappend report [format "clk registers at %s: %d, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
      $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  set ports [port_registers]
  foreach corner {SS FF} index {0 1} {
    set worst 0.0
    set over  0
    foreach pin $ports {
      set off [expr {abs([lindex [arrivals $pin] $index] - [lindex $means $index])}]
      set worst [expr {max($worst, $off)}]
      if {$off > $::port_bound} {
        incr over
      }
    }
    lappend report [format "port registers at %s: %d, at most %.1f ps from the mean, %d over %.1f ps" \
      $corner [llength $ports] $worst $over $::port_bound]
  }
  foreach bank $::banks {
    set driver [$::block findInst clock_bank_[$bank getName]]
    lassign [arrivals [$bank findITerm clk]] slow fast
    lappend report [format "%s/clk by %s on %s: %+.1f ps at SS, %+.1f ps at FF off its target" \
      [$bank getName] [[$driver getMaster] getName] [[[$driver findITerm A] getNet] getName] \
      [expr {$slow + [lindex $::bank_latency 0] - [lindex $means 0]}] \
      [expr {$fast + [lindex $::bank_latency 1] - [lindex $means 1]}]]
  }
  set hold 0
  foreach inst [$::block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
  }
  lappend report "hold buffers: $hold"
  return [join $report \n]
}

puts [clock_summary]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The electrical repair estimates the wires with the top's capacitance,
# which the tree above was balanced without, and the timing repairs with
# the platform's (flow/tcl/top_wire_rc.tcl).
source flow/tcl/top_wire_rc.tcl
scale_wire_capacitance $top_wire_cap_scale
estimate_parasitics -placement

# Synthesis maps no scan flop, since SDF* is barred to it, and the scan
# stage makes each flop an SDFHx1. On the routed top of run top-route-32
# such a flop's QN drove ten loads at 283 ps of slew at the head of the
# worst path (176 ps from clock to output). The clock stage's repairs may
# size scan flops up to SDFHx4, which has the same pins; the later stages
# bar them again, so a flop sized here keeps its size.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
repair_design -slew_margin 20 -cap_margin 20
scale_wire_capacitance 1.0
estimate_parasitics -placement

save_stage 4_0_clock_tree

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open [report_file clock_tree.rpt] w]
puts $channel [clock_summary]
close $channel
report_clock_skew >> [report_file clock_tree.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
