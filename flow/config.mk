# Bonnethead-PAR layout settings

export DESIGN_NAME = bonnethead_par
export PLATFORM = sky130hd

# Kit views
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export LIB_SLOW = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_TYPICAL = $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export LIB_FAST = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef
export SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
# Slew limit on every SRAM input pin, in ns, written into the run-time Liberty
export SRAM_INPUT_SLEW = 0.2

# Timing corners loaded by the layout steps
export CORNERS = ss

# Cells kept out of synthesis and repair
# Enable flip-flops are barred because their scan twin (sedfxtp) costs 0.4 ns at the slow corner.
# and2_0 is barred because its implant breaks npc.2 against most neighbours (55 markers in run 03).
export DONT_USE_CELLS = \
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
    sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* \
    sky130_fd_sc_hd__and2_0
# Scan flip-flops come in only by the scan swap after the floorplan
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# Outline: core 5,143.7 x 1,607.5 um (3.2:1), 54% utilization, snapped to sites (0.46 um) and rows (2.72 um)
export CORE_SITES = 11182
export CORE_ROWS = 591
export CORE_MARGIN_X = 10.12
export CORE_MARGIN_Y = 10.88

# Macro bands, in um from the core's edges
export WEST_ZONE = 360
export MACRO_GAP = 100
export NORTH_CHANNEL = 110
export SOUTH_CHANNEL = 110
# An SRAM's top edge this far above a multiple of the grid step routed clean
export MACRO_TOP_GRID = 6.9
export MACRO_TOP_OFFSET = 0.8

# Keep-out around every macro, and rows held free along the core's east edge for the
# next revision's east-edge port flops
export MACRO_HALO = 6
export EAST_RESERVE = 40

# Taps
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14

# Routing layers: signals and clocks on met1 to met4, met5 for supply straps only
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Power grid
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 54.28
export PDN_MET5_WIDTH = 3.2
export PDN_MET5_PITCH = 54.4

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan: chains 0 to 6 on clk, chain 7 on pclk
export SCAN_CHAINS = 8
export SCAN_PCLK_CHAIN = 7
export SCAN_ENABLE = scan_en

# Corners loaded from the clock tree on: setup repaired at ss, hold at ff
export LAYOUT_CORNERS = ss ff
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1

# Clock tree: a trunk of inverters from the clk pin to a tap in the middle of the core
export CTS_TRUNK_CELL = sky130_fd_sc_hd__clkinv_16
export CTS_TRUNK_STAGES = 4
export CTS_TAP_X = 2582
export CTS_MACRO_BUFFER = sky130_fd_sc_hd__clkbuf_4

# Global routing: capacity cut on met1 and met2
# The router closes met3 and met4 without a reserve, and larger cuts left overflow in the centre band.
export GRT_LAYER_ADJUSTMENTS = met1 0.1 met2 0.05 met3 0 met4 0

# Setup kept in hand on global routes, for the estimates' optimism against sign-off's extraction
# Against sign-off, the estimates are 0.1 ns pessimistic on average and at most 0.24 ns optimistic
# (SRAM read paths). The flow's own extraction reads 0.17 ns worse than sign-off, and 0.3 keeps its
# routed report positive as well (run 10).
export ROUTE_SETUP_SLACK_MARGIN = 0.3

# Antenna diodes, and the margin kept below the ratios
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30

# Decoupling before detailed routing, in pF: each cell's gate capacitance from its drawn gates
# The logic switches about 0.53 nF a cycle in the workload, and the block holds ten times that
# where the static drop is highest (specification, Floorplan).
export DECAP_TARGET_CAP = 5300
export DECAP_CELLS = sky130_fd_sc_hd__decap_12 0.056 sky130_fd_sc_hd__decap_8 0.0345 \
    sky130_fd_sc_hd__decap_6 0.0235 sky130_fd_sc_hd__decap_4 0.0125 sky130_fd_sc_hd__decap_3 0.007

# Detailed routing
export DROUTE_END_ITER = 64

# Fill: plain filler cells in the rows, metal by the platform's rules
# Decap cells in every free site (290,000 of them at 1.0) made the DRC deck's two slowest rules,
# li.3 and li.5, take two and four times as long as plain fill in a window of the layout.
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 \
    sky130_fd_sc_hd__fill_1
export FILL_RULES = $(PLATFORM_DIR)/fill.json

# Extraction rules from the kit, by corner
export RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_MAX = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_NOMINAL = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_MIN = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# Stream-out: the kit's cell and SRAM layouts, and the platform's layer map
export SC_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
export KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
