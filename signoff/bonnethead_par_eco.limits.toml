# Bonnethead-PAR, iterative peak-to-average reducer: the specification's limits.
# One level, the whole block (top module bonnethead_par), signed off flat.
# Targets: slow corner ss_100C_1v60 for setup, hold also at ff_n40C_1v95 (the kit's default corners).

kind = "block"
kit = "sky130hd"
cells = 180000                 # ceiling: twice the planned 90,000 standard cells at 8 points per cycle

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "met4"             # signals and clocks on met1 to met4
top_supply_layer = "met5"      # met5 carries only the chip grid's straps, which the block's met4 straps meet

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0 }   # each of the twelve SRAM macros

# Clocks. Modes: "func" (functional) and "shift" (scan shift).
[[timing.clock]]               # core clock, 144 x the 744.1875 kHz sample rate (107.163 MHz)
name = "clk"
modes = ["func"]
period_ns = 9.3316
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]               # APB clock, asynchronous to clk
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]               # scan shift, 25 MHz, on every clock pin
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Ports. Budgets count from the mean clock arrival at the registers: neighbours see the same insertion.
[[timing.port]]                # clock pins, driven by the chip's clock tree
name = ["clk", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]                # mapper link, north edge
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]                # pulse-shaper link, east edge
name = ["ps_*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]                # APB, west edge, timed against pclk
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]                # every other port in functional mode (reset, test and scan pins)
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]                # every port in scan shift
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Throughput: one symbol (2,160 samples) every 311,040 clocks at the largest iteration count
# of the built size (32 at 8 points per cycle). The testbench's workload run prints
# 'FIGURE symbol_cycles N': clocks from one symbol's first output sample to the next symbol's,
# at that iteration count, with the mapper and the pulse shaper never stalling.
[[goal]]
figure = "bench_symbol_cycles"
max = 311040

# Outline: 3.2:1, long side east-west, at 54% utilization of cells, taps and macros over the core.
# The frozen RTL's cells, taps and macros take about 4.46 mm2, so the core is about 5,144 x 1,608 um
# and the die about 5,164 x 1,629 um.
[[goal]]
figure = "die_area_um2"
max = 8420000
