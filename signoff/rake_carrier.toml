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
# Faults of the project's own checks
# ----------------------------------------------------------------------------
# Each case damages the copy's build and runs its check with -o on the
# stage database, so that make takes the finished files as they are and
# lays nothing out again.
[[fault]]
name    = "floorplan_flipped_sram"
build   = "python3 tests/cases/floorplan_flipped_sram.py"
command = "make THREADS=4 -o build/rake_carrier/4_place.def check-floorplan-rake_carrier"
says    = "FAIL channel.u_combiner.g_deskew"
needs   = ["build/rake_carrier/4_place.def"]

[[fault]]
name    = "route_violations"
build   = "python3 tests/cases/route_violations.py"
command = "make -o build/rake_carrier/7_finish.odb check-route-rake_carrier"
says    = "FAIL route.rake_carrier.router_violations"

[[fault]]
name    = "clocks_late_sram_clock"
build   = "python3 tests/cases/clocks_late_sram_clock.py"
command = "make -o build/rake_carrier/7_finish.odb clocks-rake_carrier"
says    = "FAIL clocks.rake_carrier.schedule"
release = true
needs   = ["build/rake_carrier/7_finish.v", "build/rake_carrier/7_finish_slow.spef", "build/rake_carrier/7_finish_fast.spef"]

[[fault]]
name    = "hold_buffers_delay_cells"
build   = "python3 tests/cases/hold_buffers_delay_cells.py"
command = "make -o build/rake_carrier/7_finish.odb hold-buffers-rake_carrier"
says    = "FAIL hold_buffers.rake_carrier"
release = true
needs   = ["build/rake_carrier/7_finish.def"]

[[fault]]
name    = "scan_shift_cut_chain"
build   = "python3 tests/cases/scan_shift_cut_chain.py"
command = "make -o build/rake_carrier/7_finish.odb scan-rake_carrier"
says    = "7 passed, 1 failed"
release = true
needs   = ["build/rake_carrier/7_finish.v"]

[[fault]]
name    = "latches_cut_period"
build   = "python3 tests/cases/latches_cut_period.py"
command = "make -o build/rake_carrier/7_finish.odb latches-rake_carrier-slow"
says    = "FAIL latches.rake_carrier.slow.slot_table.setup"
release = true
needs   = ["build/rake_carrier/7_finish.v", "build/rake_carrier/7_finish_slow.spef"]
