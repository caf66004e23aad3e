# ============================================================================
# rake_carrier.shift.sdc
# Carrier partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# In shift the top's clock muxes pass clk_scan to the partition's only
# clock port.
set period 40.0

create_clock -name clk_scan -period $period [get_ports clk_core]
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
# Shift holds scan_en high: every clock gate is open and every scan
# flip-flop takes its chain input. test_mode high takes the reset straight
# from the pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_core_n]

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
# Port budgets
# ----------------------------------------------------------------------------
# As in functional mode, half the period is left to the top's side of
# each port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set budget  [expr {0.5 * $period}]

# Scan chains
set_input_delay  {*}$outside -max $budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0     [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0     [get_ports scan_out*]

# Functional ports, which still reach data pins during shift
set_input_delay  {*}$outside -max $budget [get_ports {smp_valid smp_data* smp_flush cfg_valid cfg_write cfg_addr* cfg_data* sym_ready}]
set_input_delay  {*}$outside -min 0.0     [get_ports {smp_valid smp_data* smp_flush cfg_valid cfg_write cfg_addr* cfg_data* sym_ready}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_ready sts_valid sts_data* sym_valid sym_data*}]
set_output_delay {*}$outside -min 0.0     [get_ports {cfg_ready sts_valid sts_data* sym_valid sym_data*}]
