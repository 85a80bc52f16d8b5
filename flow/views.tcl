# Run-time copies of the SRAM views

set views $::env(VIEWS_DIR)
set sram $::env(SRAM_NAME)
file mkdir $views

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Write a view only where its content changes, so later steps keep their stamps
proc write_view {path text} {
    if {[file exists $path] && [read_text $path] eq $text} {
        puts "views: $path unchanged"
        return
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "views: wrote $path"
}

# Copy the Liberty with a slew limit of 0.2 ns on every input pin
# The kit's 0.04 ns on the address and mask pins is the end of the tables, which no driver meets,
# and repair stops on it at the slow corner. Without a limit, the pins would take the design's
# 0.75 ns, nearly twenty times past the tables. The requests are registered beside each macro,
# so 0.2 ns costs little. The timer takes a slew limit on a pin only from Liberty.
set count [regsub -all -line {^[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;[ \t]*\n} [read_text $::env(SRAM_LIB)] {} liberty]
if {$count != 3} { error "views: expected 3 address and mask slew limits in $::env(SRAM_LIB), found $count" }
set count [regsub -all -line {^([ \t]*)direction[ \t]*:[ \t]*input[ \t]*;[ \t]*$} $liberty "&\n\\1max_transition : $::env(SRAM_INPUT_SLEW) ;" liberty]
if {$count != 9} { error "views: expected 9 input pins and buses in $::env(SRAM_LIB), found $count" }
write_view $views/$sram.lib $liberty

# Copy the LEF with a gate area on each input pin
# The kit's LEF has no antenna figures, so nets into the macros would never be repaired.
set count [regsub -all -line {^([ \t]*)DIRECTION INPUT ;$} [read_text $::env(SRAM_LEF)] "&\n\\1ANTENNAGATEAREA 0.06 ;" lef]
if {$count == 0} { error "views: no input pins in $::env(SRAM_LEF)" }
write_view $views/$sram.lef $lef
