# ============================================================================
# rake_carrier.func.sdc
# Carrier partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 6.3578

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.20 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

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
# The top holds scan_en low in functional operation, so the clock gates
# follow their functional enables and the scan multiplexers pass functional
# data. test_mode low selects the partition's own reset synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# The top registers both sides of every partition port. Half the period is
# left to the top's register and its wiring, and the partition keeps the
# other half.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget  [expr {0.5 * $period}]

# Reset, released by the top's synchronizer and again by the partition's
set_input_delay  {*}$outside -max $budget [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0.0     [get_ports rst_core_n]

# Samples
set_input_delay  {*}$outside -max $budget [get_ports {smp_valid smp_data* smp_flush}]
set_input_delay  {*}$outside -min 0.0     [get_ports {smp_valid smp_data* smp_flush}]

# Configuration and status
set_input_delay  {*}$outside -max $budget [get_ports {cfg_valid cfg_write cfg_addr* cfg_data*}]
set_input_delay  {*}$outside -min 0.0     [get_ports {cfg_valid cfg_write cfg_addr* cfg_data*}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_ready sts_valid sts_data*}]
set_output_delay {*}$outside -min 0.0     [get_ports {cfg_ready sts_valid sts_data*}]

# Symbols
set_input_delay  {*}$outside -max $budget [get_ports sym_ready]
set_input_delay  {*}$outside -min 0.0     [get_ports sym_ready]
set_output_delay {*}$outside -max $budget [get_ports {sym_valid sym_data*}]
set_output_delay {*}$outside -min 0.0     [get_ports {sym_valid sym_data*}]

# Scan chains
set_input_delay  {*}$outside -max $budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0     [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0     [get_ports scan_out*]
