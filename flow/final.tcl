# Final database and hand-off views

# Set the port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set_propagated_clock [all_clocks]
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $results

# Write one corner's parasitics and timing view, in a session of its own
# With several corners loaded, the fast view would get the slow clock-to-output and hide hold at the top.
if {[info exists ::env(FINAL_CORNER)]} {
    set corner $::env(FINAL_CORNER)
    set rules [dict get [dict create ss $::env(RCX_RULES_MAX) tt $::env(RCX_RULES_NOMINAL) ff $::env(RCX_RULES_MIN)] $corner]
    extract_parasitics -ext_model_file $rules
    write_spef $results/$design.$corner.spef
    read_spef $results/$design.$corner.spef
    write_timing_model -library_name ${design}_$corner $results/$design.$corner.lib
    report_worst_slack -max
    report_worst_slack -min
} else {
    # Save the final database and DEF
    save_stage

    # Write the netlist without the cells that have no logic
    set physical_only [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)]
    foreach {decap cap} $::env(DECAP_CELLS) { lappend physical_only $decap }
    write_verilog -remove_cells $physical_only $results/$design.v

    # Write the constraints as applied, and the abstract
    write_sdc $results/$design.sdc
    write_abstract_lef $results/$design.lef
}
