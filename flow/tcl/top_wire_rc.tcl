# ============================================================================
# top_wire_rc.tcl: the top's wire capacitance for estimates
# ============================================================================

# The platform's layer values come from its correlation on small blocks.
# On the top they read far less capacitance than the extraction of the
# routed level: over the 1,260 nets of the 300 worst routed paths of run
# top-route-32, the extracted wire capacitance was 1.59 times the placement
# estimate (1.36 at the median net, 1.60 over the nets above 5 fF), and
# setup read -134.7 ps routed where the estimates of the same paths read
# about 0 and the global routes -1.0 ps. The slews and capacitances that
# sign-off limits follow the routed wires, so the electrical repairs of the
# clock stage and of the global routing stage see each layer's capacitance,
# and the signal wire's, 1.5 times the platform's value. Resistance stays as
# the platform gives it.
#
# The timing repairs keep the platform's values. With 1.5 times for the
# clock stage's setup repair as well, the repair started at -379.7 ps on
# 2,964 endpoints and printed no further row in 61 minutes (run
# top-cts-20); with 1.25 times, at -271.0 ps on 2,344 endpoints, likewise
# (run top-cts-21). Both were stopped. The estimate's setup gap stays open
# (review finding G16).
#
# Sourced by the top's clock and global routing stages, which call
# scale_wire_capacitance with the scale before their electrical repairs and
# with 1.0 after them. The
# clock wire's own value, set on M5 by the clock stage, is left as it is.
set top_wire_cap_scale 1.5

proc scale_wire_capacitance {scale} {
  set channel [open $::platform/setRC.tcl]
  set text [read $channel]
  close $channel
  set layers 0
  set signal 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
           $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      incr layers
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
                 $line -> resistance capacitance]} {
      set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      incr signal
    }
  }
  if {$layers < 7 || $signal != 1} {
    error "top_wire_rc: $::platform/setRC.tcl gave $layers layer values and $signal signal wire values,\
      where 7 and 1 are expected"
  }
  puts "top_wire_rc: capacitance of $layers layers and of the signal wire times $scale"
}
