# ============================================================================
# ftq_bank.toml: sign-off configuration of the bank partition
# ============================================================================

include = "signoff/ftq_bank.limits.toml"
design  = "designs/ftq_bank.json"

# Checks on an earlier database: -D layout=3_3_place_detail. A build
# folder elsewhere: -D build=/path/to/folder
[vars]
layout = "6_final"
build  = "build"

[files]
synth = "$build/ftq_bank/1_synth.v"
odb   = "$build/ftq_bank/$layout.odb"
def   = "$build/ftq_bank/$layout.def"
gds   = "$build/ftq_bank/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ftq_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ftq_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ftq_bank_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ftq_bank_mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# An input leaves a top flop (about 55 ps of clock to output) and crosses up
# to 450 um of buffered wire to the farthest bank at about 0.7 ps/um (315 ps),
# with 80 ps for the top's fanout: 450 ps. Every output leaves a bank output
# register, which needs about 200 ps to the pin, so 1111 - 33 - 200 = 878 ps
# of the cycle belong to the top's wire and logic: 850 ps. Scan shift gives
# every port half its clock, as the last entry says.
[[timing.port]]
name      = "lookup_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "alloc_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "clear_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "fill_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "read_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "mbist_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# The chains leave through lockup latches that open at the falling edge, and
# the top takes each bit in a flop beside the bank's scan pins.
[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 10.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = "models/fakeram7_64x256.sv"

[[macro]]
name  = "fakeram7_64x28"
model = "models/fakeram7_64x28.sv"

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
reason = "each chain ends in a DLLx1 lockup latch before it leaves the bank"
