# ----------------------------------------------------------------------------
# cluster_timer.tcl : block settings for the physical flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set ::env(DESIGN_NAME)      cluster_timer
set ::env(PLATFORM)         ihp-sg13g2
set ::env(PLATFORM_DIR)     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(SRAM_DIR)         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::env(MACRO_MASTERS)    {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set ::env(TECH_LEF)         $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set ::env(SC_LEF)           $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set ::env(SLOW_LIB_FILES)   $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set ::env(FAST_LIB_FILES)   $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set ::env(SDC_FILE)         constraints/cluster_timer_func.sdc

# Inferred clock gates use the kit's gate with a test enable, as the RTL's own
# gates do. The drive-2 reset flop has no scan twin.
set ::env(DONT_USE_CELLS)   {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}
set ::env(CLOCK_GATE_CELL)  sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen with the RTL. The boxes come from 54% starting utilization
# of the frozen netlist on a 3:2 die with margins of about 20 um, and the
# floorplan check holds them to those targets.
set ::env(DIE_AREA)         {0 0 2075.04 1383.48}
set ::env(CORE_AREA)        {20.16 22.68 2054.88 1360.80}
set ::env(CORE_UTILIZATION) 54
set ::env(DIE_ASPECT_RATIO) 1.5
set ::env(CORE_MARGIN)      20
set ::env(PLACE_SITE)       CoreSite

# Each flop counts at the area of its scan twin when the outline is sized.
# Buffers and tie cells are left out of the logic cell count.
set ::env(BUFFER_TIE_PATTERN) {^sg13g2_(buf|tiehi|tielo|dlygate)}

set ::env(SCAN_FLOP_MAP) {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Stripes from south to north
set ::env(STRIPE_ORDER)       {lane0 lane1 engine lane2 lane3}
set ::env(LANE_STRIPE_HEIGHT) 260

# Macro roles by instance path
set ::env(LANE_PATTERN)       {g_lane\[([0-3])\]}
set ::env(CAL_PATTERN)        {u_cal_sram}
set ::env(DELAY_PATTERN)      {u_delay_sram}
set ::env(BANK_A_PATTERN)     {g_bank\[0\]}
set ::env(BANK_B_PATTERN)     {g_bank\[1\]}

set ::env(BANK_CHANNEL)       80
set ::env(HALO_PIN_EDGE)      10
set ::env(HALO_OTHER_EDGES)   2
set ::env(HALO_SIDE_EDGES)    32

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set ::env(IO_PLACER_H)        Metal3
set ::env(IO_PLACER_V)        Metal2
set ::env(CLOCK_PIN_SPAN)     200

set ::env(SOUTH_PORTS) {
    ahb_* wsi wso selectwir capturewr shiftwr updatewr scan_in* scan_out* scan_en test_mode
}
set ::env(CLOCK_PORTS)        {clk_core rst_core_n hclk hresetn wrck wrstn}
set ::env(EAST_PORTS)         {clu_*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set ::env(GRID_RING_WIDTH)      5.0
set ::env(GRID_RING_SPACING)    2.0
set ::env(GRID_RING_OFFSET)     4.5
set ::env(GRID_RAIL_WIDTH)      0.44
set ::env(GRID_TM1_WIDTH)       4.0
set ::env(GRID_TM1_PITCH)       50.0
set ::env(GRID_TM2_WIDTH)       4.0
set ::env(GRID_TM2_PITCH)       50.0
set ::env(GRID_MACRO_M5_WIDTH)  2.0
set ::env(GRID_MACRO_M5_PITCH)  20.0
set ::env(SUPPLY_PIN_LENGTH)    20.0
set ::env(SUPPLY_PINS_PER_EDGE) 3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set ::env(MIN_ROUTING_LAYER)  Metal2
set ::env(MAX_ROUTING_LAYER)  Metal5
set ::env(PLACE_DENSITY)      0.60
set ::env(REGION_DENSITY_MAX) 0.60
set ::env(DOUT_REACH)         50

# Tie cells shared by nearby pins, span as half perimeter in microns
set ::env(TIE_FANOUT)          8
set ::env(TIE_SPAN)            60

# Reset and scan enable trees, built after placement by fanout and location
set ::env(RESET_SYNCHRONIZERS) {u_core_reset u_core_sync_reset}
set ::env(RESET_PORTS)         {hresetn wrstn}
set ::env(FANOUT_TREE_PORTS)   {hresetn wrstn scan_en}
set ::env(RESET_FANOUT)        8
set ::env(RESET_BUFFER_CELLS)  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::env(RESET_BUFFER_RC)     0.2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set ::env(SCAN_CHAINS)        8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set ::env(CTS_BUF_LIST)         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::env(CTS_ROOT_BUF)         sg13g2_buf_16
set ::env(CTS_CLUSTER_SIZE)     8
set ::env(CTS_CLUSTER_DIAMETER) 200
set ::env(CTS_MAX_SKEW)         0.10

# The macros' clock pins are reached this much earlier than the registers,
# in ns by corner, for hold at the SRAM inputs.
set ::env(MACRO_CLOCK_EARLY)    {slow 0.45 fast 0.25}
set ::env(CLOCK_TRUNK_PORTS)    {clk_core}
set ::env(CLOCK_GATE_PATTERN)   {lgcp}

# A trunk wire enters a default-width pin at the default width. It may do so
# over the pin's shape and this many routing tracks beyond it.
set ::env(TRUNK_TAPER_TRACKS)   3
set ::env(HOLD_SLACK_MARGIN)    0.1

# Setup slack that the repairs on global routes and after routing aim for.
# At 0.3 ns the routed layout kept +0.52 ns and 7,000 um2 more repair cells
# than at 0.15 ns, which left +0.35 ns against the +0.30 ns that sign-off
# needs.
set ::env(SETUP_SLACK_MARGIN)   0.15

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One of each gate that a metal-only fix is likely to need, a strong buffer
# and a reset scan flop. Groups of twelve keep 63 groups under 800 cells.
set ::env(SPARE_CELLS) {
    sg13g2_sdfrbp_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1
    sg13g2_nor3_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_xnor2_1
    sg13g2_mux2_1 sg13g2_buf_4
}
set ::env(SPARE_GROUP_WIDTH) 20.16
set ::env(SPARE_GROUP_ROWS)  3
set ::env(SPARE_PITCH)       166
set ::env(SPARE_RADIUS)      200
set ::env(SPARE_MIN_GROUPS)  45
set ::env(SPARE_MIN_CELLS)   550
set ::env(SPARE_MAX_CELLS)   800
