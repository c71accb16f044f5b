# ============================================================================
# ftq_top.toml: sign-off configuration of the top level
# ============================================================================

include = "signoff/ftq_top.limits.toml"
design  = "designs/ftq_top.json"

# Checks on an earlier database: -D layout=3_3_place_detail
[vars]
layout = "6_final"

[files]
synth = "build/ftq_top/1_synth.v"
odb   = "build/ftq_top/$layout.odb"
gds   = "build/ftq_top/6_final.gds"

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
lef  = "build/ftq_bank/ftq_bank.lef"
gds  = "build/ftq_bank/6_final.gds"
lib  = { slow = "build/ftq_bank/ftq_bank_slow.lib", typical = "build/ftq_bank/ftq_bank_typical.lib", fast = "build/ftq_bank/ftq_bank_fast.lib" }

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
