# ============================================================================
# top_pdn.tcl: rails, M7 straps over the banks, M8 and M9 mesh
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

# Rails and M5/M6 straps as in the bank serve the spine and the ends. The
# M7 straps cross the whole die, and the M8/M9 mesh has one strap of each
# supply under every 50 um bump column and row. The M9 straps are the pins
# that the bumps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 12.5

# Stock via arrays above M6 break the kit's cut spacing: V6 and V7 want
# 45 nm between 32 nm cuts, and V8 wants 57 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The banks' supply pins are their M6 straps, joined by the M7 straps.
set bank_cells {}
foreach inst [macro_insts] {
  lappend bank_cells [[$inst getMaster] getName]
}

define_pdn_grid -name bank -voltage_domains CORE -macro -cells [lsort -unique $bank_cells] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage 2_4_pdn
