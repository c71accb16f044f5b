# ============================================================================
# corner_views.tcl: slow and fast Liberty views for the check scripts
# ============================================================================

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set kit_libraries $flow_home/platforms/asap7/lib/NLDM
set kit_rc        $flow_home/platforms/asap7/setRC.tcl
set kit_rcx_rules $flow_home/platforms/asap7/rcx_patterns.rules

set corners      {slow fast}
set corner_tags  {slow SS fast FF}
set sram_masters {fakeram7_64x256 fakeram7_64x28}

# Every threshold voltage is read, because the final netlists may hold SLVT
# cells that the flow's own list leaves out. The SRAMs have one typical view,
# which serves both corners.
proc read_corner_views {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    set tag [dict get $::corner_tags $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $::kit_libraries/asap7sc7p5t_$group
      }
    }
  }
  foreach sram $::sram_masters {
    foreach corner $::corners {
      read_liberty -corner $corner $::kit_libraries/$sram.lib
    }
  }
}
