# ============================================================================
# measure.tcl: area and size helpers for the floorplans
# ============================================================================

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area_um2 {master} {
  return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

proc cell_area_um2 {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [master_area_um2 $master]}]
    }
  }
  return $area
}

proc macro_area_um2 {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [master_area_um2 $master]}]
    }
  }
  return $area
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# DFFHQNxN becomes SDFHxN of the same drive and threshold voltage.
proc scan_master {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc scan_growth_um2 {} {
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set scan [scan_master $master]
    if {$scan ne "NULL"} {
      set growth [expr {$growth + [master_area_um2 $scan] - [master_area_um2 $master]}]
    }
  }
  return $growth
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
