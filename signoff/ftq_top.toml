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
  ["M9", 38.58, 6.23], ["M9", 38.58, 10.23], ["M9", 38.58, 14.23], ["M9", 38.58, 18.23], ["M9", 38.58, 22.23],
  ["M9", 38.58, 56.23], ["M9", 38.58, 60.23], ["M9", 38.58, 64.23], ["M9", 38.58, 68.23], ["M9", 38.58, 72.23],
  ["M9", 38.58, 106.23], ["M9", 38.58, 110.23], ["M9", 38.58, 114.23], ["M9", 38.58, 118.23], ["M9", 38.58, 122.23],
  ["M9", 38.58, 156.24], ["M9", 38.58, 160.24], ["M9", 38.58, 164.24], ["M9", 38.58, 168.24], ["M9", 38.58, 172.24],
  ["M9", 88.58, 6.23], ["M9", 88.58, 10.23], ["M9", 88.58, 14.23], ["M9", 88.58, 18.23], ["M9", 88.58, 22.23],
  ["M9", 88.58, 56.23], ["M9", 88.58, 60.23], ["M9", 88.58, 64.23], ["M9", 88.58, 68.23], ["M9", 88.58, 72.23],
  ["M9", 88.58, 106.23], ["M9", 88.58, 110.23], ["M9", 88.58, 114.23], ["M9", 88.58, 118.23], ["M9", 88.58, 122.23],
  ["M9", 88.58, 156.24], ["M9", 88.58, 160.24], ["M9", 88.58, 164.24], ["M9", 88.58, 168.24], ["M9", 88.58, 172.24],
  ["M9", 138.58, 6.23], ["M9", 138.58, 10.23], ["M9", 138.58, 14.23], ["M9", 138.58, 18.23], ["M9", 138.58, 22.23],
  ["M9", 138.58, 56.23], ["M9", 138.58, 60.23], ["M9", 138.58, 64.23], ["M9", 138.58, 68.23], ["M9", 138.58, 72.23],
  ["M9", 138.58, 106.23], ["M9", 138.58, 110.23], ["M9", 138.58, 114.23], ["M9", 138.58, 118.23], ["M9", 138.58, 122.23],
  ["M9", 138.58, 156.24], ["M9", 138.58, 160.24], ["M9", 138.58, 164.24], ["M9", 138.58, 168.24], ["M9", 138.58, 172.24],
  ["M9", 188.58, 6.23], ["M9", 188.58, 10.23], ["M9", 188.58, 14.23], ["M9", 188.58, 18.23], ["M9", 188.58, 22.23],
  ["M9", 188.58, 56.23], ["M9", 188.58, 60.23], ["M9", 188.58, 64.23], ["M9", 188.58, 68.23], ["M9", 188.58, 72.23],
  ["M9", 188.58, 106.23], ["M9", 188.58, 110.23], ["M9", 188.58, 114.23], ["M9", 188.58, 118.23], ["M9", 188.58, 122.23],
  ["M9", 188.58, 156.24], ["M9", 188.58, 160.24], ["M9", 188.58, 164.24], ["M9", 188.58, 168.24], ["M9", 188.58, 172.24],
  ["M9", 238.58, 6.23], ["M9", 238.58, 10.23], ["M9", 238.58, 14.23], ["M9", 238.58, 18.23], ["M9", 238.58, 22.23],
  ["M9", 238.58, 56.23], ["M9", 238.58, 60.23], ["M9", 238.58, 64.23], ["M9", 238.58, 68.23], ["M9", 238.58, 72.23],
  ["M9", 238.58, 106.23], ["M9", 238.58, 110.23], ["M9", 238.58, 114.23], ["M9", 238.58, 118.23], ["M9", 238.58, 122.23],
  ["M9", 238.58, 156.24], ["M9", 238.58, 160.24], ["M9", 238.58, 164.24], ["M9", 238.58, 168.24], ["M9", 238.58, 172.24],
  ["M9", 288.58, 6.23], ["M9", 288.58, 10.23], ["M9", 288.58, 14.23], ["M9", 288.58, 18.23], ["M9", 288.58, 22.23],
  ["M9", 288.58, 56.23], ["M9", 288.58, 60.23], ["M9", 288.58, 64.23], ["M9", 288.58, 68.23], ["M9", 288.58, 72.23],
  ["M9", 288.58, 106.23], ["M9", 288.58, 110.23], ["M9", 288.58, 114.23], ["M9", 288.58, 118.23], ["M9", 288.58, 122.23],
  ["M9", 288.58, 156.24], ["M9", 288.58, 160.24], ["M9", 288.58, 164.24], ["M9", 288.58, 168.24], ["M9", 288.58, 172.24],
  ["M9", 338.58, 6.23], ["M9", 338.58, 10.23], ["M9", 338.58, 14.23], ["M9", 338.58, 18.23], ["M9", 338.58, 22.23],
  ["M9", 338.58, 56.23], ["M9", 338.58, 60.23], ["M9", 338.58, 64.23], ["M9", 338.58, 68.23], ["M9", 338.58, 72.23],
  ["M9", 338.58, 106.23], ["M9", 338.58, 110.23], ["M9", 338.58, 114.23], ["M9", 338.58, 118.23], ["M9", 338.58, 122.23],
  ["M9", 338.58, 156.24], ["M9", 338.58, 160.24], ["M9", 338.58, 164.24], ["M9", 338.58, 168.24], ["M9", 338.58, 172.24],
  ["M9", 388.58, 6.23], ["M9", 388.58, 10.23], ["M9", 388.58, 14.23], ["M9", 388.58, 18.23], ["M9", 388.58, 22.23],
  ["M9", 388.58, 56.23], ["M9", 388.58, 60.23], ["M9", 388.58, 64.23], ["M9", 388.58, 68.23], ["M9", 388.58, 72.23],
  ["M9", 388.58, 106.23], ["M9", 388.58, 110.23], ["M9", 388.58, 114.23], ["M9", 388.58, 118.23], ["M9", 388.58, 122.23],
  ["M9", 388.58, 156.24], ["M9", 388.58, 160.24], ["M9", 388.58, 164.24], ["M9", 388.58, 168.24], ["M9", 388.58, 172.24],
  ["M9", 438.58, 6.23], ["M9", 438.58, 10.23], ["M9", 438.58, 14.23], ["M9", 438.58, 18.23], ["M9", 438.58, 22.23],
  ["M9", 438.58, 56.23], ["M9", 438.58, 60.23], ["M9", 438.58, 64.23], ["M9", 438.58, 68.23], ["M9", 438.58, 72.23],
  ["M9", 438.58, 106.23], ["M9", 438.58, 110.23], ["M9", 438.58, 114.23], ["M9", 438.58, 118.23], ["M9", 438.58, 122.23],
  ["M9", 438.58, 156.24], ["M9", 438.58, 160.24], ["M9", 438.58, 164.24], ["M9", 438.58, 168.24], ["M9", 438.58, 172.24],
  ["M9", 488.58, 6.23], ["M9", 488.58, 10.23], ["M9", 488.58, 14.23], ["M9", 488.58, 18.23], ["M9", 488.58, 22.23],
  ["M9", 488.58, 56.23], ["M9", 488.58, 60.23], ["M9", 488.58, 64.23], ["M9", 488.58, 68.23], ["M9", 488.58, 72.23],
  ["M9", 488.58, 106.23], ["M9", 488.58, 110.23], ["M9", 488.58, 114.23], ["M9", 488.58, 118.23], ["M9", 488.58, 122.23],
  ["M9", 488.58, 156.24], ["M9", 488.58, 160.24], ["M9", 488.58, 164.24], ["M9", 488.58, 168.24], ["M9", 488.58, 172.24],
  ["M9", 538.58, 6.23], ["M9", 538.58, 10.23], ["M9", 538.58, 14.23], ["M9", 538.58, 18.23], ["M9", 538.58, 22.23],
  ["M9", 538.58, 56.23], ["M9", 538.58, 60.23], ["M9", 538.58, 64.23], ["M9", 538.58, 68.23], ["M9", 538.58, 72.23],
  ["M9", 538.58, 106.23], ["M9", 538.58, 110.23], ["M9", 538.58, 114.23], ["M9", 538.58, 118.23], ["M9", 538.58, 122.23],
  ["M9", 538.58, 156.24], ["M9", 538.58, 160.24], ["M9", 538.58, 164.24], ["M9", 538.58, 168.24], ["M9", 538.58, 172.24],
  ["M9", 588.58, 6.23], ["M9", 588.58, 10.23], ["M9", 588.58, 14.23], ["M9", 588.58, 18.23], ["M9", 588.58, 22.23],
  ["M9", 588.58, 56.23], ["M9", 588.58, 60.23], ["M9", 588.58, 64.23], ["M9", 588.58, 68.23], ["M9", 588.58, 72.23],
  ["M9", 588.58, 106.23], ["M9", 588.58, 110.23], ["M9", 588.58, 114.23], ["M9", 588.58, 118.23], ["M9", 588.58, 122.23],
  ["M9", 588.58, 156.24], ["M9", 588.58, 160.24], ["M9", 588.58, 164.24], ["M9", 588.58, 168.24], ["M9", 588.58, 172.24],
  ["M9", 638.58, 6.23], ["M9", 638.58, 10.23], ["M9", 638.58, 14.23], ["M9", 638.58, 18.23], ["M9", 638.58, 22.23],
  ["M9", 638.58, 56.23], ["M9", 638.58, 60.23], ["M9", 638.58, 64.23], ["M9", 638.58, 68.23], ["M9", 638.58, 72.23],
  ["M9", 638.58, 106.23], ["M9", 638.58, 110.23], ["M9", 638.58, 114.23], ["M9", 638.58, 118.23], ["M9", 638.58, 122.23],
  ["M9", 638.58, 156.24], ["M9", 638.58, 160.24], ["M9", 638.58, 164.24], ["M9", 638.58, 168.24], ["M9", 638.58, 172.24],
  ["M9", 688.58, 6.23], ["M9", 688.58, 10.23], ["M9", 688.58, 14.23], ["M9", 688.58, 18.23], ["M9", 688.58, 22.23],
  ["M9", 688.58, 56.23], ["M9", 688.58, 60.23], ["M9", 688.58, 64.23], ["M9", 688.58, 68.23], ["M9", 688.58, 72.23],
  ["M9", 688.58, 106.23], ["M9", 688.58, 110.23], ["M9", 688.58, 114.23], ["M9", 688.58, 118.23], ["M9", 688.58, 122.23],
  ["M9", 688.58, 156.24], ["M9", 688.58, 160.24], ["M9", 688.58, 164.24], ["M9", 688.58, 168.24], ["M9", 688.58, 172.24],
  ["M9", 738.58, 6.23], ["M9", 738.58, 10.23], ["M9", 738.58, 14.23], ["M9", 738.58, 18.23], ["M9", 738.58, 22.23],
  ["M9", 738.58, 56.23], ["M9", 738.58, 60.23], ["M9", 738.58, 64.23], ["M9", 738.58, 68.23], ["M9", 738.58, 72.23],
  ["M9", 738.58, 106.23], ["M9", 738.58, 110.23], ["M9", 738.58, 114.23], ["M9", 738.58, 118.23], ["M9", 738.58, 122.23],
  ["M9", 738.58, 156.24], ["M9", 738.58, 160.24], ["M9", 738.58, 164.24], ["M9", 738.58, 168.24], ["M9", 738.58, 172.24],
  ["M9", 788.58, 6.23], ["M9", 788.58, 10.23], ["M9", 788.58, 14.23], ["M9", 788.58, 18.23], ["M9", 788.58, 22.23],
  ["M9", 788.58, 56.23], ["M9", 788.58, 60.23], ["M9", 788.58, 64.23], ["M9", 788.58, 68.23], ["M9", 788.58, 72.23],
  ["M9", 788.58, 106.23], ["M9", 788.58, 110.23], ["M9", 788.58, 114.23], ["M9", 788.58, 118.23], ["M9", 788.58, 122.23],
  ["M9", 788.58, 156.24], ["M9", 788.58, 160.24], ["M9", 788.58, 164.24], ["M9", 788.58, 168.24], ["M9", 788.58, 172.24],
  ["M9", 838.58, 6.23], ["M9", 838.58, 10.23], ["M9", 838.58, 14.23], ["M9", 838.58, 18.23], ["M9", 838.58, 22.23],
  ["M9", 838.58, 56.23], ["M9", 838.58, 60.23], ["M9", 838.58, 64.23], ["M9", 838.58, 68.23], ["M9", 838.58, 72.23],
  ["M9", 838.58, 106.23], ["M9", 838.58, 110.23], ["M9", 838.58, 114.23], ["M9", 838.58, 118.23], ["M9", 838.58, 122.23],
  ["M9", 838.58, 156.24], ["M9", 838.58, 160.24], ["M9", 838.58, 164.24], ["M9", 838.58, 168.24], ["M9", 838.58, 172.24],
  ["M9", 888.58, 6.23], ["M9", 888.58, 10.23], ["M9", 888.58, 14.23], ["M9", 888.58, 18.23], ["M9", 888.58, 22.23],
  ["M9", 888.58, 56.23], ["M9", 888.58, 60.23], ["M9", 888.58, 64.23], ["M9", 888.58, 68.23], ["M9", 888.58, 72.23],
  ["M9", 888.58, 106.23], ["M9", 888.58, 110.23], ["M9", 888.58, 114.23], ["M9", 888.58, 118.23], ["M9", 888.58, 122.23],
  ["M9", 888.58, 156.24], ["M9", 888.58, 160.24], ["M9", 888.58, 164.24], ["M9", 888.58, 168.24], ["M9", 888.58, 172.24],
  ["M9", 938.58, 6.23], ["M9", 938.58, 10.23], ["M9", 938.58, 14.23], ["M9", 938.58, 18.23], ["M9", 938.58, 22.23],
  ["M9", 938.58, 56.23], ["M9", 938.58, 60.23], ["M9", 938.58, 64.23], ["M9", 938.58, 68.23], ["M9", 938.58, 72.23],
  ["M9", 938.58, 106.23], ["M9", 938.58, 110.23], ["M9", 938.58, 114.23], ["M9", 938.58, 118.23], ["M9", 938.58, 122.23],
  ["M9", 938.58, 156.24], ["M9", 938.58, 160.24], ["M9", 938.58, 164.24], ["M9", 938.58, 168.24], ["M9", 938.58, 172.24],
  ["M9", 988.58, 6.23], ["M9", 988.58, 10.23], ["M9", 988.58, 14.23], ["M9", 988.58, 18.23], ["M9", 988.58, 22.23],
  ["M9", 988.58, 56.23], ["M9", 988.58, 60.23], ["M9", 988.58, 64.23], ["M9", 988.58, 68.23], ["M9", 988.58, 72.23],
  ["M9", 988.58, 106.23], ["M9", 988.58, 110.23], ["M9", 988.58, 114.23], ["M9", 988.58, 118.23], ["M9", 988.58, 122.23],
  ["M9", 988.58, 156.24], ["M9", 988.58, 160.24], ["M9", 988.58, 164.24], ["M9", 988.58, 168.24], ["M9", 988.58, 172.24],
  ["M9", 1038.58, 6.23], ["M9", 1038.58, 10.23], ["M9", 1038.58, 14.23], ["M9", 1038.58, 18.23], ["M9", 1038.58, 22.23],
  ["M9", 1038.58, 56.23], ["M9", 1038.58, 60.23], ["M9", 1038.58, 64.23], ["M9", 1038.58, 68.23], ["M9", 1038.58, 72.23],
  ["M9", 1038.58, 106.23], ["M9", 1038.58, 110.23], ["M9", 1038.58, 114.23], ["M9", 1038.58, 118.23], ["M9", 1038.58, 122.23],
  ["M9", 1038.58, 156.24], ["M9", 1038.58, 160.24], ["M9", 1038.58, 164.24], ["M9", 1038.58, 168.24], ["M9", 1038.58, 172.24]
]
sources.VSS = [
  ["M9", 13.58, 6.23], ["M9", 13.58, 10.23], ["M9", 13.58, 14.23], ["M9", 13.58, 18.23], ["M9", 13.58, 22.23],
  ["M9", 13.58, 56.23], ["M9", 13.58, 60.23], ["M9", 13.58, 64.23], ["M9", 13.58, 68.23], ["M9", 13.58, 72.23],
  ["M9", 13.58, 106.23], ["M9", 13.58, 110.23], ["M9", 13.58, 114.23], ["M9", 13.58, 118.23], ["M9", 13.58, 122.23],
  ["M9", 13.58, 156.24], ["M9", 13.58, 160.24], ["M9", 13.58, 164.24], ["M9", 13.58, 168.24], ["M9", 13.58, 172.24],
  ["M9", 63.58, 6.23], ["M9", 63.58, 10.23], ["M9", 63.58, 14.23], ["M9", 63.58, 18.23], ["M9", 63.58, 22.23],
  ["M9", 63.58, 56.23], ["M9", 63.58, 60.23], ["M9", 63.58, 64.23], ["M9", 63.58, 68.23], ["M9", 63.58, 72.23],
  ["M9", 63.58, 106.23], ["M9", 63.58, 110.23], ["M9", 63.58, 114.23], ["M9", 63.58, 118.23], ["M9", 63.58, 122.23],
  ["M9", 63.58, 156.24], ["M9", 63.58, 160.24], ["M9", 63.58, 164.24], ["M9", 63.58, 168.24], ["M9", 63.58, 172.24],
  ["M9", 113.58, 6.23], ["M9", 113.58, 10.23], ["M9", 113.58, 14.23], ["M9", 113.58, 18.23], ["M9", 113.58, 22.23],
  ["M9", 113.58, 56.23], ["M9", 113.58, 60.23], ["M9", 113.58, 64.23], ["M9", 113.58, 68.23], ["M9", 113.58, 72.23],
  ["M9", 113.58, 106.23], ["M9", 113.58, 110.23], ["M9", 113.58, 114.23], ["M9", 113.58, 118.23], ["M9", 113.58, 122.23],
  ["M9", 113.58, 156.24], ["M9", 113.58, 160.24], ["M9", 113.58, 164.24], ["M9", 113.58, 168.24], ["M9", 113.58, 172.24],
  ["M9", 163.58, 6.23], ["M9", 163.58, 10.23], ["M9", 163.58, 14.23], ["M9", 163.58, 18.23], ["M9", 163.58, 22.23],
  ["M9", 163.58, 56.23], ["M9", 163.58, 60.23], ["M9", 163.58, 64.23], ["M9", 163.58, 68.23], ["M9", 163.58, 72.23],
  ["M9", 163.58, 106.23], ["M9", 163.58, 110.23], ["M9", 163.58, 114.23], ["M9", 163.58, 118.23], ["M9", 163.58, 122.23],
  ["M9", 163.58, 156.24], ["M9", 163.58, 160.24], ["M9", 163.58, 164.24], ["M9", 163.58, 168.24], ["M9", 163.58, 172.24],
  ["M9", 213.58, 6.23], ["M9", 213.58, 10.23], ["M9", 213.58, 14.23], ["M9", 213.58, 18.23], ["M9", 213.58, 22.23],
  ["M9", 213.58, 56.23], ["M9", 213.58, 60.23], ["M9", 213.58, 64.23], ["M9", 213.58, 68.23], ["M9", 213.58, 72.23],
  ["M9", 213.58, 106.23], ["M9", 213.58, 110.23], ["M9", 213.58, 114.23], ["M9", 213.58, 118.23], ["M9", 213.58, 122.23],
  ["M9", 213.58, 156.24], ["M9", 213.58, 160.24], ["M9", 213.58, 164.24], ["M9", 213.58, 168.24], ["M9", 213.58, 172.24],
  ["M9", 263.58, 6.23], ["M9", 263.58, 10.23], ["M9", 263.58, 14.23], ["M9", 263.58, 18.23], ["M9", 263.58, 22.23],
  ["M9", 263.58, 56.23], ["M9", 263.58, 60.23], ["M9", 263.58, 64.23], ["M9", 263.58, 68.23], ["M9", 263.58, 72.23],
  ["M9", 263.58, 106.23], ["M9", 263.58, 110.23], ["M9", 263.58, 114.23], ["M9", 263.58, 118.23], ["M9", 263.58, 122.23],
  ["M9", 263.58, 156.24], ["M9", 263.58, 160.24], ["M9", 263.58, 164.24], ["M9", 263.58, 168.24], ["M9", 263.58, 172.24],
  ["M9", 313.58, 6.23], ["M9", 313.58, 10.23], ["M9", 313.58, 14.23], ["M9", 313.58, 18.23], ["M9", 313.58, 22.23],
  ["M9", 313.58, 56.23], ["M9", 313.58, 60.23], ["M9", 313.58, 64.23], ["M9", 313.58, 68.23], ["M9", 313.58, 72.23],
  ["M9", 313.58, 106.23], ["M9", 313.58, 110.23], ["M9", 313.58, 114.23], ["M9", 313.58, 118.23], ["M9", 313.58, 122.23],
  ["M9", 313.58, 156.24], ["M9", 313.58, 160.24], ["M9", 313.58, 164.24], ["M9", 313.58, 168.24], ["M9", 313.58, 172.24],
  ["M9", 363.58, 6.23], ["M9", 363.58, 10.23], ["M9", 363.58, 14.23], ["M9", 363.58, 18.23], ["M9", 363.58, 22.23],
  ["M9", 363.58, 56.23], ["M9", 363.58, 60.23], ["M9", 363.58, 64.23], ["M9", 363.58, 68.23], ["M9", 363.58, 72.23],
  ["M9", 363.58, 106.23], ["M9", 363.58, 110.23], ["M9", 363.58, 114.23], ["M9", 363.58, 118.23], ["M9", 363.58, 122.23],
  ["M9", 363.58, 156.24], ["M9", 363.58, 160.24], ["M9", 363.58, 164.24], ["M9", 363.58, 168.24], ["M9", 363.58, 172.24],
  ["M9", 413.58, 6.23], ["M9", 413.58, 10.23], ["M9", 413.58, 14.23], ["M9", 413.58, 18.23], ["M9", 413.58, 22.23],
  ["M9", 413.58, 56.23], ["M9", 413.58, 60.23], ["M9", 413.58, 64.23], ["M9", 413.58, 68.23], ["M9", 413.58, 72.23],
  ["M9", 413.58, 106.23], ["M9", 413.58, 110.23], ["M9", 413.58, 114.23], ["M9", 413.58, 118.23], ["M9", 413.58, 122.23],
  ["M9", 413.58, 156.24], ["M9", 413.58, 160.24], ["M9", 413.58, 164.24], ["M9", 413.58, 168.24], ["M9", 413.58, 172.24],
  ["M9", 463.58, 6.23], ["M9", 463.58, 10.23], ["M9", 463.58, 14.23], ["M9", 463.58, 18.23], ["M9", 463.58, 22.23],
  ["M9", 463.58, 56.23], ["M9", 463.58, 60.23], ["M9", 463.58, 64.23], ["M9", 463.58, 68.23], ["M9", 463.58, 72.23],
  ["M9", 463.58, 106.23], ["M9", 463.58, 110.23], ["M9", 463.58, 114.23], ["M9", 463.58, 118.23], ["M9", 463.58, 122.23],
  ["M9", 463.58, 156.24], ["M9", 463.58, 160.24], ["M9", 463.58, 164.24], ["M9", 463.58, 168.24], ["M9", 463.58, 172.24],
  ["M9", 513.58, 6.23], ["M9", 513.58, 10.23], ["M9", 513.58, 14.23], ["M9", 513.58, 18.23], ["M9", 513.58, 22.23],
  ["M9", 513.58, 56.23], ["M9", 513.58, 60.23], ["M9", 513.58, 64.23], ["M9", 513.58, 68.23], ["M9", 513.58, 72.23],
  ["M9", 513.58, 106.23], ["M9", 513.58, 110.23], ["M9", 513.58, 114.23], ["M9", 513.58, 118.23], ["M9", 513.58, 122.23],
  ["M9", 513.58, 156.24], ["M9", 513.58, 160.24], ["M9", 513.58, 164.24], ["M9", 513.58, 168.24], ["M9", 513.58, 172.24],
  ["M9", 563.58, 6.23], ["M9", 563.58, 10.23], ["M9", 563.58, 14.23], ["M9", 563.58, 18.23], ["M9", 563.58, 22.23],
  ["M9", 563.58, 56.23], ["M9", 563.58, 60.23], ["M9", 563.58, 64.23], ["M9", 563.58, 68.23], ["M9", 563.58, 72.23],
  ["M9", 563.58, 106.23], ["M9", 563.58, 110.23], ["M9", 563.58, 114.23], ["M9", 563.58, 118.23], ["M9", 563.58, 122.23],
  ["M9", 563.58, 156.24], ["M9", 563.58, 160.24], ["M9", 563.58, 164.24], ["M9", 563.58, 168.24], ["M9", 563.58, 172.24],
  ["M9", 613.58, 6.23], ["M9", 613.58, 10.23], ["M9", 613.58, 14.23], ["M9", 613.58, 18.23], ["M9", 613.58, 22.23],
  ["M9", 613.58, 56.23], ["M9", 613.58, 60.23], ["M9", 613.58, 64.23], ["M9", 613.58, 68.23], ["M9", 613.58, 72.23],
  ["M9", 613.58, 106.23], ["M9", 613.58, 110.23], ["M9", 613.58, 114.23], ["M9", 613.58, 118.23], ["M9", 613.58, 122.23],
  ["M9", 613.58, 156.24], ["M9", 613.58, 160.24], ["M9", 613.58, 164.24], ["M9", 613.58, 168.24], ["M9", 613.58, 172.24],
  ["M9", 663.58, 6.23], ["M9", 663.58, 10.23], ["M9", 663.58, 14.23], ["M9", 663.58, 18.23], ["M9", 663.58, 22.23],
  ["M9", 663.58, 56.23], ["M9", 663.58, 60.23], ["M9", 663.58, 64.23], ["M9", 663.58, 68.23], ["M9", 663.58, 72.23],
  ["M9", 663.58, 106.23], ["M9", 663.58, 110.23], ["M9", 663.58, 114.23], ["M9", 663.58, 118.23], ["M9", 663.58, 122.23],
  ["M9", 663.58, 156.24], ["M9", 663.58, 160.24], ["M9", 663.58, 164.24], ["M9", 663.58, 168.24], ["M9", 663.58, 172.24],
  ["M9", 713.58, 6.23], ["M9", 713.58, 10.23], ["M9", 713.58, 14.23], ["M9", 713.58, 18.23], ["M9", 713.58, 22.23],
  ["M9", 713.58, 56.23], ["M9", 713.58, 60.23], ["M9", 713.58, 64.23], ["M9", 713.58, 68.23], ["M9", 713.58, 72.23],
  ["M9", 713.58, 106.23], ["M9", 713.58, 110.23], ["M9", 713.58, 114.23], ["M9", 713.58, 118.23], ["M9", 713.58, 122.23],
  ["M9", 713.58, 156.24], ["M9", 713.58, 160.24], ["M9", 713.58, 164.24], ["M9", 713.58, 168.24], ["M9", 713.58, 172.24],
  ["M9", 763.58, 6.23], ["M9", 763.58, 10.23], ["M9", 763.58, 14.23], ["M9", 763.58, 18.23], ["M9", 763.58, 22.23],
  ["M9", 763.58, 56.23], ["M9", 763.58, 60.23], ["M9", 763.58, 64.23], ["M9", 763.58, 68.23], ["M9", 763.58, 72.23],
  ["M9", 763.58, 106.23], ["M9", 763.58, 110.23], ["M9", 763.58, 114.23], ["M9", 763.58, 118.23], ["M9", 763.58, 122.23],
  ["M9", 763.58, 156.24], ["M9", 763.58, 160.24], ["M9", 763.58, 164.24], ["M9", 763.58, 168.24], ["M9", 763.58, 172.24],
  ["M9", 813.58, 6.23], ["M9", 813.58, 10.23], ["M9", 813.58, 14.23], ["M9", 813.58, 18.23], ["M9", 813.58, 22.23],
  ["M9", 813.58, 56.23], ["M9", 813.58, 60.23], ["M9", 813.58, 64.23], ["M9", 813.58, 68.23], ["M9", 813.58, 72.23],
  ["M9", 813.58, 106.23], ["M9", 813.58, 110.23], ["M9", 813.58, 114.23], ["M9", 813.58, 118.23], ["M9", 813.58, 122.23],
  ["M9", 813.58, 156.24], ["M9", 813.58, 160.24], ["M9", 813.58, 164.24], ["M9", 813.58, 168.24], ["M9", 813.58, 172.24],
  ["M9", 863.58, 6.23], ["M9", 863.58, 10.23], ["M9", 863.58, 14.23], ["M9", 863.58, 18.23], ["M9", 863.58, 22.23],
  ["M9", 863.58, 56.23], ["M9", 863.58, 60.23], ["M9", 863.58, 64.23], ["M9", 863.58, 68.23], ["M9", 863.58, 72.23],
  ["M9", 863.58, 106.23], ["M9", 863.58, 110.23], ["M9", 863.58, 114.23], ["M9", 863.58, 118.23], ["M9", 863.58, 122.23],
  ["M9", 863.58, 156.24], ["M9", 863.58, 160.24], ["M9", 863.58, 164.24], ["M9", 863.58, 168.24], ["M9", 863.58, 172.24],
  ["M9", 913.58, 6.23], ["M9", 913.58, 10.23], ["M9", 913.58, 14.23], ["M9", 913.58, 18.23], ["M9", 913.58, 22.23],
  ["M9", 913.58, 56.23], ["M9", 913.58, 60.23], ["M9", 913.58, 64.23], ["M9", 913.58, 68.23], ["M9", 913.58, 72.23],
  ["M9", 913.58, 106.23], ["M9", 913.58, 110.23], ["M9", 913.58, 114.23], ["M9", 913.58, 118.23], ["M9", 913.58, 122.23],
  ["M9", 913.58, 156.24], ["M9", 913.58, 160.24], ["M9", 913.58, 164.24], ["M9", 913.58, 168.24], ["M9", 913.58, 172.24],
  ["M9", 963.58, 6.23], ["M9", 963.58, 10.23], ["M9", 963.58, 14.23], ["M9", 963.58, 18.23], ["M9", 963.58, 22.23],
  ["M9", 963.58, 56.23], ["M9", 963.58, 60.23], ["M9", 963.58, 64.23], ["M9", 963.58, 68.23], ["M9", 963.58, 72.23],
  ["M9", 963.58, 106.23], ["M9", 963.58, 110.23], ["M9", 963.58, 114.23], ["M9", 963.58, 118.23], ["M9", 963.58, 122.23],
  ["M9", 963.58, 156.24], ["M9", 963.58, 160.24], ["M9", 963.58, 164.24], ["M9", 963.58, 168.24], ["M9", 963.58, 172.24],
  ["M9", 1013.58, 6.23], ["M9", 1013.58, 10.23], ["M9", 1013.58, 14.23], ["M9", 1013.58, 18.23], ["M9", 1013.58, 22.23],
  ["M9", 1013.58, 56.23], ["M9", 1013.58, 60.23], ["M9", 1013.58, 64.23], ["M9", 1013.58, 68.23], ["M9", 1013.58, 72.23],
  ["M9", 1013.58, 106.23], ["M9", 1013.58, 110.23], ["M9", 1013.58, 114.23], ["M9", 1013.58, 118.23], ["M9", 1013.58, 122.23],
  ["M9", 1013.58, 156.24], ["M9", 1013.58, 160.24], ["M9", 1013.58, 164.24], ["M9", 1013.58, 168.24], ["M9", 1013.58, 172.24],
  ["M9", 1063.58, 6.23], ["M9", 1063.58, 10.23], ["M9", 1063.58, 14.23], ["M9", 1063.58, 18.23], ["M9", 1063.58, 22.23],
  ["M9", 1063.58, 56.23], ["M9", 1063.58, 60.23], ["M9", 1063.58, 64.23], ["M9", 1063.58, 68.23], ["M9", 1063.58, 72.23],
  ["M9", 1063.58, 106.23], ["M9", 1063.58, 110.23], ["M9", 1063.58, 114.23], ["M9", 1063.58, 118.23], ["M9", 1063.58, 122.23],
  ["M9", 1063.58, 156.24], ["M9", 1063.58, 160.24], ["M9", 1063.58, 164.24], ["M9", 1063.58, 168.24], ["M9", 1063.58, 172.24]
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
reason = "the pass bits are held with done, and Capture-DR takes them only while the synchronized done is 1"

# ----------------------------------------------------------------------------
# Test logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "a DLLx1 lockup latch ends each bank chain and stands wherever a chain changes clock branch"
