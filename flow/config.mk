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

# Timing corners loaded by the layout steps
export CORNERS = ss

# Cells kept out of synthesis and repair
# Enable flip-flops are barred because their scan twin (sedfxtp) costs 0.4 ns at the slow corner.
export DONT_USE_CELLS = \
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
    sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
# Scan flip-flops come in only by the scan swap after the floorplan
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# Outline: core about 5,250 x 1,640 um, snapped to sites (0.46 um) and rows (2.72 um)
export CORE_SITES = 11413
export CORE_ROWS = 603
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
# next revision's east-edge pin flops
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
