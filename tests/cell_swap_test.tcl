# ============================================================================
# cell_swap_test.tcl: the ECO stage's test of a threshold swap
# ============================================================================

# The ECO stage keeps the wires of a cell that was only swapped for a cell
# of the same shapes (flow/tcl/cell_swap.tcl). This test places one
# inverter in an empty block and checks the test both ways: a swap for its
# LVT twin keeps the wires, while a larger drive, a move or a flip does not.
# Run: openroad -exit -no_init tests/cell_swap_test.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
source flow/tcl/cell_swap.tcl

set db    [ord::get_db]
set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip cell_swap_test]
set inst  [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] u1]
$inst setLocation 1080 1080
$inst setPlacementStatus PLACED

proc state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set failures 0
proc expect {title expected inst state} {
  set got [swapped_only $state $inst]
  if {$got != $expected} {
    puts "cell_swap_test: FAIL $title: swapped_only gave $got, expected $expected"
    incr ::failures
  } else {
    puts "cell_swap_test: pass $title"
  }
}

set before [state $inst]
expect "unchanged cell" 1 $inst $before

$inst swapMaster [$db findMaster INVx1_ASAP7_75t_L]
expect "LVT twin at the same place" 1 $inst $before

$inst swapMaster [$db findMaster INVx2_ASAP7_75t_R]
expect "larger drive" 0 $inst $before

$inst swapMaster [$db findMaster INVx1_ASAP7_75t_L]
$inst setLocation 1134 1080
expect "twin moved by one site" 0 $inst $before

$inst setLocation 1080 1080
$inst setOrient MX
expect "twin flipped" 0 $inst $before

# Every R and L pair of the libraries in use has the same shapes.
set pairs 0
set unequal {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match *_R $name]} {
      set twin [$db findMaster [string range $name 0 end-1]L]
      if {$twin ne "NULL"} {
        incr pairs
        if {[master_shapes $master] ne [master_shapes $twin]} {
          lappend unequal $name
        }
      }
    }
  }
}
if {$pairs == 0 || [llength $unequal] > 0} {
  puts "cell_swap_test: FAIL $pairs pairs, shapes differ on: $unequal"
  incr failures
} else {
  puts "cell_swap_test: pass $pairs RVT and LVT pairs of equal shapes"
}

if {$failures > 0} {
  puts "cell_swap_test: $failures failures"
  exit 1
}
puts "cell_swap_test: all passed"
