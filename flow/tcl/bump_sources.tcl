# ============================================================================
# bump_sources.tcl: power.sources table of the top's bumps
# ============================================================================

# Writes the [power] sources of signoff/ftq_top.toml from the top's grid to
# reports/bump_sources.toml of the top's build folder.
# A bump stands over each pair of M9 straps and each pair of M8 straps, on a
# 50 um grid, with VDD and VSS alternating along rows and columns. Its pad
# lands on 16 um of the M9 strap of its own supply, which the analysis sees
# as five feed points 4 um apart.
source flow/tcl/load.tcl
source flow/tcl/measure.tcl

read_db $build/2_4_pdn.odb

set block [ord::get_db_block]

# Strap centres of one layer, as {centre supply} sorted across the straps
proc strap_centres {block layer} {
  set straps {}
  foreach supply {VDD VSS} {
    foreach wire [[$block findNet $supply] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$layer eq "M9"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend straps [list [dbu_to_um $centre] $supply]
      }
    }
  }
  return [lsort -real -index 0 -unique $straps]
}

# Pairs of straps of the two supplies, 8 um apart, as {centre VDD VSS}
proc strap_pairs {block layer} {
  set straps [strap_centres $block $layer]
  if {[llength $straps] % 2} {
    error "bump_sources: $layer has [llength $straps] straps, not pairs"
  }
  set pairs {}
  foreach {first second} $straps {
    lassign $first  first_at  first_supply
    lassign $second second_at second_supply
    if {$first_supply eq $second_supply || $second_at - $first_at > 10.0} {
      error "bump_sources: $layer straps at $first_at and $second_at are not a VDD and VSS pair"
    }
    set at([set first_supply])  $first_at
    set at([set second_supply]) $second_at
    lappend pairs [list [expr {($first_at + $second_at) / 2}] $at(VDD) $at(VSS)]
  }
  return $pairs
}

set columns [strap_pairs $block M9]
set rows    [strap_pairs $block M8]
foreach {axis lines} [list column $columns row $rows] {
  for {set index 1} {$index < [llength $lines]} {incr index} {
    set step [expr {[lindex $lines $index 0] - [lindex $lines [expr {$index - 1}] 0]}]
    if {abs($step - 50.0) > 0.01} {
      error "bump_sources: bump ${axis}s $step um apart"
    }
  }
}

set pad_offsets {-8.0 -4.0 0.0 4.0 8.0}
set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set supply [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x      [lindex $columns $column [expr {$supply eq "VDD" ? 1 : 2}]]
    set y      [lindex $rows $row 0]
    set bump   {}
    foreach offset $pad_offsets {
      lappend bump [format {["M9", %.2f, %.2f]} $x [expr {$y + $offset}]]
    }
    lappend points($supply) [join $bump ", "]
  }
}

set table [open [report_file bump_sources.toml] w]
foreach supply {VDD VSS} {
  puts $table "sources.$supply = \["
  puts $table "  [join $points($supply) ",\n  "]"
  puts $table "\]"
}
close $table
puts "bump_sources: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS bumps in [report_file bump_sources.toml]"
