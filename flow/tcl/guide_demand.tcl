# ============================================================================
# guide_demand.tcl: route guides per 5.4 um bin and layer, for
# flow/guide_demand.py
# ============================================================================
#
# Usage: DB=database OUT=file.csv LEVEL=... openroad -exit flow/tcl/guide_demand.tcl
source flow/tcl/load.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set bin   [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
array set count {}
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box   [$guide getBox]
    set layer [[$guide getLayer] getName]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= ([$box xMax] - 1) / $bin} {incr column} {
      for {set row [expr {[$box yMin] / $bin}]} {$row <= ([$box yMax] - 1) / $bin} {incr row} {
        incr count($layer,$column,$row)
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  error "guide_demand: $::env(DB) holds no route guides"
}
set channel [open $::env(OUT) w]
foreach key [lsort [array names count]] {
  puts $channel "$key,$count($key)"
}
close $channel
puts "guide_demand: $guides guides written to $::env(OUT)"
