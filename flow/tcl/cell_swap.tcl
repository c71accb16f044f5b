# ============================================================================
# cell_swap.tcl: threshold swaps that keep a cell's wires
# ============================================================================

# A cell's outline and the shapes of its pins and obstructions on routing
# and cut layers. The kit's LVT and RVT twins differ only in their
# threshold implant layers: all 212 pairs of the LEFs in use give the same
# shapes here. A cell swapped for a twin at the same place therefore keeps
# its wires, and a swap alone needs no routing.
set master_shape_cache {}
proc master_shapes {master} {
  set name [$master getName]
  if {[dict exists $::master_shape_cache $name]} {
    return [dict get $::master_shape_cache $name]
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
    lappend obstructions [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set shapes [list [$master getWidth] [$master getHeight] [lsort $shapes] [lsort $obstructions]]
  dict set ::master_shape_cache $name $shapes
  return $shapes
}

# True when the instance has only been swapped for a cell of the same
# shapes, at the same place and orientation, since the state was noted.
proc swapped_only {state inst} {
  lassign $state master_name location orient
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: cell $master_name of [$inst getName] before the repair is not in the library"
  }
  return [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient] &&
                [master_shapes $master] eq [master_shapes [$inst getMaster]]}]
}

# Copies of the wires of every signal and clock net, each on a scratch net
# of no pins named eco_wire_copy_N: a dict from the net's name to its copy.
# The copies are identical shape for shape (the bank's routed database,
# written as DEF after a copy and a restore, gave the same NETS section).
proc is_wire_copy {net} {
  return [string match eco_wire_copy_* [$net getName]]
}

proc copy_wires {block} {
  set copies {}
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || [is_wire_copy $net]} {
      continue
    }
    set copy [odb::dbNet_create $block eco_wire_copy_[incr index]]
    if {$copy eq "NULL"} {
      error "eco: scratch net eco_wire_copy_$index exists already"
    }
    [odb::dbWire_create $copy] append [$net getWire]
    dict set copies [$net getName] $copy
  }
  return $copies
}

# Gives each net that has lost its wire and is not in dirty_nets its copy
# back, destroys every copy, and returns the count given back.
proc restore_wires {block copies dirty_nets} {
  set restored 0
  dict for {name copy} $copies {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $dirty_nets $name]} {
      [odb::dbWire_create $net] append [$copy getWire]
      incr restored
    }
    odb::dbNet_destroy $copy
  }
  foreach net [$block getNets] {
    if {[is_wire_copy $net]} {
      error "eco: scratch net [$net getName] left in the block"
    }
  }
  return $restored
}
