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

# The bumps stand on a 50 um grid centred on the die, VDD and VSS alternating
# along every row and column. Each lands on the M9 strap of its own supply
# under its column, and its pad covers 16 um of the strap, which the
# analysis sees as five feed points 4 um apart. The table below is generated
# by flow/tcl/bump_sources.tcl from the top's grid (stage 2_4_pdn) and must be
# generated again when the top outline changes.
[power]
sources.VDD = [
  ["M9", 11.22, 5.70], ["M9", 11.22, 9.70], ["M9", 11.22, 13.70], ["M9", 11.22, 17.70], ["M9", 11.22, 21.70],
  ["M9", 11.22, 105.69], ["M9", 11.22, 109.69], ["M9", 11.22, 113.69], ["M9", 11.22, 117.69], ["M9", 11.22, 121.69],
  ["M9", 61.22, 55.69], ["M9", 61.22, 59.69], ["M9", 61.22, 63.69], ["M9", 61.22, 67.69], ["M9", 61.22, 71.69],
  ["M9", 61.22, 155.69], ["M9", 61.22, 159.69], ["M9", 61.22, 163.69], ["M9", 61.22, 167.69], ["M9", 61.22, 171.69],
  ["M9", 111.22, 5.70], ["M9", 111.22, 9.70], ["M9", 111.22, 13.70], ["M9", 111.22, 17.70], ["M9", 111.22, 21.70],
  ["M9", 111.22, 105.69], ["M9", 111.22, 109.69], ["M9", 111.22, 113.69], ["M9", 111.22, 117.69], ["M9", 111.22, 121.69],
  ["M9", 161.22, 55.69], ["M9", 161.22, 59.69], ["M9", 161.22, 63.69], ["M9", 161.22, 67.69], ["M9", 161.22, 71.69],
  ["M9", 161.22, 155.69], ["M9", 161.22, 159.69], ["M9", 161.22, 163.69], ["M9", 161.22, 167.69], ["M9", 161.22, 171.69],
  ["M9", 211.22, 5.70], ["M9", 211.22, 9.70], ["M9", 211.22, 13.70], ["M9", 211.22, 17.70], ["M9", 211.22, 21.70],
  ["M9", 211.22, 105.69], ["M9", 211.22, 109.69], ["M9", 211.22, 113.69], ["M9", 211.22, 117.69], ["M9", 211.22, 121.69],
  ["M9", 261.22, 55.69], ["M9", 261.22, 59.69], ["M9", 261.22, 63.69], ["M9", 261.22, 67.69], ["M9", 261.22, 71.69],
  ["M9", 261.22, 155.69], ["M9", 261.22, 159.69], ["M9", 261.22, 163.69], ["M9", 261.22, 167.69], ["M9", 261.22, 171.69],
  ["M9", 311.22, 5.70], ["M9", 311.22, 9.70], ["M9", 311.22, 13.70], ["M9", 311.22, 17.70], ["M9", 311.22, 21.70],
  ["M9", 311.22, 105.69], ["M9", 311.22, 109.69], ["M9", 311.22, 113.69], ["M9", 311.22, 117.69], ["M9", 311.22, 121.69],
  ["M9", 361.22, 55.69], ["M9", 361.22, 59.69], ["M9", 361.22, 63.69], ["M9", 361.22, 67.69], ["M9", 361.22, 71.69],
  ["M9", 361.22, 155.69], ["M9", 361.22, 159.69], ["M9", 361.22, 163.69], ["M9", 361.22, 167.69], ["M9", 361.22, 171.69],
  ["M9", 411.22, 5.70], ["M9", 411.22, 9.70], ["M9", 411.22, 13.70], ["M9", 411.22, 17.70], ["M9", 411.22, 21.70],
  ["M9", 411.22, 105.69], ["M9", 411.22, 109.69], ["M9", 411.22, 113.69], ["M9", 411.22, 117.69], ["M9", 411.22, 121.69],
  ["M9", 461.22, 55.69], ["M9", 461.22, 59.69], ["M9", 461.22, 63.69], ["M9", 461.22, 67.69], ["M9", 461.22, 71.69],
  ["M9", 461.22, 155.69], ["M9", 461.22, 159.69], ["M9", 461.22, 163.69], ["M9", 461.22, 167.69], ["M9", 461.22, 171.69],
  ["M9", 511.22, 5.70], ["M9", 511.22, 9.70], ["M9", 511.22, 13.70], ["M9", 511.22, 17.70], ["M9", 511.22, 21.70],
  ["M9", 511.22, 105.69], ["M9", 511.22, 109.69], ["M9", 511.22, 113.69], ["M9", 511.22, 117.69], ["M9", 511.22, 121.69],
  ["M9", 561.22, 55.69], ["M9", 561.22, 59.69], ["M9", 561.22, 63.69], ["M9", 561.22, 67.69], ["M9", 561.22, 71.69],
  ["M9", 561.22, 155.69], ["M9", 561.22, 159.69], ["M9", 561.22, 163.69], ["M9", 561.22, 167.69], ["M9", 561.22, 171.69],
  ["M9", 611.22, 5.70], ["M9", 611.22, 9.70], ["M9", 611.22, 13.70], ["M9", 611.22, 17.70], ["M9", 611.22, 21.70],
  ["M9", 611.22, 105.69], ["M9", 611.22, 109.69], ["M9", 611.22, 113.69], ["M9", 611.22, 117.69], ["M9", 611.22, 121.69],
  ["M9", 661.22, 55.69], ["M9", 661.22, 59.69], ["M9", 661.22, 63.69], ["M9", 661.22, 67.69], ["M9", 661.22, 71.69],
  ["M9", 661.22, 155.69], ["M9", 661.22, 159.69], ["M9", 661.22, 163.69], ["M9", 661.22, 167.69], ["M9", 661.22, 171.69],
  ["M9", 711.22, 5.70], ["M9", 711.22, 9.70], ["M9", 711.22, 13.70], ["M9", 711.22, 17.70], ["M9", 711.22, 21.70],
  ["M9", 711.22, 105.69], ["M9", 711.22, 109.69], ["M9", 711.22, 113.69], ["M9", 711.22, 117.69], ["M9", 711.22, 121.69],
  ["M9", 761.22, 55.69], ["M9", 761.22, 59.69], ["M9", 761.22, 63.69], ["M9", 761.22, 67.69], ["M9", 761.22, 71.69],
  ["M9", 761.22, 155.69], ["M9", 761.22, 159.69], ["M9", 761.22, 163.69], ["M9", 761.22, 167.69], ["M9", 761.22, 171.69],
  ["M9", 811.22, 5.70], ["M9", 811.22, 9.70], ["M9", 811.22, 13.70], ["M9", 811.22, 17.70], ["M9", 811.22, 21.70],
  ["M9", 811.22, 105.69], ["M9", 811.22, 109.69], ["M9", 811.22, 113.69], ["M9", 811.22, 117.69], ["M9", 811.22, 121.69],
  ["M9", 861.22, 55.69], ["M9", 861.22, 59.69], ["M9", 861.22, 63.69], ["M9", 861.22, 67.69], ["M9", 861.22, 71.69],
  ["M9", 861.22, 155.69], ["M9", 861.22, 159.69], ["M9", 861.22, 163.69], ["M9", 861.22, 167.69], ["M9", 861.22, 171.69],
  ["M9", 911.22, 5.70], ["M9", 911.22, 9.70], ["M9", 911.22, 13.70], ["M9", 911.22, 17.70], ["M9", 911.22, 21.70],
  ["M9", 911.22, 105.69], ["M9", 911.22, 109.69], ["M9", 911.22, 113.69], ["M9", 911.22, 117.69], ["M9", 911.22, 121.69],
  ["M9", 961.22, 55.69], ["M9", 961.22, 59.69], ["M9", 961.22, 63.69], ["M9", 961.22, 67.69], ["M9", 961.22, 71.69],
  ["M9", 961.22, 155.69], ["M9", 961.22, 159.69], ["M9", 961.22, 163.69], ["M9", 961.22, 167.69], ["M9", 961.22, 171.69],
  ["M9", 1011.22, 5.70], ["M9", 1011.22, 9.70], ["M9", 1011.22, 13.70], ["M9", 1011.22, 17.70], ["M9", 1011.22, 21.70],
  ["M9", 1011.22, 105.69], ["M9", 1011.22, 109.69], ["M9", 1011.22, 113.69], ["M9", 1011.22, 117.69], ["M9", 1011.22, 121.69],
  ["M9", 1061.22, 55.69], ["M9", 1061.22, 59.69], ["M9", 1061.22, 63.69], ["M9", 1061.22, 67.69], ["M9", 1061.22, 71.69],
  ["M9", 1061.22, 155.69], ["M9", 1061.22, 159.69], ["M9", 1061.22, 163.69], ["M9", 1061.22, 167.69], ["M9", 1061.22, 171.69]
]
sources.VSS = [
  ["M9", 3.22, 55.69], ["M9", 3.22, 59.69], ["M9", 3.22, 63.69], ["M9", 3.22, 67.69], ["M9", 3.22, 71.69],
  ["M9", 3.22, 155.69], ["M9", 3.22, 159.69], ["M9", 3.22, 163.69], ["M9", 3.22, 167.69], ["M9", 3.22, 171.69],
  ["M9", 53.22, 5.70], ["M9", 53.22, 9.70], ["M9", 53.22, 13.70], ["M9", 53.22, 17.70], ["M9", 53.22, 21.70],
  ["M9", 53.22, 105.69], ["M9", 53.22, 109.69], ["M9", 53.22, 113.69], ["M9", 53.22, 117.69], ["M9", 53.22, 121.69],
  ["M9", 103.22, 55.69], ["M9", 103.22, 59.69], ["M9", 103.22, 63.69], ["M9", 103.22, 67.69], ["M9", 103.22, 71.69],
  ["M9", 103.22, 155.69], ["M9", 103.22, 159.69], ["M9", 103.22, 163.69], ["M9", 103.22, 167.69], ["M9", 103.22, 171.69],
  ["M9", 153.22, 5.70], ["M9", 153.22, 9.70], ["M9", 153.22, 13.70], ["M9", 153.22, 17.70], ["M9", 153.22, 21.70],
  ["M9", 153.22, 105.69], ["M9", 153.22, 109.69], ["M9", 153.22, 113.69], ["M9", 153.22, 117.69], ["M9", 153.22, 121.69],
  ["M9", 203.22, 55.69], ["M9", 203.22, 59.69], ["M9", 203.22, 63.69], ["M9", 203.22, 67.69], ["M9", 203.22, 71.69],
  ["M9", 203.22, 155.69], ["M9", 203.22, 159.69], ["M9", 203.22, 163.69], ["M9", 203.22, 167.69], ["M9", 203.22, 171.69],
  ["M9", 253.22, 5.70], ["M9", 253.22, 9.70], ["M9", 253.22, 13.70], ["M9", 253.22, 17.70], ["M9", 253.22, 21.70],
  ["M9", 253.22, 105.69], ["M9", 253.22, 109.69], ["M9", 253.22, 113.69], ["M9", 253.22, 117.69], ["M9", 253.22, 121.69],
  ["M9", 303.22, 55.69], ["M9", 303.22, 59.69], ["M9", 303.22, 63.69], ["M9", 303.22, 67.69], ["M9", 303.22, 71.69],
  ["M9", 303.22, 155.69], ["M9", 303.22, 159.69], ["M9", 303.22, 163.69], ["M9", 303.22, 167.69], ["M9", 303.22, 171.69],
  ["M9", 353.22, 5.70], ["M9", 353.22, 9.70], ["M9", 353.22, 13.70], ["M9", 353.22, 17.70], ["M9", 353.22, 21.70],
  ["M9", 353.22, 105.69], ["M9", 353.22, 109.69], ["M9", 353.22, 113.69], ["M9", 353.22, 117.69], ["M9", 353.22, 121.69],
  ["M9", 403.22, 55.69], ["M9", 403.22, 59.69], ["M9", 403.22, 63.69], ["M9", 403.22, 67.69], ["M9", 403.22, 71.69],
  ["M9", 403.22, 155.69], ["M9", 403.22, 159.69], ["M9", 403.22, 163.69], ["M9", 403.22, 167.69], ["M9", 403.22, 171.69],
  ["M9", 453.22, 5.70], ["M9", 453.22, 9.70], ["M9", 453.22, 13.70], ["M9", 453.22, 17.70], ["M9", 453.22, 21.70],
  ["M9", 453.22, 105.69], ["M9", 453.22, 109.69], ["M9", 453.22, 113.69], ["M9", 453.22, 117.69], ["M9", 453.22, 121.69],
  ["M9", 503.22, 55.69], ["M9", 503.22, 59.69], ["M9", 503.22, 63.69], ["M9", 503.22, 67.69], ["M9", 503.22, 71.69],
  ["M9", 503.22, 155.69], ["M9", 503.22, 159.69], ["M9", 503.22, 163.69], ["M9", 503.22, 167.69], ["M9", 503.22, 171.69],
  ["M9", 553.22, 5.70], ["M9", 553.22, 9.70], ["M9", 553.22, 13.70], ["M9", 553.22, 17.70], ["M9", 553.22, 21.70],
  ["M9", 553.22, 105.69], ["M9", 553.22, 109.69], ["M9", 553.22, 113.69], ["M9", 553.22, 117.69], ["M9", 553.22, 121.69],
  ["M9", 603.22, 55.69], ["M9", 603.22, 59.69], ["M9", 603.22, 63.69], ["M9", 603.22, 67.69], ["M9", 603.22, 71.69],
  ["M9", 603.22, 155.69], ["M9", 603.22, 159.69], ["M9", 603.22, 163.69], ["M9", 603.22, 167.69], ["M9", 603.22, 171.69],
  ["M9", 653.22, 5.70], ["M9", 653.22, 9.70], ["M9", 653.22, 13.70], ["M9", 653.22, 17.70], ["M9", 653.22, 21.70],
  ["M9", 653.22, 105.69], ["M9", 653.22, 109.69], ["M9", 653.22, 113.69], ["M9", 653.22, 117.69], ["M9", 653.22, 121.69],
  ["M9", 703.22, 55.69], ["M9", 703.22, 59.69], ["M9", 703.22, 63.69], ["M9", 703.22, 67.69], ["M9", 703.22, 71.69],
  ["M9", 703.22, 155.69], ["M9", 703.22, 159.69], ["M9", 703.22, 163.69], ["M9", 703.22, 167.69], ["M9", 703.22, 171.69],
  ["M9", 753.22, 5.70], ["M9", 753.22, 9.70], ["M9", 753.22, 13.70], ["M9", 753.22, 17.70], ["M9", 753.22, 21.70],
  ["M9", 753.22, 105.69], ["M9", 753.22, 109.69], ["M9", 753.22, 113.69], ["M9", 753.22, 117.69], ["M9", 753.22, 121.69],
  ["M9", 803.22, 55.69], ["M9", 803.22, 59.69], ["M9", 803.22, 63.69], ["M9", 803.22, 67.69], ["M9", 803.22, 71.69],
  ["M9", 803.22, 155.69], ["M9", 803.22, 159.69], ["M9", 803.22, 163.69], ["M9", 803.22, 167.69], ["M9", 803.22, 171.69],
  ["M9", 853.22, 5.70], ["M9", 853.22, 9.70], ["M9", 853.22, 13.70], ["M9", 853.22, 17.70], ["M9", 853.22, 21.70],
  ["M9", 853.22, 105.69], ["M9", 853.22, 109.69], ["M9", 853.22, 113.69], ["M9", 853.22, 117.69], ["M9", 853.22, 121.69],
  ["M9", 903.22, 55.69], ["M9", 903.22, 59.69], ["M9", 903.22, 63.69], ["M9", 903.22, 67.69], ["M9", 903.22, 71.69],
  ["M9", 903.22, 155.69], ["M9", 903.22, 159.69], ["M9", 903.22, 163.69], ["M9", 903.22, 167.69], ["M9", 903.22, 171.69],
  ["M9", 953.22, 5.70], ["M9", 953.22, 9.70], ["M9", 953.22, 13.70], ["M9", 953.22, 17.70], ["M9", 953.22, 21.70],
  ["M9", 953.22, 105.69], ["M9", 953.22, 109.69], ["M9", 953.22, 113.69], ["M9", 953.22, 117.69], ["M9", 953.22, 121.69],
  ["M9", 1003.22, 55.69], ["M9", 1003.22, 59.69], ["M9", 1003.22, 63.69], ["M9", 1003.22, 67.69], ["M9", 1003.22, 71.69],
  ["M9", 1003.22, 155.69], ["M9", 1003.22, 159.69], ["M9", 1003.22, 163.69], ["M9", 1003.22, 167.69], ["M9", 1003.22, 171.69],
  ["M9", 1053.22, 5.70], ["M9", 1053.22, 9.70], ["M9", 1053.22, 13.70], ["M9", 1053.22, 17.70], ["M9", 1053.22, 21.70],
  ["M9", 1053.22, 105.69], ["M9", 1053.22, 109.69], ["M9", 1053.22, 113.69], ["M9", 1053.22, 117.69], ["M9", 1053.22, 121.69]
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
