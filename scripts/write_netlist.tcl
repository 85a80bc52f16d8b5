# Netlist of a layout

read_db $::env(INPUT_DB)

# List the masters without signal pins (taps, fill, decaps), which the netlist leaves out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# Write a copy without the scan outputs for the equivalence check
# The ports are only destroyed in memory; their nets stay, driven and unread.
if {[info exists ::env(EQUIV_NETLIST_OUT)]} {
    set removed 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $::env(SCAN_OUTPUTS) [$bterm getName]]} continue
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
    if {$removed == 0} { error "netlist: no port matches $::env(SCAN_OUTPUTS)" }
    puts "netlist: removed $removed scan outputs"
    write_verilog -remove_cells $physical $::env(EQUIV_NETLIST_OUT)
}
