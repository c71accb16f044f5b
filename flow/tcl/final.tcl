# ============================================================================
# final.tcl: final database, netlist, parasitics and reports
# ============================================================================

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/tcl/load.tcl

open_stage 6_1_fill
source flow/tcl/routing.tcl

# Unrouted nets
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "final: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}

# Open cell inputs
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  error "final: [llength $open] cell inputs are open, such as [lrange $open 0 4]"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each buffer of the top's clock trunk shares its name with its output net
# (flow/tcl/top_cts.tcl), which a Verilog module does not allow, so such a
# net takes a suffix before any view is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "final: net $name shares its name with an instance and cannot take the suffix _net"
    }
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances of the same name"

# Extraction drops the router's patches, so the layout is written first.
save_stage 6_final
write_def $build/6_final.def

set physical_cells {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend physical_cells TAPCELL_ASAP7_75t_[vt_tag $vt] FILLER_ASAP7_75t_[vt_tag $vt] \
    FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
write_verilog -remove_cells $physical_cells $build/6_final.v

# One extraction serves the three corners' files. Each timed corner then
# reads its file, since the extraction annotates only one of them.
extract_routed
foreach spef_corner {slow typical fast} {
  write_spef $build/6_final_$spef_corner.spef
}
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/6_final_$timing_corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set timing [report_file final_timing.rpt]
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_clock_skew >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
