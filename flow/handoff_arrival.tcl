# Clock insertion for the hand-off constraints

# Time the final layout at one corner, with its parasitics and propagated clocks
set ::clock_tree_built 1
if {[info exists ::env(TEST_PORTS)]} { set ::TEST_PORTS $::env(TEST_PORTS) }
source $::env(FLOW_DIR)/setup.tcl
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# Write each clock's mean arrival at its registers, as the port budgets count from it
set corner $::env(CORNER_NAME)
set lines {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arrival [mean_clock_arrival $name]
    if {$arrival <= 0.0} { error "handoff: $name has no propagated arrival at $corner" }
    lappend lines [format "%s %s %.4f" $name $corner $arrival]
    puts "handoff: mean arrival of $name at $corner is [format %.4f $arrival] ns"
}
set out [open $::env(ARRIVAL_FILE) w]
puts $out [join $lines \n]
close $out
