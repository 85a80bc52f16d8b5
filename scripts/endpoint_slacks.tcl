# Setup slack at every register and macro input

source $::env(FLOW_DIR)/setup.tcl
estimate_parasitics -placement

# Write one line a pin, in ns, with clock and untimed pins left out
set out [open $::env(SLACKS_FILE) w]
set count 0
set pins [get_pins -of_objects [all_registers] -filter "direction == input"]
foreach pin [concat $pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"] -filter "direction == input"]] {
    if {[regexp {/(CLK|clk\d)$} [get_full_name $pin]]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} continue
    puts $out "[get_full_name $pin] $slack"
    incr count
}
close $out
puts "endpoint_slacks: $count pins with setup slack in $::env(SLACKS_FILE)"
