# ============================================================================
# rake_top.cfg.tcl
# Layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set ::env(DESIGN_NAME)          rake_top
set ::env(SRAM_LEF_DIR)         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set ::env(SRAM_LIB_DIR)         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set ::env(MACRO_NAMES)          {}
set ::env(PARTITION_MASTER)     rake_carrier
set ::env(DONT_USE_CELLS)       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The four partitions stand in one row over the spine, each facing it with
# its south edge. The spine is sized for the wires along its middle, the
# notch takes a fifth of the bounding box under the spine's west part, and
# a narrow foot closes the L at the east end.
set ::env(TOP_PARTITIONS)       {u_carrier0 u_carrier1 u_carrier2 u_carrier3}
set ::env(TOP_CHANNEL)          30.0
set ::env(TOP_EDGE_MARGIN)      5.04
set ::env(TOP_SPINE_HEIGHT)     240.0
set ::env(TOP_FOOT_WIDTH)       60.0
set ::env(TOP_NOTCH_SHARE)      0.20
set ::env(CORE_MARGIN)          5.04
set ::env(PARTITION_HALO)       10.0

# Pins by interface, each group spread over a share of its edge. North pins
# lie in the channel between two partitions, the sample bus and its clock
# on the notch's north edge below the middle of the row, the symbol output
# at the spine's east end.
# clk_scan enters by the host link's channel, the one nearest the core
# clock mux. From the scan channel its wire ran 1.75 mm along the spine to
# that mux and took 1.2 ns of the shift insertion delay.
set ::env(IO_NORTH_GROUPS) {
    {{test_mode scan_en scan_in* scan_out*}             u_carrier0 u_carrier1}
    {{host_in_* host_out_* clk_host rst_host_n clk_scan} u_carrier1 u_carrier2}
}
# The router takes the notch as an obstruction, and a pin that touches it
# counts as a short, so pins on the notch's edges stand this far inside.
set ::env(IO_NOTCH_INSET)       0.30
set ::env(IO_NOTCH_NORTH) {
    {{smp_data*}                                        0.44 0.50}
    {{clk_smp rst_smp_n}                                0.50 0.51}
}
set ::env(IO_SPINE_EAST)        {{sym_* clk_core rst_core_n}    0.10 0.90}
set ::env(IO_PLACER_H)          {Metal3 Metal5}
set ::env(IO_PLACER_V)          {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Routing layers and tracks
# ----------------------------------------------------------------------------
set ::env(MIN_ROUTING_LAYER)    Metal2
set ::env(MAX_ROUTING_LAYER)    TopMetal1
# The spine's rows are under a third full, so Metal3 keeps a quarter of its
# tracks for the cells' pins rather than the partition's half, and Metal5,
# which carries no power and no pins, a tenth.
set ::env(ROUTING_LAYER_ADJUSTMENTS) {Metal2 0.65 Metal3 0.25 Metal4 0.15 Metal5 0.10 TopMetal1 0.15}
set ::env(PARTITION_DIODE)      sg13g2_antennanp

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set ::env(SCAN_CHAINS)          8
set ::env(SCAN_FLOP_MAP) {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set ::env(SCAN_LOCKUP_CELL)     sg13g2_dllrq_1
set ::env(SCAN_SYNC_STAGES)     {*stage1* *stage2*}
set ::env(SCAN_ROW_BAND)        30.24
set ::env(SCAN_PARTITION_MASTER) rake_carrier
set ::env(TIEHI_CELL_AND_PORT)  {sg13g2_tiehi L_HI}
set ::env(TIELO_CELL_AND_PORT)  {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ::env(PDN_RAIL_WIDTH)       0.44
set ::env(PDN_PIN_LAYER)        TopMetal2
set ::env(PDN_TOP_LAYER)        TopMetal1
set ::env(PDN_TOP_WIDTH)        2.20
set ::env(PDN_TOP_PITCH)        50.00
set ::env(PDN_TOP_OFFSET)       10.00
set ::env(PDN_POWER_LAYER)      TopMetal2
set ::env(PDN_POWER_WIDTH)      4.00
set ::env(PDN_POWER_PITCH)      40.00
set ::env(PDN_POWER_OFFSET)     10.00

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set ::env(PLACE_DENSITY)        0.40

# Each long-code unit, with the gates that feed its registers alone, is
# placed in a region of the spine's upper 120 um in front of its own
# partition. Left free, the placer gathered all four in the middle of the
# spine. The shared units take the rows below the regions.
set ::env(TOP_REGIONS) {
    {g_longcode[0]. u_carrier0}
    {g_longcode[1]. u_carrier1}
    {g_longcode[2]. u_carrier2}
    {g_longcode[3]. u_carrier3}
}
set ::env(TOP_SHARED_UNITS)     {u_ingress u_host_link u_bridge u_sym_arbiter u_core u_sample u_host u_link}
set ::env(TOP_REGION_DEPTH)     120.0

# test_mode selects each clock mux through a buffer chain of its own, with
# a buffer every 150 um and a larger leaf beside each select pin. A select
# must switch no slower than the mux's clock inputs, which the sample clock
# drives at 34 ps (slow) and 14 ps (fast), and the leaf's edge follows the
# chain's.
set ::env(TEST_SELECT_PORT)     test_mode
set ::env(TEST_SELECT_PINS)     {u_core_clock_mux.u_mux/S u_sample_clock_mux.u_mux/S u_host_clock_mux.u_mux/S}
set ::env(TEST_SELECT_BUFFER)   sg13g2_buf_8
set ::env(TEST_SELECT_LEAF)     sg13g2_buf_16
set ::env(TEST_SELECT_SPACING)  150.0
set ::env(OCV_DERATE)           0.05

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set ::env(CTS_BUF_LIST)         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::env(CTS_ROOT_BUF)         sg13g2_buf_16
set ::env(CTS_CLUSTER_SIZE)     8
set ::env(CTS_CLUSTER_DIAMETER) 60
set ::env(CTS_MAX_SKEW)         0.3
set ::env(CLOCK_SCHEDULE_GROUPS) {}

# In shift clk_scan passes every clock mux. It is delayed ahead of the
# sample and host muxes until their trees' registers arrive with the top's
# clk_core registers, whose tree is about 2 ns longer.
set ::env(TEST_CLOCK_PORT)       clk_scan
# Clock mux places (um), on rows beside the test clock's entry at x = 3035
set ::env(CLOCK_MUX_PLACES) {
    u_core_clock_mux.u_mux   3086.40 495.18
    u_sample_clock_mux.u_mux 3026.88 491.40
    u_host_clock_mux.u_mux   3031.68 551.88
}
set ::env(TEST_CLOCK_REFERENCE)  {u_core_clock_mux.u_mux clk_core}
set ::env(TEST_CLOCK_BALANCED)   {u_sample_clock_mux.u_mux clk_smp u_host_clock_mux.u_mux clk_host}
set ::env(TEST_CLOCK_DELAY_CELL) sg13g2_dlygate4sd1_1
set ::env(TEST_CLOCK_MAX_CELLS)  24
# Centre of the partition's register arrivals behind its clock pin at
# slow, midway between the earliest and the latest of the partition's own
# clock check (run 28: 1.486 and 1.866 ns, mean 1.587). A few late
# registers pull the mean below the centre, and a partition pin delayed to
# the mean took the flat skew to 0.707 ns.
set ::env(PARTITION_CLOCK)            clk_core
set ::env(PARTITION_REGISTER_ARRIVAL) 1.676
set ::env(PARTITION_CLOCK_DELAY_CELL) sg13g2_dlygate4sd1_1
set ::env(PARTITION_CLOCK_MAX_CELLS)  6
# Setup read up to 0.38 ns worse after detailed routing than at global
# route, so the repair there keeps 0.1 ns in hand.
set ::env(SETUP_SLACK_MARGIN)   0.1
set ::env(HOLD_SLACK_MARGIN)    0.1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Margins over the slack extracted at both corners, below which the routed
# database is repaired. The top is timed here on the partitions' views, and
# flat timing of run 24 read a hold path into the sample FIFO 0.09 ns worse
# in shift at the slow corner (-0.058 ns against +0.031 ns), so hold keeps
# a wider margin.
set ::env(ECO_SETUP_MARGIN)     0.02
set ::env(ECO_HOLD_MARGIN)      0.12
set ::env(ECO_ROUNDS)           3

# Slew and capacitance kept in hand, in percent of each limit. Sign-off
# extracts on its own and scales the slow corner's capacitance by 12%,
# the flow by 11%, so a load that the flow reads just under its limit can
# lie over it at sign-off.
set ::env(ECO_ELECTRICAL_MARGIN) 3

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set ::env(FILL_CELLS)           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
