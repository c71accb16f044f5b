# ============================================================================
# top_macros.tcl: bank row, taps and placement regions
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 2_1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Bank k is u_bank<k>, and bank 0 takes the west end.
proc bank_index {inst} {
  regexp {(\d+)$} [$inst getName] -> index
  return $index
}
set banks [lsort -command {apply {{a b} {
  expr {[bank_index $a] - [bank_index $b]}
}}} [macro_insts]]

set bank_width  [dbu_to_um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [dbu_to_um [[[lindex $banks 0] getMaster] getHeight]]
set channel     10.0
set row_width   [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $channel}]

set core_west  [dbu_to_um [$core xMin]]
set core_width [dbu_to_um [$core dx]]
set x [snap_down [expr {$core_west + ($core_width - $row_width) / 2}] 0.432]
set y [expr {[dbu_to_um [$core yMax]] - $bank_height}]

# The banks' pins face south, towards the spine.
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
  set box [$bank getBBox]
  puts [format "%-8s at %8.3f %8.3f" [$bank getName] [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
  set x [expr {[dbu_to_um [$box xMax]] + $channel}]
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

# The channels stay free of cells: rows that narrow would get no tap, and
# the channels carry the wires between banks and spine.
set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex $::env(ASAP7_USE_VT) 0]]
set halo_y   1.08

tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   [expr {$channel / 2}] \
  -halo_width_y   $halo_y

# ----------------------------------------------------------------------------
# Region units
# ----------------------------------------------------------------------------

# Units are instance names, and a cell belongs to a unit when its name is
# the unit's or starts with it and a hierarchy separator (. or /) or the
# $ of a synthesized flop. Bank k's units end in its index. The return
# match (u_return) is gates only and keeps no name in a flat netlist, so it
# is left to its cones, which lie in the centre.
#
# The centre's density was 0.40 until run top-route-22, whose second
# detailed routing pass left two thirds of its markers in the cell cloud at
# the middle of the centre region, while the spine's ends stayed empty. At
# 0.34 the region is about a sixth wider.
#
# region  density  units
set region_table {
  west    0.50     {u_west_stage u_tap u_ring u_ring_clock_mux u_update_sync
                    edge_rst_n west_relay_rst_n west_rst_n
                    edge_ring_rst_n edge_ring_shift edge_ring_update edge_ring_in
                    west_relay_ring_rst_n west_relay_ring_shift west_relay_ring_update
                    west_ring_rst_n west_ring_shift west_ring_update ring_return_west}
  bank    0.50     {u_window_merge%d bank_rst_n[%d] mbist_active[%d] mbist_bank_start[%d]
                    g_bank_ring[%d] bank_ring_rst_n[%d] bank_ring_shift[%d] bank_ring_update[%d]}
  centre  0.34     {u_input u_queue u_prefetch u_rows u_fetch u_fill u_crossbar u_aligner u_mbist
                    centre_relay_rst_n centre_rst_n u_centre_ring_clock_mux
                    centre_relay_ring_rst_n centre_relay_ring_shift centre_relay_ring_update
                    centre_relay_ring_in centre_ring_rst_n centre_ring_shift ring_return_centre}
  east    0.50     {u_east_stage east_rst_n}
}

# ring_in enters the ring at bank 0 alone.
set bank_zero_units {bank_ring_in}

set regions {}
foreach {name density units} $region_table {
  if {$name eq "bank"} {
    foreach bank $banks {
      set index [bank_index $bank]
      set bank_units {}
      foreach unit $units {
        lappend bank_units [string map [list %d $index] $unit]
      }
      if {$index == 0} {
        lappend bank_units {*}$bank_zero_units
      }
      dict set regions bank$index [dict create density $density units $bank_units bank $bank]
    }
  } else {
    dict set regions $name [dict create density $density units $units]
  }
}

set region_names [dict keys $regions]
set unit_region  {}
foreach name $region_names {
  foreach unit [dict get $regions $name units] {
    dict set unit_region $unit [lsearch -exact $region_names $name]
  }
}

# ----------------------------------------------------------------------------
# Members by name
# ----------------------------------------------------------------------------

set unit_cells {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lappend cells $inst
  regexp {^[^./$]+} [string map {\\ {}} [$inst getName]] head
  if {[dict exists $unit_region $head]} {
    set label($inst) [dict get $unit_region $head]
    dict incr unit_cells $head
  }
}

