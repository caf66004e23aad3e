# ============================================================================
# rake_carrier.cfg.tcl
# Layout settings of the carrier partition
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set ::env(DESIGN_NAME)          rake_carrier
set ::env(SRAM_LEF_DIR)         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set ::env(SRAM_LIB_DIR)         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set ::env(MACRO_NAMES)          {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set ::env(DONT_USE_CELLS)       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Cell area (flip-flops counted as their scan twins) over the rows left
# after macros and halos are cut out.
set ::env(CORE_UTILIZATION)     62

# The die area goal of 2.350 mm2 binds the height. At 62% the netlist of
# the age-based start judgment needs 416 rows, a die of 2.366 mm2, so the
# core stands at 413 rows, the height of release 1.5.
set ::env(CORE_HEIGHT)          1561.14

# One row above and below the core and five sites beside it. The south
# pins need no more, and the SRAMs stand on the core's edges.
set ::env(CORE_MARGIN_X)        2.40
set ::env(CORE_MARGIN_Y)        3.78

# Chip-queue SRAMs stand on the west side of the core and deskew SRAMs on
# the east side, taken in instance name order. Each place is side, stack
# (hanging from the north edge or standing on the south edge), gap to the
# edge or to the SRAM before it in that stack, orientation and, where
# given, the distance from the core's west or east edge. R0 has its pins on
# the south edge, MX on the north edge. The chip-queue SRAMs that stand
# back to back keep 10 um apart: abutted, the kit's DRC deck found 516
# well-spacing errors (NW.b1) along their backs. The deskew pair abuts.
# The deskew pin channel is closed to the east by the core edge, so the two
# SRAMs above it stand in from that edge, which leaves its far end a way
# north beside them.
set ::env(SRAM_WEST_MASTER)     RM_IHPSG13_1P_256x64_c2_bm_bist
set ::env(SRAM_EAST_MASTER)     RM_IHPSG13_2P_256x32_c2_bm_bist
set ::env(SRAM_PLACES) {
    {west north   0  R0}
    {west north 120  MX}
    {west north  10  R0}
    {east north   0  R0}
    {east south   0  MX}
    {east south 150  R0  19.20}
    {east south   0  MX  19.20}
}
set ::env(SRAM_PIN_CHANNEL)     60.0
# Two short-edge halos between the SRAMs of the north row
set ::env(SRAM_NORTH_GAP)       4.80

# Rows keep 5 um from an SRAM's long edges, where its pins are, and 2.4 um
# from its short edges, which carry none. The global-route overflow along
# the pin edges was no higher with 5 um than with 10 um, and higher with
# 2.4 um, so 5 um keeps some room for the pins.
set ::env(MACRO_HALO_X)         2.40
set ::env(MACRO_HALO_Y)         5.0

# Signal pins on the south edge, by interface, as shares of the die width.
# The east half of the edge lies under the deskew stack.
set ::env(IO_SOUTH_GROUPS) {
    {smp_*                                  0.02 0.14}
    {cfg_* sts_*                            0.15 0.28}
    {test_mode scan_en scan_in* scan_out*   0.29 0.33}
    {sym_*                                  0.34 0.48}
    {clk_core rst_core_n                    0.49 0.51}
}
set ::env(IO_PLACER_H)          Metal3
set ::env(IO_PLACER_V)          {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Routing layers and tracks
# ----------------------------------------------------------------------------
set ::env(MIN_ROUTING_LAYER)    Metal2
set ::env(MAX_ROUTING_LAYER)    Metal5
set ::env(ROUTING_LAYER_ADJUSTMENTS) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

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
set ::env(SCAN_SYNC_STAGES)     {*stage1*}
set ::env(SCAN_ROW_BAND)        30.24
set ::env(SCAN_PARTITION_MASTER) {}
set ::env(TIEHI_CELL_AND_PORT)  {sg13g2_tiehi L_HI}
set ::env(TIELO_CELL_AND_PORT)  {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ::env(PDN_RAIL_WIDTH)       0.44
set ::env(PDN_PIN_LAYER)        TopMetal1
set ::env(PDN_TOP_LAYER)        TopMetal1
set ::env(PDN_TOP_WIDTH)        2.20
set ::env(PDN_TOP_PITCH)        50.00
set ::env(PDN_TOP_OFFSET)       10.00
set ::env(PDN_MACRO_LAYER)      Metal5
set ::env(PDN_MACRO_WIDTH)      2.00
set ::env(PDN_MACRO_PITCH)      20.00
set ::env(PDN_MACRO_OFFSET)     4.00

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set ::env(PLACE_DENSITY)        0.68
set ::env(OCV_DERATE)           0.05

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set ::env(CTS_BUF_LIST)         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::env(CTS_ROOT_BUF)         sg13g2_buf_16
set ::env(CTS_CLUSTER_SIZE)     8
# Leaves gather sinks from 120 um. Within 60 um they averaged 3.6 sinks
# against the fanout limit of 8, and the tree took 3,400 buffers.
set ::env(CTS_CLUSTER_DIAMETER) 120
set ::env(CTS_MAX_SKEW)         0.3

# Scheduled SRAM clocks: each group is an SRAM master, its clock pins and
# its intended offset (ns before the mean flip-flop arrival), which must
# hold within the band at the slow and the fast corner. The intents are
# derived in the floorplan document (section 5.1). The best few taps by
# estimate are tried with their own wires.
set ::env(CLOCK_SCHEDULE_GROUPS) {
    {chip_queue  RM_IHPSG13_1P_256x64_c2_bm_bist  {A_CLK}        0.29}
    {deskew      RM_IHPSG13_2P_256x32_c2_bm_bist  {A_CLK B_CLK}  0.26}
}
set ::env(CLOCK_SCHEDULE_DRIVERS)    {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16}
set ::env(CLOCK_SCHEDULE_STAGE)      sg13g2_buf_4
set ::env(CLOCK_SCHEDULE_CANDIDATES) 12

# The partition has one clock tree in every mode.
set ::env(TEST_CLOCK_BALANCED)  {}
# Sign-off's extraction read one path 17 ps worse than the flow's own after
# routing, and with 50 ps of setup margin one layout still missed by 5 ps
# there, so repair keeps 100 ps.
set ::env(SETUP_SLACK_MARGIN)   0.10
set ::env(HOLD_SLACK_MARGIN)    0.1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Margins over the slack extracted at both corners, below which the routed
# database is repaired.
set ::env(ECO_SETUP_MARGIN)     0.02
set ::env(ECO_HOLD_MARGIN)      0.02
set ::env(ECO_ROUNDS)           3

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set ::env(FILL_CELLS)           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
