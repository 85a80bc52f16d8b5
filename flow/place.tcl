# Placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(LAYOUT_SETTINGS)
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/fanout_trees.tcl
set reports $::env(RESULTS_DIR)
file mkdir $reports

# Swap the flip-flops for scan flip-flops
scan_swap $::env(SCAN_ENABLE)

# Pad the tie cells, which break npc.2 beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place roughly, without the pins, for the scan order and the pin places
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_PCLK_CHAIN)

# Size the flip-flops of drive 1 by the reach of their outputs, before the placement's repairs
size_registers

# Place the pins by their logic, and buffer them
source $::env(FLOW_DIR)/pins.tcl
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# Place globally
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
global_placement {*}$options

# Insert the spare cells at their sites, after global placement and off the scan chains
set spares [insert_spares]

# Build the planned trees of the core reset and scan_en on the loads' places, before any repair
set trees [plan_trees]

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize, fix the spares where they landed, and repair what legalizing stretched
detailed_placement
fix_spares $spares
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage

# Report placed timing at the slow corner, worst paths by class
estimate_parasitics -placement
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
group_path -name from_sram -from $srams
group_path -name to_sram -to $srams
report_design_area > $reports/area.rpt
report_worst_slack -max > $reports/timing.rpt
report_tns >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 1 -format end > $reports/classes.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt
report_design_area
report_worst_slack -max
report_tns
