# ============================================================================
# cell_swap_test.tcl: the ECO stage's test of a threshold swap
# ============================================================================

# The ECO stage keeps the wires of a cell that was only swapped for a cell
# of the same shapes (flow/tcl/cell_swap.tcl). This test places one
# inverter in an empty block and checks the test both ways: a swap for its
# LVT twin keeps the wires, while a larger drive, a move or a flip does not.
# It then copies two wires, removes them, and gives back only the one whose
# net is not named dirty.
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

# Wire copies: a net's wire survives its removal through a copy, a net
# named dirty stays without one, and no scratch net is left.
proc wire_of {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set code {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}
proc route {net x0 x1 y} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[[ord::get_db] getTech] findLayer M2] ROUTED
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
  $encoder end
}
set kept  [odb::dbNet_create $block kept]
set dirty [odb::dbNet_create $block dirty]
route $kept 1000 5000 1188
route $dirty 1000 3000 1404
set kept_before [wire_of $kept]
set copies [copy_wires $block]
odb::dbWire_destroy [$kept getWire]
odb::dbWire_destroy [$dirty getWire]
set restored [restore_wires $block $copies [dict create dirty 1]]
set scratch 0
foreach net [$block getNets] {
  if {[is_wire_copy $net]} {
    incr scratch
  }
}
foreach {title got expected} [list \
    "copied wires" [dict size $copies] 2 \
    "wires given back" $restored 1 \
    "kept net's wire" [wire_of $kept] $kept_before \
    "dirty net's wire" [wire_of $dirty] none \
    "scratch nets left" $scratch 0] {
  if {$got ne $expected} {
    puts "cell_swap_test: FAIL $title: $got, expected $expected"
    incr failures
  } else {
    puts "cell_swap_test: pass $title ($got)"
  }
}

if {$failures > 0} {
  puts "cell_swap_test: $failures failures"
  exit 1
}
puts "cell_swap_test: all passed"
