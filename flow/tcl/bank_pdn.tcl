# ============================================================================
# bank_pdn.tcl: rails, M5 and M6 straps, supply pins on M6
# ============================================================================

source flow/tcl/load.tcl
source flow/tcl/measure.tcl

open_stage 2_3_pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps are the supply pins that the top's M7 straps join.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs' M4 supply bars run east to west, and the M5 straps cross them.
# The 64x28 is 6 um tall, so only its own eight bars carry its current, and
# at the core pitch three straps reached them (0.99% of static drop in run
# bank-route-1, against the bank's 0.6%). It gets wide M5 straps of its own
# at 1.08 um, joined to the M6 straps above. On the placed bank with the two
# SRAMs' sign-off power alone, that took the drop from 1.07% to 0.34%.
define_pdn_grid -name data -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid data -layers {M4 M5}

define_pdn_grid -name predecode -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid predecode -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_connect -grid predecode -layers {M4 M5}
add_pdn_connect -grid predecode -layers {M5 M6}

pdngen

save_stage 2_4_pdn
