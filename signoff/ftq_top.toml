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
# each on the middle of its M9 strap. The straps run north to south at a
# 50 um pitch for each supply (VSS from x = 13.58 um, VDD from 38.58 um),
# and the bump rows are at y = 17.9, 67.9 and 117.9 um of the 135.8 um die.
[power]
sources.VDD = [
  ["M9", 38.58, 17.9], ["M9", 88.58, 17.9], ["M9", 138.58, 17.9], ["M9", 188.58, 17.9],
  ["M9", 238.58, 17.9], ["M9", 288.58, 17.9], ["M9", 338.58, 17.9], ["M9", 388.58, 17.9],
  ["M9", 438.58, 17.9], ["M9", 488.58, 17.9], ["M9", 538.58, 17.9], ["M9", 588.58, 17.9],
  ["M9", 638.58, 17.9], ["M9", 688.58, 17.9], ["M9", 738.58, 17.9], ["M9", 788.58, 17.9],
  ["M9", 38.58, 67.9], ["M9", 88.58, 67.9], ["M9", 138.58, 67.9], ["M9", 188.58, 67.9],
  ["M9", 238.58, 67.9], ["M9", 288.58, 67.9], ["M9", 338.58, 67.9], ["M9", 388.58, 67.9],
  ["M9", 438.58, 67.9], ["M9", 488.58, 67.9], ["M9", 538.58, 67.9], ["M9", 588.58, 67.9],
  ["M9", 638.58, 67.9], ["M9", 688.58, 67.9], ["M9", 738.58, 67.9], ["M9", 788.58, 67.9],
  ["M9", 38.58, 117.9], ["M9", 88.58, 117.9], ["M9", 138.58, 117.9], ["M9", 188.58, 117.9],
  ["M9", 238.58, 117.9], ["M9", 288.58, 117.9], ["M9", 338.58, 117.9], ["M9", 388.58, 117.9],
  ["M9", 438.58, 117.9], ["M9", 488.58, 117.9], ["M9", 538.58, 117.9], ["M9", 588.58, 117.9],
  ["M9", 638.58, 117.9], ["M9", 688.58, 117.9], ["M9", 738.58, 117.9], ["M9", 788.58, 117.9]
]
sources.VSS = [
  ["M9", 13.58, 17.9], ["M9", 63.58, 17.9], ["M9", 113.58, 17.9], ["M9", 163.58, 17.9],
  ["M9", 213.58, 17.9], ["M9", 263.58, 17.9], ["M9", 313.58, 17.9], ["M9", 363.58, 17.9],
  ["M9", 413.58, 17.9], ["M9", 463.58, 17.9], ["M9", 513.58, 17.9], ["M9", 563.58, 17.9],
  ["M9", 613.58, 17.9], ["M9", 663.58, 17.9], ["M9", 713.58, 17.9], ["M9", 763.58, 17.9],
  ["M9", 813.58, 17.9], ["M9", 13.58, 67.9], ["M9", 63.58, 67.9], ["M9", 113.58, 67.9],
  ["M9", 163.58, 67.9], ["M9", 213.58, 67.9], ["M9", 263.58, 67.9], ["M9", 313.58, 67.9],
  ["M9", 363.58, 67.9], ["M9", 413.58, 67.9], ["M9", 463.58, 67.9], ["M9", 513.58, 67.9],
  ["M9", 563.58, 67.9], ["M9", 613.58, 67.9], ["M9", 663.58, 67.9], ["M9", 713.58, 67.9],
  ["M9", 763.58, 67.9], ["M9", 813.58, 67.9], ["M9", 13.58, 117.9], ["M9", 63.58, 117.9],
  ["M9", 113.58, 117.9], ["M9", 163.58, 117.9], ["M9", 213.58, 117.9], ["M9", 263.58, 117.9],
  ["M9", 313.58, 117.9], ["M9", 363.58, 117.9], ["M9", 413.58, 117.9], ["M9", 463.58, 117.9],
  ["M9", 513.58, 117.9], ["M9", 563.58, 117.9], ["M9", 613.58, 117.9], ["M9", 663.58, 117.9],
  ["M9", 713.58, 117.9], ["M9", 763.58, 117.9], ["M9", 813.58, 117.9]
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
