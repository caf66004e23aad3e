# ============================================================================
# rake_carrier.toml
# Sign-off configuration of the carrier partition
# ============================================================================

include = "signoff/rake_carrier.limits.toml"
design  = "designs/rake_carrier.json"

[files]
synth = "build/rake_carrier/synth.v"
def   = "build/rake_carrier/7_finish.def"
gds   = "build/rake_carrier/7_finish.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rake_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rake_carrier.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top registers both sides of every partition port, so each side gets
# half the period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.1789]
output_ns = [0.0, 3.1789]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test pins, set before a test and held through it"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flip-flops and stitches the chains after synthesis, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["u_slot_table.*", "u_mask_table.*"]
reason = "the slot and mask tables are quasi-static latch arrays behind rake_latch, written through row clock gates"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# The partition's own ports, for its reset release to the cycle, which the
# top's sample crossing and host link hide from the top-level bench.
[[extra_bench]]
top       = "rake_carrier_tb"
files     = ["tb/rake_carrier_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+phase=5 +seed=1", "+phase=50 +seed=2", "+phase=95 +seed=3"]
