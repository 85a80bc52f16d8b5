# Bonnethead-PAR synthesis margin

# Plan the core clock's paths for the layout's wires
# Synthesis meets the clock by its own estimate with about 0.1 ns to spare, and the placed netlist then
# misses it by 0.3 to 0.9 ns before each repair, which rebuilds the lanes' arithmetic at a higher cost.
# Synthesis reads this file after the functional constraints; the layout and sign-off do not.
set_clock_uncertainty -setup 1.0 [get_clocks clk]
