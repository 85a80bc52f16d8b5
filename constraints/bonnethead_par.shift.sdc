# Bonnethead-PAR scan shift constraints

set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Core clock, at the 25 MHz shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, at the 25 MHz shift rate
create_clock -name pclk -period 40.0 [get_ports pclk]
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

# Shift: every scan flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode: the resets bypass their synchronizers and the macros are deselected
set_case_analysis 1 [get_ports test_mode]
# Resets: the tester holds both inactive through shift
# In test mode each reset port drives its flip-flops straight, and a reset during shift would
# clear the chains, so shift never moves them.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# Scan chains: 0 to 6 on clk, 7 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_clk -max 10.0 $clk_scan_in
set_input_delay {*}$at_clk -min 0.0 $clk_scan_in
set_output_delay {*}$at_clk -max 10.0 $clk_scan_out
set_output_delay {*}$at_clk -min 0.0 $clk_scan_out
set_input_delay {*}$at_pclk -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$at_pclk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$at_pclk -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$at_pclk -min 0.0 [get_ports {scan_out[7]}]

# Ports on clk
set clk_inputs [get_ports {rst_n scan_en test_mode map_valid map_data[*] map_index[*] map_last ps_ready}]
set clk_outputs [get_ports {map_ready ps_valid ps_data[*] ps_last}]
set_input_delay {*}$at_clk -max 10.0 $clk_inputs
set_input_delay {*}$at_clk -min 0.0 $clk_inputs
set_output_delay {*}$at_clk -max 10.0 $clk_outputs
set_output_delay {*}$at_clk -min 0.0 $clk_outputs

# Ports on pclk
set pclk_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$at_pclk -max 10.0 $pclk_inputs
set_input_delay {*}$at_pclk -min 0.0 $pclk_inputs
set_output_delay {*}$at_pclk -max 10.0 $pclk_outputs
set_output_delay {*}$at_pclk -min 0.0 $pclk_outputs


# Bound the functional crossings from clk to pclk to half a shift period
# No chain crosses between the clocks, so these are capture paths through synchronizers and held data.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound the functional crossings from pclk to clk to half a shift period, as above
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold checks on both crossings, as the tester gives the two clocks no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Slew limit for the whole design
# The SRAMs' input pins are held to 0.2 ns instead, by the limit in the layout's copy of their
# Liberty, as the timer takes no slew limit on a single pin from constraints. The kit's own
# 0.04 ns on the address and mask pins is the end of its tables, which no cell meets.
set_max_transition 0.75 [current_design]