set missing {}
dict for {unit index} $unit_region {
  if {![dict exists $unit_cells $unit]} {
    lappend missing "[lindex $region_names $index]/$unit"
  }
}
if {[llength $missing]} {
  error "top_macros: no cell matches [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Members by cone
# ----------------------------------------------------------------------------

# A flat netlist names only its flops and clock gates after their units. A
# nameless gate joins the one region whose registers its outputs reach, or,
# when it reaches no register (bank pins, output ports), the one region
# whose registers drive it. A gate shared by two regions, or with an
# unassigned register at either end, joins none.
set free_bit [expr {1 << [llength $region_names]}]

proc cone_mask {inst direction} {
  upvar #0 cone_$direction memo
  global label free_bit
  if {[info exists memo($inst)]} {
    return $memo($inst)
  }
  set memo($inst) 0
  set mask 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set io [[$iterm getMTerm] getIoType]
    if {($direction eq "forward" && $io ne "OUTPUT") || ($direction eq "backward" && $io ne "INPUT")} {
      continue
    }
    foreach other [$net getITerms] {
      set other_io [[$other getMTerm] getIoType]
      if {($direction eq "forward" && $other_io ne "INPUT") || ($direction eq "backward" && $other_io ne "OUTPUT")} {
        continue
      }
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      set master [$cell getMaster]
      if {[info exists label($cell)]} {
        set mask [expr {$mask | (1 << $label($cell))}]
      } elseif {[$master isBlock]} {
        continue
      } elseif {[$master isSequential]} {
        set mask [expr {$mask | $free_bit}]
      } else {
        set mask [expr {$mask | [cone_mask $cell $direction]}]
      }
    }
  }
  set memo($inst) $mask
  return $mask
}

proc single_region {mask} {
  if {$mask == 0 || $mask >= $::free_bit || ($mask & ($mask - 1))} {
    return -1
  }
  return [expr {int(log($mask) / log(2) + 0.5)}]
}

interp recursionlimit {} 100000

set named [array size label]
set by_cone 0
foreach inst $cells {
  if {[info exists label($inst)] || [[$inst getMaster] isSequential]} {
    continue
  }
  set mask [cone_mask $inst forward]
  if {$mask == 0} {
    set mask [cone_mask $inst backward]
  }
  set index [single_region $mask]
  if {$index >= 0} {
    set joined($inst) $index
    incr by_cone
  }
}
foreach inst [array names joined] {
  set label($inst) $joined($inst)
}
puts [format "regions: %d of %d cells by name, %d by cone, %d left free" \
  $named [llength $cells] $by_cone [expr {[llength $cells] - $named - $by_cone}]]

# ----------------------------------------------------------------------------
# Region sizes
# ----------------------------------------------------------------------------

# The global placer pads every cell by one site on each side, so a region
# is sized on the padded area at its density.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [dbu_to_um [$site getWidth]]
set row_height [dbu_to_um [$site getHeight]]

foreach name $region_names {
  set area($name)   0.0
  set padded($name) 0.0
  set members($name) {}
}
foreach inst [array names label] {
  set name   [lindex $region_names $label($inst)]
  set master [$inst getMaster]
  set width  [dbu_to_um [$master getWidth]]
  set height [dbu_to_um [$master getHeight]]
  set area($name)   [expr {$area($name) + $width * $height}]
  set padded($name) [expr {$padded($name) + ($width + 2 * $site_width) * $height}]
  lappend members($name) $inst
}

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------

# Repair, clock and hold buffers join no region, and the detailed placer
# keeps every cell out of a region it does not belong to, whatever the
# region's type. The centre region is therefore cut into stripes with free
# rows between them, where those buffers stay within a few um of their
# nets, and free bands run above and below it for the port buffers of the
# ic_ and dec_ pins. The resizer's first repair alone adds about 30% to the
# centre's cell area, so the free rows are sized for 40%.
set stripe_height 8.1
set growth        0.40
set free_density  0.60
set top_band      2.16
set notch_margin  5.4
set bottom_band   1.08
set min_height    1.08

set core_south [dbu_to_um [$core yMin]]
set core_east  [dbu_to_um [$core xMax]]
set bank_south [dbu_to_um [[[lindex $banks 0] getBBox] yMin]]

proc grid_x {x direction} {
  set offset [expr {$x - $::core_west}]
  set snapped [expr {$direction eq "up" ? [snap_up $offset $::site_width] : [snap_down $offset $::site_width]}]
  return [expr {$::core_west + $snapped}]
}

proc grid_y {y direction} {
  set offset [expr {$y - $::core_south}]
  set snapped [expr {$direction eq "up" ? [snap_up $offset $::row_height] : [snap_down $offset $::row_height]}]
  return [expr {$::core_south + $snapped}]
}

proc footprint {name} {
  return [expr {$::padded($name) / [dict get $::regions $name density]}]
}

# Under each bank, a strip across the bank's width below its keep-out
set strip_top  [grid_y [expr {$bank_south - $halo_y}] down]
set strip_foot $strip_top
foreach name $region_names {
  if {![dict exists $regions $name bank]} {
    continue
  }
  set box    [[dict get $regions $name bank] getBBox]
  set west   [grid_x [dbu_to_um [$box xMin]] up]
  set east   [grid_x [dbu_to_um [$box xMax]] down]
  set height [snap_up [expr {max([footprint $name] / ($east - $west), $min_height)}] $row_height]
  set boxes($name) [list [list $west [expr {$strip_top - $height}] $east $strip_top]]
  set strip_foot [expr {min($strip_foot, $strip_top - $height)}]
}

