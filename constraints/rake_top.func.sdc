# ============================================================================
# rake_top.func.sdc
# Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 6.3578
set smp_period  25.4313
set host_period 10.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp  -period $smp_period  [get_ports clk_smp]
create_clock -name clk_host -period $host_period [get_ports clk_host]

set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -setup 0.80 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_host]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_smp clk_host}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# test_mode and scan_en are held low in functional operation: the clock
# muxes pass the functional clocks, the reset synchronizers are in use and
# the clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chain inputs are held low with scan_en, and reach only the scan
# inputs of flip-flops that scan_en keeps on their functional data.
set_case_analysis 0 [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without drivers, because the abstract would
# otherwise count the driving cell into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Sample bus (clk_smp)
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk_smp]
set_input_delay  {*}$outside -max 11.4 [get_ports smp_data*]
set_input_delay  {*}$outside -min 0.0  [get_ports smp_data*]

# ----------------------------------------------------------------------------
# Symbol output (clk_core)
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 2.8 [get_ports sym_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$outside -max 2.8 [get_ports {sym_valid sym_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_valid sym_data*}]

# The chains end in the partitions, so their outputs leave on clk_core.
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0                        [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Scan data in functional operation
# ----------------------------------------------------------------------------
# With scan_en held low no scan input reaches a register and scan_out
# carries no data that anything reads, yet the scan flip-flops check the
# setup of their scan input whatever scan_en says. Each chain hop, within
# one clock or across a lockup latch between domains, is bounded here by
# half the scan period, which mode shift needs, in place of the core
# period. The pins exist once the layout has swapped in the scan
# flip-flops, so synthesis reads no such bound. The bound is safe because
# the finished netlist, with scan_en held low, is proved equal to the RTL
# (make equivalence-final-rake_top), so no scan input reaches a register
# in this mode.
set scan_hop_bound [expr {0.5 * 40.0}]
set_max_delay $scan_hop_bound -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0} {
    set_max_delay $scan_hop_bound -ignore_clock_latency -to $scan_data_pins
}

# ----------------------------------------------------------------------------
# Host link (clk_host)
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk_host]
set_input_delay  {*}$outside -max 5.0 [get_ports {host_in_data* host_in_valid host_out_ready}]
set_input_delay  {*}$outside -min 0.0 [get_ports {host_in_data* host_in_valid host_out_ready}]
set_output_delay {*}$outside -max 5.0 [get_ports {host_in_ready host_out_data* host_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {host_in_ready host_out_data* host_out_valid}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset pin is asynchronous and reaches only the first stages of
# reset synchronizers, whose release is retimed in their own domain. Every
# pin enters a clk_core synchronizer, so the bound is one clk_core period,
# and there is no hold check against any clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_smp_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_host_n}]

# ----------------------------------------------------------------------------
# Sample FIFO (clk_smp to clk_core)
# ----------------------------------------------------------------------------
# The Gray write pointer changes one bit per word. Bounding it to one
# clk_core period keeps its bits within one sampling edge of each other.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks clk_smp] -to [get_cells *u_ingress.u_fifo.u_wr_gray_sync.stage1*]
set_false_path -hold \
    -from [get_clocks clk_smp] -to [get_cells *u_ingress.u_fifo.u_wr_gray_sync.stage1*]

# The read pointer returns to clk_smp under the same rule.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks clk_core] -to [get_cells *u_ingress.u_fifo.u_rd_gray_sync.stage1*]
set_false_path -hold \
    -from [get_clocks clk_core] -to [get_cells *u_ingress.u_fifo.u_rd_gray_sync.stage1*]

# A FIFO word is written at least two clk_core cycles before the pointer
# that shows it, so the read of the word is bounded to one clk_core period.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells *u_ingress.u_fifo.memory*] -to [get_clocks clk_core]
set_false_path -hold \
    -from [get_cells *u_ingress.u_fifo.memory*] -to [get_clocks clk_core]

# The sample side's running flag, which turns a sample-domain reset into a
# flush, is seen in clk_core through its own synchronizer.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks clk_smp] -to [get_cells *u_ingress.u_smp_up_sync.stage1*]
set_false_path -hold \
    -from [get_clocks clk_smp] -to [get_cells *u_ingress.u_smp_up_sync.stage1*]

# ----------------------------------------------------------------------------
# Packet and response FIFOs (clk_host and clk_core)
# ----------------------------------------------------------------------------
# Write pointer of the packet FIFO and read pointer of the response FIFO,
# both Gray coded and bounded to one clk_core period as above.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks clk_host] -to [get_cells {*u_host_link.u_packet_fifo.u_wr_gray_sync.stage1* *u_host_link.u_response_fifo.u_rd_gray_sync.stage1*}]
set_false_path -hold \
    -from [get_clocks clk_host] -to [get_cells {*u_host_link.u_packet_fifo.u_wr_gray_sync.stage1* *u_host_link.u_response_fifo.u_rd_gray_sync.stage1*}]

# Read pointer of the packet FIFO and write pointer of the response FIFO,
# returning to clk_host under the same rule.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks clk_core] -to [get_cells {*u_host_link.u_packet_fifo.u_rd_gray_sync.stage1* *u_host_link.u_response_fifo.u_wr_gray_sync.stage1*}]
set_false_path -hold \
    -from [get_clocks clk_core] -to [get_cells {*u_host_link.u_packet_fifo.u_rd_gray_sync.stage1* *u_host_link.u_response_fifo.u_wr_gray_sync.stage1*}]

# A packet entry is written at least two clk_core cycles before the
# pointer that shows it, so its read is bounded to one clk_core period.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells *u_host_link.u_packet_fifo.memory*] -to [get_clocks clk_core]
set_false_path -hold \
    -from [get_cells *u_host_link.u_packet_fifo.memory*] -to [get_clocks clk_core]

# A response word is written at least two clk_host cycles before the
# pointer that shows it. It takes the same bound, the shorter period.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_cells *u_host_link.u_response_fifo.memory*] -to [get_clocks clk_host]
set_false_path -hold \
    -from [get_cells *u_host_link.u_response_fifo.memory*] -to [get_clocks clk_host]

# The core side's ready state and the core ends' link state reach clk_host
# through their own synchronizers.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks clk_core] -to [get_cells {*u_host_link.u_core_up_sync.stage1* *u_host_link.u_core_open_sync.stage1*}]
set_false_path -hold \
    -from [get_clocks clk_core] -to [get_cells {*u_host_link.u_core_up_sync.stage1* *u_host_link.u_core_open_sync.stage1*}]

# The host side's link state reaches clk_core the same way.
set_max_delay -ignore_clock_latency $core_period \
    -from [get_clocks clk_host] -to [get_cells *u_host_link.u_host_open_sync.stage1*]
set_false_path -hold \
    -from [get_clocks clk_host] -to [get_cells *u_host_link.u_host_open_sync.stage1*]
