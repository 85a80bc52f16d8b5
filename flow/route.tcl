# Routing

# Set the port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set reports $::env(RESULTS_DIR)
file mkdir $reports
set_propagated_clock [all_clocks]

# Pad the tie cells, which break npc.2 beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Cut global routing capacity by layer
# These are set here and not before placement, because the placer reads them too and then packs the rows.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Report timing on the global routes
proc report_stage_timing {name} {
    global reports
    report_worst_slack -max > $reports/$name.timing.rpt
    report_worst_slack -min >> $reports/$name.timing.rpt
    report_tns >> $reports/$name.timing.rpt
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $reports/$name.timing.rpt
    report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $reports/$name.timing.rpt
    report_checks -path_delay max -group_path_count 50 -format end > $reports/$name.endpoints.rpt
    report_checks -path_delay min -group_path_count 50 -format end >> $reports/$name.endpoints.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv.rpt
    puts "route: $name timing"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
estimate_parasitics -global_routing
report_stage_timing global

# Repair on the global routes, and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -setup_margin $::env(ROUTE_SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing repaired

# Repair antennas with diodes, keeping a margin below the ratios
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# Add decoupling where the grid drops most
# Decap cells placed before detailed routing keep clear of the wires.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET_CAP) -cells $::env(DECAP_CELLS)
global_connect

# Route in detail
detailed_route -output_drc $reports/drc.rpt -verbose 1 -droute_end_iter $::env(DROUTE_END_ITER)

# Put plain fill cells into the tie cells' padding, where a decap cell would break npc.2
set block [ord::get_db_block]
set tie_fill [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set tie_fill_count 0
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc in_row {x y width} {
    global row_spans
    if {![dict exists $row_spans $y]} { return 0 }
    foreach span [dict get $row_spans $y] {
        if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} { return 1 }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    lassign [$inst getLocation] x y
    foreach side_x [list [expr {$x - [$tie_fill getWidth]}] [expr {$x + [[$inst getMaster] getWidth]}]] {
        if {![in_row $side_x $y [$tie_fill getWidth]]} continue
        set fill [odb::dbInst_create $block $tie_fill TIE_FILL_[incr tie_fill_count]]
        $fill setOrient [$inst getOrient]
        $fill setLocation $side_x $y
        $fill setPlacementStatus PLACED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

# Fill the rows, then the metal layers up to their least density
filler_placement $::env(FILL_CELLS)
global_connect
density_fill -rules $::env(FILL_RULES)
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage

# Report the route
check_antennas -report_file $reports/antenna.rpt
report_design_area > $reports/area.rpt

# Report what the route check judges: constraints, macros, supplies and wires
check_setup -verbose > $reports/check_setup.rpt
set checks [open $reports/checks.rpt w]
set core [$block getCoreArea]
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal [$inst getName]
    }
}
puts $checks "illegal_macros [llength $illegal] $illegal"
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts $checks "unconnected_supply_pins [llength $open_supplies] [lrange $open_supplies 0 9]"
foreach net {VDD VSS} {
    puts $checks "grid_faults_$net [catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt}]"
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts $checks "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
close $checks

# Report timing on wires extracted for the slow corner, which sets setup
extract_parasitics -ext_model_file $::env(RCX_RULES_MAX) -for_timing
report_stage_timing routed
report_design_area
