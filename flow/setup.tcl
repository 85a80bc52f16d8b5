# Layout setup

set design $::env(DESIGN_NAME)
set sram $::env(SRAM_NAME)
set views $::env(VIEWS_DIR)

# Physical views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/$sram.lef

# Timing views by corner
set corner_libs [dict create ss $::env(LIB_SLOW) tt $::env(LIB_TYPICAL) ff $::env(LIB_FAST)]
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [dict get $corner_libs $corner]
        read_liberty -corner $corner $views/$sram.lib
    }
} else {
    read_liberty [dict get $corner_libs $corners]
    read_liberty $views/$sram.lib
}

# Design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} elseif {[info exists ::env(INPUT_DEF)]} {
    read_def $::env(INPUT_DEF)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

# Constraints
read_sdc $::env(SDC_FILE)

# Wires
source $::env(PLATFORM_DIR)/setRC.tcl
proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[info exists ::env(INPUT_DB)] || [info exists ::env(INPUT_DEF)]} { set_layers }

# Cells that repair may not use
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# Save the step's results
proc save_stage {} {
    set results $::env(RESULTS_DIR)
    file mkdir $results
    write_db $results/$::env(DESIGN_NAME).odb
    write_def $results/$::env(DESIGN_NAME).def
    puts "setup: saved $results/$::env(DESIGN_NAME).odb and .def"
}
