# ============================================================================
# rake_top.shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# In shift every clock mux passes clk_scan, so it is the only clock.
set period 40.0

create_clock -name clk_scan -period $period [get_ports clk_scan]
set_clock_uncertainty -setup 0.80 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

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
# Shift holds test_mode and scan_en high: the clock muxes select clk_scan,
# every clock gate is open and every scan flip-flop takes its chain input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset inactive while the chains shift. With
# test_mode high the reset pins drive the registers directly.
set_case_analysis 1 [get_ports {rst_core_n rst_smp_n rst_host_n}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without drivers, because the abstract would
# otherwise count the driving cell into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets (clk_scan)
# ----------------------------------------------------------------------------
# The tester drives and samples every port on clk_scan with half the period
# outside the block.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set budget  [expr {0.5 * $period}]

# Scan chains
set_input_delay  {*}$outside -max $budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0     [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0     [get_ports scan_out*]

# Functional ports, which still reach data pins during shift
set_input_delay  {*}$outside -max $budget [get_ports {smp_data* sym_ready host_in_data* host_in_valid host_out_ready}]
set_input_delay  {*}$outside -min 0.0     [get_ports {smp_data* sym_ready host_in_data* host_in_valid host_out_ready}]
set_output_delay {*}$outside -max $budget [get_ports {sym_valid sym_data* host_in_ready host_out_data* host_out_valid}]
set_output_delay {*}$outside -min 0.0     [get_ports {sym_valid sym_data* host_in_ready host_out_data* host_out_valid}]
