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
