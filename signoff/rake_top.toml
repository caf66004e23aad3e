# ============================================================================
# rake_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/rake_top.limits.toml"
design  = "designs/rake_top.json"

[vars]
partition_views = "build/rake_carrier/views"

[files]
synth = "build/rake_top/synth.v"
def   = "build/rake_top/7_finish.def"
gds   = "build/rake_top/7_finish.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rake_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rake_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets left to the project
# ----------------------------------------------------------------------------
# Clock, reset and test pins take the same driver as the interfaces, and
# the chains leave on clk_core with half its period.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.1789]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 20

# In shift the tester drives and samples every port on clk_scan, with half
# the period outside the block.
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
# The routed partition's views; an early run before the partition routes
# takes those of its placement with -D partition_views=...
[[macro]]
name = "rake_carrier"
lef  = "$partition_views/rake_carrier.lef"
gds  = "$partition_views/rake_carrier.gds"
lib  = { slow = "$partition_views/rake_carrier_slow.lib", typical = "$partition_views/rake_carrier_typ.lib", fast = "$partition_views/rake_carrier_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_smp_n", "rst_host_n"]
reason = "each pin asserts asynchronously and is released through rake_reset_sync in every domain that it reaches; no reset clears a FIFO word, and the core ends of the sample, packet and response FIFOs take the core reset alone, so a sample-side or host-side reset reaches them only as a synchronized state at a clk_core edge"

[[crossing]]
scheme = "static"
modes  = ["shift"]
from   = ["rst_core_n", "rst_smp_n", "rst_host_n"]
reason = "the tester holds every reset inactive during shift, when test_mode passes the pins straight to the registers"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test pins, set before a test and held through it"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ingress.u_fifo.wr_gray", "u_ingress.u_fifo.rd_gray"]
stages   = 3
gated_by = ["u_ingress.u_smp_up_sync.stage2"]
reason   = "Gray pointers of the sample FIFO between clk_smp and clk_core, three stages each; the core end's stages are held at zero while the sample side is in reset, as its running flag, which travels two stages, says"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.smp_up", "u_bridge.core_up", "u_host_link.link_up", "u_host_link.core_open"]
reason = "running flags of the sample side, the core side and both ends of the host link, seen in the other clock through rake_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.u_fifo.memory*"]
reason = "sample FIFO words have no reset and are read in clk_core only behind the synchronized write pointer, three clk_core edges after they are written; a sample-side reset closes the core end before a pointer that the reset clears can reach it"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_host_link.u_packet_fifo.wr_gray", "u_host_link.u_packet_fifo.rd_gray", "u_host_link.u_response_fifo.wr_gray", "u_host_link.u_response_fifo.rd_gray"]
stages   = 3
gated_by = ["u_host_link.u_host_open_sync.stage2", "u_host_link.u_core_open_sync.stage2"]
reason   = "Gray pointers of the packet and response FIFOs between clk_host and clk_core, three stages each; every stage is held at zero while the other end is in reset, as the link state that travels two stages says"

[[crossing]]
scheme = "qualified"
from   = ["u_host_link.u_packet_fifo.memory*", "u_host_link.u_response_fifo.memory*"]
reason = "packet and response entries have no reset and are read only behind the synchronized write pointer of their FIFO, three reading-clock edges after they are written; a reset of either end closes the other end before a pointer that the reset clears can reach it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_carrier*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps in scan flip-flops, stitches the chains through the top's flip-flops and the partitions and adds lockup latches after synthesis, and the RTL ties scan_out and the partitions' scan_in low; with scan_en low no partition reads scan_in"

# ----------------------------------------------------------------------------
# Registers the structural comparison leaves undecided
# ----------------------------------------------------------------------------
[[retimed]]
registers = ["g_longcode*.u_longcode.bits*"]
reason    = "the comparison of the synthesized top with the RTL leaves the next state of bit 127 of each long-code window undecided; the equivalence check of the synthesized top against the RTL (make equivalence-rake_top) proves the whole netlist"

# ----------------------------------------------------------------------------
# Latches
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------
# Each case damages the copy's build and runs its check with -o on the
# stage databases, or flat timing with CHECK_ALONE, so that make takes the
# finished files as they are and lays nothing out again. The IR-sum case has no entry: its check reads
# the IR logs that the same run writes, and the copy that the fault check
# plants is taken before they exist.
[[fault]]
name    = "scan_missing_lockup"
build   = "python3 tests/cases/scan_missing_lockup.py"
command = "make THREADS=4 -o build/rake_top/4_place.def check-floorplan-rake_top"
says    = "1 domain changes without a lockup latch"
needs   = ["build/rake_top/4_place.def", "build/rake_carrier/views/rake_carrier.lef"]

[[fault]]
name    = "flat_timing_slow_parasitics"
build   = "python3 tests/cases/flat_timing_slow_parasitics.py"
command = "make CHECK_ALONE=1 timing-flat-rake_top-func-slow"
says    = "FAIL timing.rake_top.func.slow.setup"
release = true
needs   = ["build/rake_top/7_finish.v", "build/rake_top/7_finish_slow.spef", "build/rake_carrier/7_finish.v", "build/rake_carrier/7_finish_slow.spef"]

# The stitched SPEF is built first and then damaged. Its stamp holds the
# sums of its inputs alone, so make keeps the damaged copy.
[[fault]]
name    = "flat_timing_boundary_part"
build   = "make CHECK_ALONE=1 stitch-rake_top-slow && python3 tests/cases/flat_timing_boundary_part.py"
command = "make CHECK_ALONE=1 timing-flat-rake_top-func-slow"
says    = "of wire, and its parts sum to"
release = true
needs   = ["build/rake_top/7_finish.v", "build/rake_top/7_finish_slow.spef", "build/rake_carrier/7_finish.v", "build/rake_carrier/7_finish_slow.spef"]

[[fault]]
name    = "xcheck_unreset_host"
build   = "python3 tests/cases/xcheck_unreset_host.py"
command = "make -o build/rake_top/synth.v -o build/rake_top/7_finish.odb -o build/rake_carrier/7_finish.odb xcheck"
says    = "synth: FAIL: host_in_ready unknown"
release = true
needs   = ["build/rake_top/synth.v", "build/rake_top/7_finish.v", "build/rake_carrier/7_finish.v"]

[[fault]]
name    = "xcheck_unreset_symbol"
build   = "python3 tests/cases/xcheck_unreset_symbol.py"
command = "make -o build/rake_top/synth.v -o build/rake_top/7_finish.odb -o build/rake_carrier/7_finish.odb xcheck"
says    = "synth: FAIL: sym_data unknown"
release = true
needs   = ["build/rake_top/synth.v", "build/rake_top/7_finish.v", "build/rake_carrier/7_finish.v"]
