# Bonnethead-PAR synthesis

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

# Libraries: the slow corner first, as it sets the units, and the SRAM last
read_liberty $::env(LIB_SLOW)
read_liberty $views/$::env(SRAM_NAME).lib
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# Wires of the process, in place of the library's wire load model
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/$::env(SRAM_NAME).lef

# Keep registers as written
# Sign-off's RTL check pairs registers by name from reset, and joined or complemented ones break it.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the modules for a count by unit, optimised across their borders, so that every cell
# carries its unit's path. The layout takes the flat build, which is faster.
if {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)} {
    set_keep_hierarchy -all -across
}

# Design
read_rtl -top $design {*}$::env(RTL_FILES)
link_design

# Keep the clock gates, also one that is always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} { set_dont_touch $gates }

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
read_sdc $::env(SYNTH_SDC_FILE)

synthesize
report_results
report_cell_usage > $results/cells.rpt
report_cell_usage -flat > $results/cells_flat.rpt
report_checks -path_count 5 > $results/timing.rpt
write_netlist -flat -paths $results/$design.v
