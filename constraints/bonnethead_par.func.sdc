# Bonnethead-PAR functional constraints

set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Core clock
create_clock -name clk -period 9.3316 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Derates on cells and wires
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs further, as they have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {clk pclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Test ports
# Sign-off holds them low, as the functional mode does (its configuration sets TEST_PORTS).
# The flow leaves them free, so that shift paths get hold repair and scan_en gets a buffer tree.
set test_held [expr {[info exists ::TEST_PORTS] && $::TEST_PORTS eq "held"}]
if {$test_held} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Reset synchronizers are in use and the macros selectable in functional mode
    set_case_analysis 0 [get_ports test_mode]
}

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# Mapper link
set mapper_inputs [get_ports {map_valid map_data[*] map_index[*] map_last}]
set_input_delay {*}$at_clk -max 3.3 $mapper_inputs
set_input_delay {*}$at_clk -min 0.0 $mapper_inputs
set_output_delay {*}$at_clk -max 3.3 [get_ports map_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports map_ready]

# Pulse-shaper link
set shaper_outputs [get_ports {ps_valid ps_data[*] ps_last}]
set_input_delay {*}$at_clk -max 3.7 [get_ports ps_ready]
set_input_delay {*}$at_clk -min 0.0 [get_ports ps_ready]
set_output_delay {*}$at_clk -max 3.7 $shaper_outputs
set_output_delay {*}$at_clk -min 0.0 $shaper_outputs

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$at_pclk -max 9.0 $apb_inputs
set_input_delay {*}$at_pclk -min 0.0 $apb_inputs
set_output_delay {*}$at_pclk -max 9.0 $apb_outputs
set_output_delay {*}$at_pclk -min 0.0 $apb_outputs

# Resets, each in its own domain
set_input_delay {*}$at_clk -max 4.6 [get_ports rst_n]
set_input_delay {*}$at_clk -min 0.0 [get_ports rst_n]
set_input_delay {*}$at_pclk -max 4.6 [get_ports presetn]
set_input_delay {*}$at_pclk -min 0.0 [get_ports presetn]

# Scan chains: 0 to 6 on clk, 7 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_clk -max 4.6 $clk_scan_in
set_input_delay {*}$at_clk -min 0.0 $clk_scan_in
set_output_delay {*}$at_clk -max 4.6 $clk_scan_out
set_output_delay {*}$at_clk -min 0.0 $clk_scan_out
set_input_delay {*}$at_pclk -max 4.6 [get_ports {scan_in[7]}]
set_input_delay {*}$at_pclk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$at_pclk -max 4.6 [get_ports {scan_out[7]}]
set_output_delay {*}$at_pclk -min 0.0 [get_ports {scan_out[7]}]

# Test control
set_input_delay {*}$at_clk -max 4.6 [get_ports {scan_en test_mode}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {scan_en test_mode}]

# Bound the resets, which are asserted at any time and released through synchronizers
# Each is held for at least 160 ns. The bound keeps its arrival within one pclk period,
# also where test mode takes it past the synchronizers to the flip-flops.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop their hold checks, as their release is not timed to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

if {!$test_held} {
    # Bound scan_en and test_mode like the resets, as they change only between test phases
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    # Drop their hold checks, as they are static during capture
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Bound the crossings from clk to pclk to one clk period
# The acknowledge and the reset state pass two-stage synchronizers, and the read data is held
# while the acknowledge is high.
set_max_delay 9.3316 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound the crossings from pclk to clk to one clk period
# The request passes a two-stage synchronizer, and the address and data are held while it is high.
set_max_delay 9.3316 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold checks on both crossings, as the two clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Slew limit for the whole design
# The SRAMs' input pins are held to 0.2 ns instead, by the limit in the layout's copy of their
# Liberty, as the timer takes no slew limit on a single pin from constraints. The kit's own
# 0.04 ns on the address and mask pins is the end of its tables, which no cell meets.
set_max_transition 0.75 [current_design]
