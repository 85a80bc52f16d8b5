# Hand-off netlist and supply straps

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set design [$block getName]
set results $::env(RESULTS_DIR)

# Write the netlist with supply pins and every instance
# Taps, decaps and fill stay in, as a layout-versus-schematic check needs them.
write_verilog -include_pwr_gnd $results/$design.pg.v

# List the supply nets' straps on the pin layer, which the abstract's supply pins must match
set layer $::env(SUPPLY_PIN_LAYER)
set microns [$block getDbUnitsPerMicron]
set lines {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} continue
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $microns} }]
            lappend lines [list [$net getName] $type $layer {*}$corners]
            incr straps
        }
    }
    puts "handoff: [$net getName] ($type) has $straps straps on $layer"
}
if {![llength $lines]} { error "handoff: no supply net has straps on $layer" }
set out [open $::env(STRAPS_FILE) w]
puts $out [join $lines \n]
close $out