set region_top    [grid_y [expr {$strip_foot - $top_band}] down]
set region_bottom [grid_y [expr {$core_south + $bottom_band}] up]
set region_height [expr {$region_top - $region_bottom}]
if {$region_height < $stripe_height} {
  error "top_macros: [format %.2f $region_height] um left for the centre region under the bank strips"
}

# Centre stripes, centred on the channel between banks 3 and 4
set centre_density [expr {$area(centre) / [footprint centre]}]
set gap     [snap_up [expr {$stripe_height * $growth * $centre_density / $free_density}] $row_height]
set stripes [expr {max(1, round(($region_height + $gap) / ($stripe_height + $gap)))}]
set height  [snap_down [expr {($region_height - ($stripes - 1) * $gap) / $stripes}] $row_height]
set channel_centre [expr {([dbu_to_um [[[lindex $banks 3] getBBox] xMax]] + \
  [dbu_to_um [[[lindex $banks 4] getBBox] xMin]]) / 2}]

# The top stripe leaves a notch under the cache pins, which stand six M7
# tracks apart above that channel. Their port buffers and output registers
# are moved down from the north edge, and they filled the band below the
# banks there until the clock tree's root buffer found no site.
set cache_pins 0
foreach bterm [$block getBTerms] {
  if {[string match ic_* [$bterm getName]]} {
    incr cache_pins
  }
}
set m7_pitch    [dbu_to_um [[[[ord::get_db] getTech] findLayer M7] getPitch]]
set notch_width [expr {$cache_pins * 6 * $m7_pitch + 2 * $notch_margin}]
set notch_west  [grid_x [expr {$channel_centre - $notch_width / 2}] down]
set notch_east  [grid_x [expr {$channel_centre + $notch_width / 2}] up]

set width [expr {([footprint centre] + ($notch_east - $notch_west) * $height) / ($stripes * $height)}]
set west  [grid_x [expr {$channel_centre - $width / 2}] down]
set east  [grid_x [expr {$channel_centre + $width / 2}] up]
if {$west < $core_west || $east > $core_east || $notch_west < $west || $notch_east > $east} {
  error "top_macros: the centre region needs [format %.1f $width] um of the spine"
}
set boxes(centre) {}
set y $region_top
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  if {$stripe == 0} {
    lappend boxes(centre) [list $west [expr {$y - $height}] $notch_west $y]
    lappend boxes(centre) [list $notch_east [expr {$y - $height}] $east $y]
  } else {
    lappend boxes(centre) [list $west [expr {$y - $height}] $east $y]
  }
  set y [expr {$y - $height - $gap}]
}

# Ends, against the west and east edges of the core. The rows there end in
# endcaps, so an end region is at least two of its widest cells and an
# endcap wide.
proc end_width {name} {
  set widest 0.0
  foreach inst $::members($name) {
    set widest [expr {max($widest, [dbu_to_um [[$inst getMaster] getWidth]])}]
  }
  set endcap [dbu_to_um [[[ord::get_db] findMaster $::tap_cell] getWidth]]
  set width  [expr {max([footprint $name] / $::region_height, 2 * $widest + $endcap)}]
  return [snap_up $width $::site_width]
}
set boxes(west) [list [list $core_west $region_bottom [grid_x [expr {$core_west + [end_width west]}] up] $region_top]]
set boxes(east) [list [list [grid_x [expr {$core_east - [end_width east]}] down] $region_bottom $core_east $region_top]]

# ----------------------------------------------------------------------------
# Regions and groups
# ----------------------------------------------------------------------------

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach name $region_names {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set box_area 0.0
  foreach box $boxes($name) {
    lassign $box west south east north
    odb::dbBox_create $region [um_to_dbu $west] [um_to_dbu $south] [um_to_dbu $east] [um_to_dbu $north]
    set box_area [expr {$box_area + ($east - $west) * ($north - $south)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members($name) {
    $group addInst $inst
  }
  set west  [tcl::mathfunc::min {*}[lmap box $boxes($name) {lindex $box 0}]]
  set south [tcl::mathfunc::min {*}[lmap box $boxes($name) {lindex $box 1}]]
  set east  [tcl::mathfunc::max {*}[lmap box $boxes($name) {lindex $box 2}]]
  set north [tcl::mathfunc::max {*}[lmap box $boxes($name) {lindex $box 3}]]
  puts [format "region %-7s %6d cells %8.1f um2 in %8.1f um2, density %.2f (padded %.2f), %2d boxes from %8.3f %7.3f to %8.3f %7.3f" \
    $name [llength $members($name)] $area($name) $box_area [expr {$area($name) / $box_area}] \
    [expr {$padded($name) / $box_area}] [llength $boxes($name)] $west $south $east $north]
}

save_stage 2_2_macros
