# ============================================================================
# load.tcl: views, timing and stage files for every stage
# ============================================================================

set_thread_count 4

set level    $::env(LEVEL)
set build_root build
if {[info exists ::env(BUILD)]} {
  set build_root $::env(BUILD)
}
set build    $build_root/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set srams    {fakeram7_64x256 fakeram7_64x28}

suppress_message STA 1212

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc vt_tag {vt} {
  return [string range $vt 0 end-2]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}
if {$level eq "ftq_top"} {
  read_lef $build_root/ftq_bank/ftq_bank.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Stages up to placement time the slow corner, and the other corners serve
# the bank's views. A back-end stage sets timing_corners {slow fast} before
# it sources this file, so that hold is repaired at the fast corner.
set corner slow
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}

proc read_corner_liberty {corner args} {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  set lib $::platform/lib/NLDM
  foreach vt $::env(ASAP7_USE_VT) {
    read_liberty {*}$args $lib/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$args $lib/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty {*}$args $lib/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$args $lib/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$args $lib/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  foreach sram $::srams {
    read_liberty {*}$args $lib/$sram.lib
  }
  if {$::level eq "ftq_top"} {
    read_liberty {*}$args $::build_root/ftq_bank/ftq_bank_$corner.lib
  }
}

# The FF views of a few cells carry arcs that the SS views lack, and the
# SRAM views serve both corners, which the reader warns about on each cell.
if {[info exists timing_corners]} {
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$timing_corners
  foreach timing_corner $timing_corners {
    read_corner_liberty $timing_corner -corner $timing_corner
  }
} else {
  read_corner_liberty $corner
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------

# The resizer keeps to the cells that synthesis may use.
proc open_stage {name {mode func}} {
  read_db $::build/$name.odb
  read_sdc constraints/$::level\_$mode.sdc
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

proc report_file {name} {
  file mkdir $::build/reports
  return $::build/reports/$name
}
