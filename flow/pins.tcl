# Pin placement by side

# The mapper link sits above I0 and I1, and the pulse-shaper link at the east end of the south
# edge. The clock pin sits mid-way up the west edge, where its trunk to the core's middle starts.
set pin_block [ord::get_db_block]
set pin_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set mapper_x {}
foreach inst [$pin_block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_NAME) && [regexp {u_intake[./]u_i[01][./]} [$inst getName]]} {
        lappend mapper_x [expr {[[$inst getBBox] xMin] / double($pin_dbu)}] [expr {[[$inst getBBox] xMax] / double($pin_dbu)}]
    }
}
if {[llength $mapper_x] != 4} { error "pins: found [expr {[llength $mapper_x] / 2}] intake macros, not 2" }
set die [$pin_block getDieArea]
set core [$pin_block getCoreArea]
set shaper_x1 [expr {[$die xMax] / double($pin_dbu) - 20}]
set shaper_x0 [expr {$shaper_x1 - 400}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $pin_dbu}]

set_io_pin_constraint -pin_names [get_ports map_*] \
    -region top:[tcl::mathfunc::min {*}$mapper_x]-[tcl::mathfunc::max {*}$mapper_x]
set_io_pin_constraint -pin_names [get_ports ps_*] -region bottom:$shaper_x0-$shaper_x1
set_io_pin_constraint -pin_names [get_ports clk] -region left:[expr {$middle_y - 10}]-[expr {$middle_y + 10}]
set_io_pin_constraint -pin_names [get_ports {pclk rst_n presetn apb_* scan_* test_mode}] -region left:*
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
