# ============================================================================
# bump_sources.tcl: power.sources table of the top's bumps
# ============================================================================

# Prints the [power] sources of signoff/ftq_top.toml from the top's grid.
# Each bump stands on the middle of an M9 strap of its supply, in rows 50 um
# apart and centred on the die, and its pad lands on 16 um of the strap,
# which the analysis sees as five feed points 4 um apart.
source flow/tcl/load.tcl
source flow/tcl/measure.tcl

read_db $build/2_4_pdn.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

set pitch       50.0
set die_height  [dbu_to_um [$die dy]]
set rows        [expr {int(floor($die_height / $pitch)) + 1}]
set first_row   [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set pad_offsets {-8.0 -4.0 0.0 4.0 8.0}

foreach supply {VDD VSS} {
  set columns {}
  foreach wire [[$block findNet $supply] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend columns [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  if {![llength $columns]} {
    error "bump_sources: no M9 strap on $supply"
  }

  set points {}
  foreach x [lsort -real -unique $columns] {
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$first_row + $row * $pitch}]
      foreach offset $pad_offsets {
        lappend points [format {["M9", %.2f, %.2f]} $x [expr {$y + $offset}]]
      }
    }
  }

  puts "sources.$supply = \["
  for {set index 0} {$index < [llength $points]} {incr index 5} {
    set line [join [lrange $points $index [expr {$index + 4}]] ", "]
    if {$index + 5 < [llength $points]} {
      append line ","
    }
    puts "  $line"
  }
  puts "\]"
}
