# ============================================================================
# ftq_top.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/ftq_top.limits.toml"
design  = "designs/ftq_top.json"

# Checks on an earlier database: -D layout=3_3_place_detail. A build
# folder elsewhere: -D build=/path/to/folder. The bank's early views from
# its placement, for the early checks: -D views=build/ftq_bank/early
[vars]
layout = "6_final"
build  = "build"
views  = "build/ftq_bank"

[files]
synth = "$build/ftq_top/1_synth.v"
odb   = "$build/ftq_top/$layout.odb"
def   = "$build/ftq_top/$layout.def"
gds   = "$build/ftq_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ftq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ftq_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ftq_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ftq_top_mbist.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bumps stand on a 50 um grid over the outline, VDD and VSS alternating,
# each on the middle of an M9 strap of its supply, in rows 50 um apart and
# centred on the die. A bump's pad lands on 16 um of its strap, which the
# analysis sees as five feed points 4 um apart. The table below is generated
# by flow/tcl/bump_sources.tcl from the top's grid (stage 2_4_pdn) and must be
# generated again when the top outline changes.
[power]
sources.VDD = [
  ["M9", 38.58, 5.69], ["M9", 38.58, 9.69], ["M9", 38.58, 13.69], ["M9", 38.58, 17.69], ["M9", 38.58, 21.69],
  ["M9", 38.58, 55.69], ["M9", 38.58, 59.69], ["M9", 38.58, 63.69], ["M9", 38.58, 67.69], ["M9", 38.58, 71.69],
  ["M9", 38.58, 105.69], ["M9", 38.58, 109.69], ["M9", 38.58, 113.69], ["M9", 38.58, 117.69], ["M9", 38.58, 121.69],
  ["M9", 38.58, 155.69], ["M9", 38.58, 159.69], ["M9", 38.58, 163.69], ["M9", 38.58, 167.69], ["M9", 38.58, 171.69],
  ["M9", 88.58, 5.69], ["M9", 88.58, 9.69], ["M9", 88.58, 13.69], ["M9", 88.58, 17.69], ["M9", 88.58, 21.69],
  ["M9", 88.58, 55.69], ["M9", 88.58, 59.69], ["M9", 88.58, 63.69], ["M9", 88.58, 67.69], ["M9", 88.58, 71.69],
  ["M9", 88.58, 105.69], ["M9", 88.58, 109.69], ["M9", 88.58, 113.69], ["M9", 88.58, 117.69], ["M9", 88.58, 121.69],
  ["M9", 88.58, 155.69], ["M9", 88.58, 159.69], ["M9", 88.58, 163.69], ["M9", 88.58, 167.69], ["M9", 88.58, 171.69],
  ["M9", 138.58, 5.69], ["M9", 138.58, 9.69], ["M9", 138.58, 13.69], ["M9", 138.58, 17.69], ["M9", 138.58, 21.69],
  ["M9", 138.58, 55.69], ["M9", 138.58, 59.69], ["M9", 138.58, 63.69], ["M9", 138.58, 67.69], ["M9", 138.58, 71.69],
  ["M9", 138.58, 105.69], ["M9", 138.58, 109.69], ["M9", 138.58, 113.69], ["M9", 138.58, 117.69], ["M9", 138.58, 121.69],
  ["M9", 138.58, 155.69], ["M9", 138.58, 159.69], ["M9", 138.58, 163.69], ["M9", 138.58, 167.69], ["M9", 138.58, 171.69],
  ["M9", 188.58, 5.69], ["M9", 188.58, 9.69], ["M9", 188.58, 13.69], ["M9", 188.58, 17.69], ["M9", 188.58, 21.69],
  ["M9", 188.58, 55.69], ["M9", 188.58, 59.69], ["M9", 188.58, 63.69], ["M9", 188.58, 67.69], ["M9", 188.58, 71.69],
  ["M9", 188.58, 105.69], ["M9", 188.58, 109.69], ["M9", 188.58, 113.69], ["M9", 188.58, 117.69], ["M9", 188.58, 121.69],
  ["M9", 188.58, 155.69], ["M9", 188.58, 159.69], ["M9", 188.58, 163.69], ["M9", 188.58, 167.69], ["M9", 188.58, 171.69],
  ["M9", 238.58, 5.69], ["M9", 238.58, 9.69], ["M9", 238.58, 13.69], ["M9", 238.58, 17.69], ["M9", 238.58, 21.69],
  ["M9", 238.58, 55.69], ["M9", 238.58, 59.69], ["M9", 238.58, 63.69], ["M9", 238.58, 67.69], ["M9", 238.58, 71.69],
  ["M9", 238.58, 105.69], ["M9", 238.58, 109.69], ["M9", 238.58, 113.69], ["M9", 238.58, 117.69], ["M9", 238.58, 121.69],
  ["M9", 238.58, 155.69], ["M9", 238.58, 159.69], ["M9", 238.58, 163.69], ["M9", 238.58, 167.69], ["M9", 238.58, 171.69],
  ["M9", 288.58, 5.69], ["M9", 288.58, 9.69], ["M9", 288.58, 13.69], ["M9", 288.58, 17.69], ["M9", 288.58, 21.69],
  ["M9", 288.58, 55.69], ["M9", 288.58, 59.69], ["M9", 288.58, 63.69], ["M9", 288.58, 67.69], ["M9", 288.58, 71.69],
  ["M9", 288.58, 105.69], ["M9", 288.58, 109.69], ["M9", 288.58, 113.69], ["M9", 288.58, 117.69], ["M9", 288.58, 121.69],
  ["M9", 288.58, 155.69], ["M9", 288.58, 159.69], ["M9", 288.58, 163.69], ["M9", 288.58, 167.69], ["M9", 288.58, 171.69],
  ["M9", 338.58, 5.69], ["M9", 338.58, 9.69], ["M9", 338.58, 13.69], ["M9", 338.58, 17.69], ["M9", 338.58, 21.69],
  ["M9", 338.58, 55.69], ["M9", 338.58, 59.69], ["M9", 338.58, 63.69], ["M9", 338.58, 67.69], ["M9", 338.58, 71.69],
  ["M9", 338.58, 105.69], ["M9", 338.58, 109.69], ["M9", 338.58, 113.69], ["M9", 338.58, 117.69], ["M9", 338.58, 121.69],
  ["M9", 338.58, 155.69], ["M9", 338.58, 159.69], ["M9", 338.58, 163.69], ["M9", 338.58, 167.69], ["M9", 338.58, 171.69],
  ["M9", 388.58, 5.69], ["M9", 388.58, 9.69], ["M9", 388.58, 13.69], ["M9", 388.58, 17.69], ["M9", 388.58, 21.69],
  ["M9", 388.58, 55.69], ["M9", 388.58, 59.69], ["M9", 388.58, 63.69], ["M9", 388.58, 67.69], ["M9", 388.58, 71.69],
  ["M9", 388.58, 105.69], ["M9", 388.58, 109.69], ["M9", 388.58, 113.69], ["M9", 388.58, 117.69], ["M9", 388.58, 121.69],
  ["M9", 388.58, 155.69], ["M9", 388.58, 159.69], ["M9", 388.58, 163.69], ["M9", 388.58, 167.69], ["M9", 388.58, 171.69],
  ["M9", 438.58, 5.69], ["M9", 438.58, 9.69], ["M9", 438.58, 13.69], ["M9", 438.58, 17.69], ["M9", 438.58, 21.69],
  ["M9", 438.58, 55.69], ["M9", 438.58, 59.69], ["M9", 438.58, 63.69], ["M9", 438.58, 67.69], ["M9", 438.58, 71.69],
  ["M9", 438.58, 105.69], ["M9", 438.58, 109.69], ["M9", 438.58, 113.69], ["M9", 438.58, 117.69], ["M9", 438.58, 121.69],
  ["M9", 438.58, 155.69], ["M9", 438.58, 159.69], ["M9", 438.58, 163.69], ["M9", 438.58, 167.69], ["M9", 438.58, 171.69],
  ["M9", 488.58, 5.69], ["M9", 488.58, 9.69], ["M9", 488.58, 13.69], ["M9", 488.58, 17.69], ["M9", 488.58, 21.69],
  ["M9", 488.58, 55.69], ["M9", 488.58, 59.69], ["M9", 488.58, 63.69], ["M9", 488.58, 67.69], ["M9", 488.58, 71.69],
  ["M9", 488.58, 105.69], ["M9", 488.58, 109.69], ["M9", 488.58, 113.69], ["M9", 488.58, 117.69], ["M9", 488.58, 121.69],
  ["M9", 488.58, 155.69], ["M9", 488.58, 159.69], ["M9", 488.58, 163.69], ["M9", 488.58, 167.69], ["M9", 488.58, 171.69],
  ["M9", 538.58, 5.69], ["M9", 538.58, 9.69], ["M9", 538.58, 13.69], ["M9", 538.58, 17.69], ["M9", 538.58, 21.69],
  ["M9", 538.58, 55.69], ["M9", 538.58, 59.69], ["M9", 538.58, 63.69], ["M9", 538.58, 67.69], ["M9", 538.58, 71.69],
  ["M9", 538.58, 105.69], ["M9", 538.58, 109.69], ["M9", 538.58, 113.69], ["M9", 538.58, 117.69], ["M9", 538.58, 121.69],
  ["M9", 538.58, 155.69], ["M9", 538.58, 159.69], ["M9", 538.58, 163.69], ["M9", 538.58, 167.69], ["M9", 538.58, 171.69],
  ["M9", 588.58, 5.69], ["M9", 588.58, 9.69], ["M9", 588.58, 13.69], ["M9", 588.58, 17.69], ["M9", 588.58, 21.69],
  ["M9", 588.58, 55.69], ["M9", 588.58, 59.69], ["M9", 588.58, 63.69], ["M9", 588.58, 67.69], ["M9", 588.58, 71.69],
  ["M9", 588.58, 105.69], ["M9", 588.58, 109.69], ["M9", 588.58, 113.69], ["M9", 588.58, 117.69], ["M9", 588.58, 121.69],
  ["M9", 588.58, 155.69], ["M9", 588.58, 159.69], ["M9", 588.58, 163.69], ["M9", 588.58, 167.69], ["M9", 588.58, 171.69],
  ["M9", 638.58, 5.69], ["M9", 638.58, 9.69], ["M9", 638.58, 13.69], ["M9", 638.58, 17.69], ["M9", 638.58, 21.69],
  ["M9", 638.58, 55.69], ["M9", 638.58, 59.69], ["M9", 638.58, 63.69], ["M9", 638.58, 67.69], ["M9", 638.58, 71.69],
  ["M9", 638.58, 105.69], ["M9", 638.58, 109.69], ["M9", 638.58, 113.69], ["M9", 638.58, 117.69], ["M9", 638.58, 121.69],
  ["M9", 638.58, 155.69], ["M9", 638.58, 159.69], ["M9", 638.58, 163.69], ["M9", 638.58, 167.69], ["M9", 638.58, 171.69],
  ["M9", 688.58, 5.69], ["M9", 688.58, 9.69], ["M9", 688.58, 13.69], ["M9", 688.58, 17.69], ["M9", 688.58, 21.69],
  ["M9", 688.58, 55.69], ["M9", 688.58, 59.69], ["M9", 688.58, 63.69], ["M9", 688.58, 67.69], ["M9", 688.58, 71.69],
  ["M9", 688.58, 105.69], ["M9", 688.58, 109.69], ["M9", 688.58, 113.69], ["M9", 688.58, 117.69], ["M9", 688.58, 121.69],
  ["M9", 688.58, 155.69], ["M9", 688.58, 159.69], ["M9", 688.58, 163.69], ["M9", 688.58, 167.69], ["M9", 688.58, 171.69],
  ["M9", 738.58, 5.69], ["M9", 738.58, 9.69], ["M9", 738.58, 13.69], ["M9", 738.58, 17.69], ["M9", 738.58, 21.69],
  ["M9", 738.58, 55.69], ["M9", 738.58, 59.69], ["M9", 738.58, 63.69], ["M9", 738.58, 67.69], ["M9", 738.58, 71.69],
  ["M9", 738.58, 105.69], ["M9", 738.58, 109.69], ["M9", 738.58, 113.69], ["M9", 738.58, 117.69], ["M9", 738.58, 121.69],
  ["M9", 738.58, 155.69], ["M9", 738.58, 159.69], ["M9", 738.58, 163.69], ["M9", 738.58, 167.69], ["M9", 738.58, 171.69],
  ["M9", 788.58, 5.69], ["M9", 788.58, 9.69], ["M9", 788.58, 13.69], ["M9", 788.58, 17.69], ["M9", 788.58, 21.69],
  ["M9", 788.58, 55.69], ["M9", 788.58, 59.69], ["M9", 788.58, 63.69], ["M9", 788.58, 67.69], ["M9", 788.58, 71.69],
  ["M9", 788.58, 105.69], ["M9", 788.58, 109.69], ["M9", 788.58, 113.69], ["M9", 788.58, 117.69], ["M9", 788.58, 121.69],
  ["M9", 788.58, 155.69], ["M9", 788.58, 159.69], ["M9", 788.58, 163.69], ["M9", 788.58, 167.69], ["M9", 788.58, 171.69],
  ["M9", 838.58, 5.69], ["M9", 838.58, 9.69], ["M9", 838.58, 13.69], ["M9", 838.58, 17.69], ["M9", 838.58, 21.69],
  ["M9", 838.58, 55.69], ["M9", 838.58, 59.69], ["M9", 838.58, 63.69], ["M9", 838.58, 67.69], ["M9", 838.58, 71.69],
  ["M9", 838.58, 105.69], ["M9", 838.58, 109.69], ["M9", 838.58, 113.69], ["M9", 838.58, 117.69], ["M9", 838.58, 121.69],
  ["M9", 838.58, 155.69], ["M9", 838.58, 159.69], ["M9", 838.58, 163.69], ["M9", 838.58, 167.69], ["M9", 838.58, 171.69],
  ["M9", 888.58, 5.69], ["M9", 888.58, 9.69], ["M9", 888.58, 13.69], ["M9", 888.58, 17.69], ["M9", 888.58, 21.69],
  ["M9", 888.58, 55.69], ["M9", 888.58, 59.69], ["M9", 888.58, 63.69], ["M9", 888.58, 67.69], ["M9", 888.58, 71.69],
  ["M9", 888.58, 105.69], ["M9", 888.58, 109.69], ["M9", 888.58, 113.69], ["M9", 888.58, 117.69], ["M9", 888.58, 121.69],
  ["M9", 888.58, 155.69], ["M9", 888.58, 159.69], ["M9", 888.58, 163.69], ["M9", 888.58, 167.69], ["M9", 888.58, 171.69],
  ["M9", 938.58, 5.69], ["M9", 938.58, 9.69], ["M9", 938.58, 13.69], ["M9", 938.58, 17.69], ["M9", 938.58, 21.69],
  ["M9", 938.58, 55.69], ["M9", 938.58, 59.69], ["M9", 938.58, 63.69], ["M9", 938.58, 67.69], ["M9", 938.58, 71.69],
  ["M9", 938.58, 105.69], ["M9", 938.58, 109.69], ["M9", 938.58, 113.69], ["M9", 938.58, 117.69], ["M9", 938.58, 121.69],
  ["M9", 938.58, 155.69], ["M9", 938.58, 159.69], ["M9", 938.58, 163.69], ["M9", 938.58, 167.69], ["M9", 938.58, 171.69],
  ["M9", 988.58, 5.69], ["M9", 988.58, 9.69], ["M9", 988.58, 13.69], ["M9", 988.58, 17.69], ["M9", 988.58, 21.69],
  ["M9", 988.58, 55.69], ["M9", 988.58, 59.69], ["M9", 988.58, 63.69], ["M9", 988.58, 67.69], ["M9", 988.58, 71.69],
  ["M9", 988.58, 105.69], ["M9", 988.58, 109.69], ["M9", 988.58, 113.69], ["M9", 988.58, 117.69], ["M9", 988.58, 121.69],
  ["M9", 988.58, 155.69], ["M9", 988.58, 159.69], ["M9", 988.58, 163.69], ["M9", 988.58, 167.69], ["M9", 988.58, 171.69],
  ["M9", 1038.58, 5.69], ["M9", 1038.58, 9.69], ["M9", 1038.58, 13.69], ["M9", 1038.58, 17.69], ["M9", 1038.58, 21.69],
  ["M9", 1038.58, 55.69], ["M9", 1038.58, 59.69], ["M9", 1038.58, 63.69], ["M9", 1038.58, 67.69], ["M9", 1038.58, 71.69],
  ["M9", 1038.58, 105.69], ["M9", 1038.58, 109.69], ["M9", 1038.58, 113.69], ["M9", 1038.58, 117.69], ["M9", 1038.58, 121.69],
  ["M9", 1038.58, 155.69], ["M9", 1038.58, 159.69], ["M9", 1038.58, 163.69], ["M9", 1038.58, 167.69], ["M9", 1038.58, 171.69]
]
sources.VSS = [
  ["M9", 13.58, 5.69], ["M9", 13.58, 9.69], ["M9", 13.58, 13.69], ["M9", 13.58, 17.69], ["M9", 13.58, 21.69],
  ["M9", 13.58, 55.69], ["M9", 13.58, 59.69], ["M9", 13.58, 63.69], ["M9", 13.58, 67.69], ["M9", 13.58, 71.69],
  ["M9", 13.58, 105.69], ["M9", 13.58, 109.69], ["M9", 13.58, 113.69], ["M9", 13.58, 117.69], ["M9", 13.58, 121.69],
  ["M9", 13.58, 155.69], ["M9", 13.58, 159.69], ["M9", 13.58, 163.69], ["M9", 13.58, 167.69], ["M9", 13.58, 171.69],
  ["M9", 63.58, 5.69], ["M9", 63.58, 9.69], ["M9", 63.58, 13.69], ["M9", 63.58, 17.69], ["M9", 63.58, 21.69],
  ["M9", 63.58, 55.69], ["M9", 63.58, 59.69], ["M9", 63.58, 63.69], ["M9", 63.58, 67.69], ["M9", 63.58, 71.69],
  ["M9", 63.58, 105.69], ["M9", 63.58, 109.69], ["M9", 63.58, 113.69], ["M9", 63.58, 117.69], ["M9", 63.58, 121.69],
  ["M9", 63.58, 155.69], ["M9", 63.58, 159.69], ["M9", 63.58, 163.69], ["M9", 63.58, 167.69], ["M9", 63.58, 171.69],
  ["M9", 113.58, 5.69], ["M9", 113.58, 9.69], ["M9", 113.58, 13.69], ["M9", 113.58, 17.69], ["M9", 113.58, 21.69],
  ["M9", 113.58, 55.69], ["M9", 113.58, 59.69], ["M9", 113.58, 63.69], ["M9", 113.58, 67.69], ["M9", 113.58, 71.69],
  ["M9", 113.58, 105.69], ["M9", 113.58, 109.69], ["M9", 113.58, 113.69], ["M9", 113.58, 117.69], ["M9", 113.58, 121.69],
  ["M9", 113.58, 155.69], ["M9", 113.58, 159.69], ["M9", 113.58, 163.69], ["M9", 113.58, 167.69], ["M9", 113.58, 171.69],
  ["M9", 163.58, 5.69], ["M9", 163.58, 9.69], ["M9", 163.58, 13.69], ["M9", 163.58, 17.69], ["M9", 163.58, 21.69],
  ["M9", 163.58, 55.69], ["M9", 163.58, 59.69], ["M9", 163.58, 63.69], ["M9", 163.58, 67.69], ["M9", 163.58, 71.69],
  ["M9", 163.58, 105.69], ["M9", 163.58, 109.69], ["M9", 163.58, 113.69], ["M9", 163.58, 117.69], ["M9", 163.58, 121.69],
  ["M9", 163.58, 155.69], ["M9", 163.58, 159.69], ["M9", 163.58, 163.69], ["M9", 163.58, 167.69], ["M9", 163.58, 171.69],
  ["M9", 213.58, 5.69], ["M9", 213.58, 9.69], ["M9", 213.58, 13.69], ["M9", 213.58, 17.69], ["M9", 213.58, 21.69],
  ["M9", 213.58, 55.69], ["M9", 213.58, 59.69], ["M9", 213.58, 63.69], ["M9", 213.58, 67.69], ["M9", 213.58, 71.69],
  ["M9", 213.58, 105.69], ["M9", 213.58, 109.69], ["M9", 213.58, 113.69], ["M9", 213.58, 117.69], ["M9", 213.58, 121.69],
  ["M9", 213.58, 155.69], ["M9", 213.58, 159.69], ["M9", 213.58, 163.69], ["M9", 213.58, 167.69], ["M9", 213.58, 171.69],
  ["M9", 263.58, 5.69], ["M9", 263.58, 9.69], ["M9", 263.58, 13.69], ["M9", 263.58, 17.69], ["M9", 263.58, 21.69],
  ["M9", 263.58, 55.69], ["M9", 263.58, 59.69], ["M9", 263.58, 63.69], ["M9", 263.58, 67.69], ["M9", 263.58, 71.69],
  ["M9", 263.58, 105.69], ["M9", 263.58, 109.69], ["M9", 263.58, 113.69], ["M9", 263.58, 117.69], ["M9", 263.58, 121.69],
  ["M9", 263.58, 155.69], ["M9", 263.58, 159.69], ["M9", 263.58, 163.69], ["M9", 263.58, 167.69], ["M9", 263.58, 171.69],
  ["M9", 313.58, 5.69], ["M9", 313.58, 9.69], ["M9", 313.58, 13.69], ["M9", 313.58, 17.69], ["M9", 313.58, 21.69],
  ["M9", 313.58, 55.69], ["M9", 313.58, 59.69], ["M9", 313.58, 63.69], ["M9", 313.58, 67.69], ["M9", 313.58, 71.69],
  ["M9", 313.58, 105.69], ["M9", 313.58, 109.69], ["M9", 313.58, 113.69], ["M9", 313.58, 117.69], ["M9", 313.58, 121.69],
  ["M9", 313.58, 155.69], ["M9", 313.58, 159.69], ["M9", 313.58, 163.69], ["M9", 313.58, 167.69], ["M9", 313.58, 171.69],
  ["M9", 363.58, 5.69], ["M9", 363.58, 9.69], ["M9", 363.58, 13.69], ["M9", 363.58, 17.69], ["M9", 363.58, 21.69],
  ["M9", 363.58, 55.69], ["M9", 363.58, 59.69], ["M9", 363.58, 63.69], ["M9", 363.58, 67.69], ["M9", 363.58, 71.69],
  ["M9", 363.58, 105.69], ["M9", 363.58, 109.69], ["M9", 363.58, 113.69], ["M9", 363.58, 117.69], ["M9", 363.58, 121.69],
  ["M9", 363.58, 155.69], ["M9", 363.58, 159.69], ["M9", 363.58, 163.69], ["M9", 363.58, 167.69], ["M9", 363.58, 171.69],
  ["M9", 413.58, 5.69], ["M9", 413.58, 9.69], ["M9", 413.58, 13.69], ["M9", 413.58, 17.69], ["M9", 413.58, 21.69],
  ["M9", 413.58, 55.69], ["M9", 413.58, 59.69], ["M9", 413.58, 63.69], ["M9", 413.58, 67.69], ["M9", 413.58, 71.69],
  ["M9", 413.58, 105.69], ["M9", 413.58, 109.69], ["M9", 413.58, 113.69], ["M9", 413.58, 117.69], ["M9", 413.58, 121.69],
  ["M9", 413.58, 155.69], ["M9", 413.58, 159.69], ["M9", 413.58, 163.69], ["M9", 413.58, 167.69], ["M9", 413.58, 171.69],
  ["M9", 463.58, 5.69], ["M9", 463.58, 9.69], ["M9", 463.58, 13.69], ["M9", 463.58, 17.69], ["M9", 463.58, 21.69],
  ["M9", 463.58, 55.69], ["M9", 463.58, 59.69], ["M9", 463.58, 63.69], ["M9", 463.58, 67.69], ["M9", 463.58, 71.69],
  ["M9", 463.58, 105.69], ["M9", 463.58, 109.69], ["M9", 463.58, 113.69], ["M9", 463.58, 117.69], ["M9", 463.58, 121.69],
  ["M9", 463.58, 155.69], ["M9", 463.58, 159.69], ["M9", 463.58, 163.69], ["M9", 463.58, 167.69], ["M9", 463.58, 171.69],
  ["M9", 513.58, 5.69], ["M9", 513.58, 9.69], ["M9", 513.58, 13.69], ["M9", 513.58, 17.69], ["M9", 513.58, 21.69],
  ["M9", 513.58, 55.69], ["M9", 513.58, 59.69], ["M9", 513.58, 63.69], ["M9", 513.58, 67.69], ["M9", 513.58, 71.69],
  ["M9", 513.58, 105.69], ["M9", 513.58, 109.69], ["M9", 513.58, 113.69], ["M9", 513.58, 117.69], ["M9", 513.58, 121.69],
  ["M9", 513.58, 155.69], ["M9", 513.58, 159.69], ["M9", 513.58, 163.69], ["M9", 513.58, 167.69], ["M9", 513.58, 171.69],
  ["M9", 563.58, 5.69], ["M9", 563.58, 9.69], ["M9", 563.58, 13.69], ["M9", 563.58, 17.69], ["M9", 563.58, 21.69],
  ["M9", 563.58, 55.69], ["M9", 563.58, 59.69], ["M9", 563.58, 63.69], ["M9", 563.58, 67.69], ["M9", 563.58, 71.69],
  ["M9", 563.58, 105.69], ["M9", 563.58, 109.69], ["M9", 563.58, 113.69], ["M9", 563.58, 117.69], ["M9", 563.58, 121.69],
  ["M9", 563.58, 155.69], ["M9", 563.58, 159.69], ["M9", 563.58, 163.69], ["M9", 563.58, 167.69], ["M9", 563.58, 171.69],
  ["M9", 613.58, 5.69], ["M9", 613.58, 9.69], ["M9", 613.58, 13.69], ["M9", 613.58, 17.69], ["M9", 613.58, 21.69],
  ["M9", 613.58, 55.69], ["M9", 613.58, 59.69], ["M9", 613.58, 63.69], ["M9", 613.58, 67.69], ["M9", 613.58, 71.69],
  ["M9", 613.58, 105.69], ["M9", 613.58, 109.69], ["M9", 613.58, 113.69], ["M9", 613.58, 117.69], ["M9", 613.58, 121.69],
  ["M9", 613.58, 155.69], ["M9", 613.58, 159.69], ["M9", 613.58, 163.69], ["M9", 613.58, 167.69], ["M9", 613.58, 171.69],
  ["M9", 663.58, 5.69], ["M9", 663.58, 9.69], ["M9", 663.58, 13.69], ["M9", 663.58, 17.69], ["M9", 663.58, 21.69],
  ["M9", 663.58, 55.69], ["M9", 663.58, 59.69], ["M9", 663.58, 63.69], ["M9", 663.58, 67.69], ["M9", 663.58, 71.69],
  ["M9", 663.58, 105.69], ["M9", 663.58, 109.69], ["M9", 663.58, 113.69], ["M9", 663.58, 117.69], ["M9", 663.58, 121.69],
  ["M9", 663.58, 155.69], ["M9", 663.58, 159.69], ["M9", 663.58, 163.69], ["M9", 663.58, 167.69], ["M9", 663.58, 171.69],
  ["M9", 713.58, 5.69], ["M9", 713.58, 9.69], ["M9", 713.58, 13.69], ["M9", 713.58, 17.69], ["M9", 713.58, 21.69],
  ["M9", 713.58, 55.69], ["M9", 713.58, 59.69], ["M9", 713.58, 63.69], ["M9", 713.58, 67.69], ["M9", 713.58, 71.69],
  ["M9", 713.58, 105.69], ["M9", 713.58, 109.69], ["M9", 713.58, 113.69], ["M9", 713.58, 117.69], ["M9", 713.58, 121.69],
  ["M9", 713.58, 155.69], ["M9", 713.58, 159.69], ["M9", 713.58, 163.69], ["M9", 713.58, 167.69], ["M9", 713.58, 171.69],
  ["M9", 763.58, 5.69], ["M9", 763.58, 9.69], ["M9", 763.58, 13.69], ["M9", 763.58, 17.69], ["M9", 763.58, 21.69],
  ["M9", 763.58, 55.69], ["M9", 763.58, 59.69], ["M9", 763.58, 63.69], ["M9", 763.58, 67.69], ["M9", 763.58, 71.69],
  ["M9", 763.58, 105.69], ["M9", 763.58, 109.69], ["M9", 763.58, 113.69], ["M9", 763.58, 117.69], ["M9", 763.58, 121.69],
  ["M9", 763.58, 155.69], ["M9", 763.58, 159.69], ["M9", 763.58, 163.69], ["M9", 763.58, 167.69], ["M9", 763.58, 171.69],
  ["M9", 813.58, 5.69], ["M9", 813.58, 9.69], ["M9", 813.58, 13.69], ["M9", 813.58, 17.69], ["M9", 813.58, 21.69],
  ["M9", 813.58, 55.69], ["M9", 813.58, 59.69], ["M9", 813.58, 63.69], ["M9", 813.58, 67.69], ["M9", 813.58, 71.69],
  ["M9", 813.58, 105.69], ["M9", 813.58, 109.69], ["M9", 813.58, 113.69], ["M9", 813.58, 117.69], ["M9", 813.58, 121.69],
  ["M9", 813.58, 155.69], ["M9", 813.58, 159.69], ["M9", 813.58, 163.69], ["M9", 813.58, 167.69], ["M9", 813.58, 171.69],
  ["M9", 863.58, 5.69], ["M9", 863.58, 9.69], ["M9", 863.58, 13.69], ["M9", 863.58, 17.69], ["M9", 863.58, 21.69],
  ["M9", 863.58, 55.69], ["M9", 863.58, 59.69], ["M9", 863.58, 63.69], ["M9", 863.58, 67.69], ["M9", 863.58, 71.69],
  ["M9", 863.58, 105.69], ["M9", 863.58, 109.69], ["M9", 863.58, 113.69], ["M9", 863.58, 117.69], ["M9", 863.58, 121.69],
  ["M9", 863.58, 155.69], ["M9", 863.58, 159.69], ["M9", 863.58, 163.69], ["M9", 863.58, 167.69], ["M9", 863.58, 171.69],
  ["M9", 913.58, 5.69], ["M9", 913.58, 9.69], ["M9", 913.58, 13.69], ["M9", 913.58, 17.69], ["M9", 913.58, 21.69],
  ["M9", 913.58, 55.69], ["M9", 913.58, 59.69], ["M9", 913.58, 63.69], ["M9", 913.58, 67.69], ["M9", 913.58, 71.69],
  ["M9", 913.58, 105.69], ["M9", 913.58, 109.69], ["M9", 913.58, 113.69], ["M9", 913.58, 117.69], ["M9", 913.58, 121.69],
  ["M9", 913.58, 155.69], ["M9", 913.58, 159.69], ["M9", 913.58, 163.69], ["M9", 913.58, 167.69], ["M9", 913.58, 171.69],
  ["M9", 963.58, 5.69], ["M9", 963.58, 9.69], ["M9", 963.58, 13.69], ["M9", 963.58, 17.69], ["M9", 963.58, 21.69],
  ["M9", 963.58, 55.69], ["M9", 963.58, 59.69], ["M9", 963.58, 63.69], ["M9", 963.58, 67.69], ["M9", 963.58, 71.69],
  ["M9", 963.58, 105.69], ["M9", 963.58, 109.69], ["M9", 963.58, 113.69], ["M9", 963.58, 117.69], ["M9", 963.58, 121.69],
  ["M9", 963.58, 155.69], ["M9", 963.58, 159.69], ["M9", 963.58, 163.69], ["M9", 963.58, 167.69], ["M9", 963.58, 171.69],
  ["M9", 1013.58, 5.69], ["M9", 1013.58, 9.69], ["M9", 1013.58, 13.69], ["M9", 1013.58, 17.69], ["M9", 1013.58, 21.69],
  ["M9", 1013.58, 55.69], ["M9", 1013.58, 59.69], ["M9", 1013.58, 63.69], ["M9", 1013.58, 67.69], ["M9", 1013.58, 71.69],
  ["M9", 1013.58, 105.69], ["M9", 1013.58, 109.69], ["M9", 1013.58, 113.69], ["M9", 1013.58, 117.69], ["M9", 1013.58, 121.69],
  ["M9", 1013.58, 155.69], ["M9", 1013.58, 159.69], ["M9", 1013.58, 163.69], ["M9", 1013.58, 167.69], ["M9", 1013.58, 171.69]
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = "models/fakeram7_64x256.sv"

[[macro]]
name  = "fakeram7_64x28"
model = "models/fakeram7_64x28.sv"

[[macro]]
name = "ftq_bank"
lef  = "$views/ftq_bank.lef"
gds  = "$build/ftq_bank/6_final.gds"
lib  = { slow = "$views/ftq_bank_slow.lib", typical = "$views/ftq_bank_typical.lib", fast = "$views/ftq_bank_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.update_toggle*"]
reason = "the ring's update toggle enters clk through the two flops of u_update_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow*", "bank_ring_enable"]
reason = "the ring word is held for four ring cycles after an update, and the staged copy takes it only on a change of the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_request*"]
reason = "the TAP's MBIST start request enters clk through u_mbist.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.start_acknowledge*"]
reason = "the core's acknowledge of the start request returns to tap_tck through u_tap.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.status_done*"]
reason = "MBIST done enters tap_tck through u_tap.u_done_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.status_pass*"]
reason = "the pass bits are loaded only in the cycle that sets done, and a new start clears done first, so they are held whenever the synchronized done reads 1"

# ----------------------------------------------------------------------------
# Test logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis; the RTL ties scan_out low and wires each scan input straight to its bank, where the chain stage puts a port flop and a lockup latch, so the banks' scan inputs are held and their chains are tested by the scan shift simulation"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "a DLLx1 lockup latch ends each bank chain and stands wherever a chain changes clock branch"
