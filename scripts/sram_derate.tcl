# SRAM derate margin

set corner $::env(CORNERS)
set sram $::env(SRAM_NAME)
set started [clock seconds]

# Refuse missing inputs and a second corner
# With two corners loaded the fast corner gets the slow clock-to-output, so each run takes one.
if {[llength $corner] != 1 || $corner ni {ss ff}} {
    puts "sram_derate: FAIL: CORNERS must be ss or ff alone, not '$corner'"
    exit 1
}
foreach file [list $::env(INPUT_DB) $::env(SPEF_FILE) $::env(SDC_FILE) \
                  $::env(VIEWS_DIR)/$sram.lib $::env(VIEWS_DIR)/$sram.lef] {
    if {![file readable $file]} {
        puts "sram_derate: FAIL: missing $file"
        exit 1
    }
}

# Load the layout as sign-off's functional mode sees it
set ::clock_tree_built 1
set ::TEST_PORTS held
source $::env(FLOW_DIR)/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Raise the late derate for setup at the slow corner, lower the early one for hold at the fast one
# Factors are counted in hundredths, so that the steps add up exactly.
if {$corner eq "ss"} {
    set side late
    set delay max
    set start 110
    set limit 2000
    set fine 1
} else {
    set side early
    set delay min
    set start 90
    set limit 0
    set fine -1
}
set step [expr {5 * $fine}]
proc past_limit {hundredths} {
    global fine limit
    expr {$fine * ($hundredths - $limit) > 0}
}

# Silence the warning that every factor over 2 gives
suppress_message STA 469

# Find the macros' clock and data input pins
set srams [get_cells -hierarchical -filter "ref_name == $sram"]
set clock_pins {}
set input_pins {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {[regexp {/clk\d$} [get_full_name $pin]]} {
        lappend clock_pins $pin
    } else {
        lappend input_pins $pin
    }
}
puts "sram_derate: [llength $srams] SRAMs, [llength $clock_pins] clock pins, [llength $input_pins] data inputs"

proc worst_slack_of {args} {
    global delay
    set ends [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "" }
    return [get_property [lindex $ends 0] slack]
}

proc format_slack {slack} {
    if {$slack eq ""} { return [format %9s -] }
    return [format %9.3f $slack]
}

# Time the SRAMs at a derate, in hundredths, and log a row
proc measure {hundredths} {
    global side sram clock_pins input_pins report
    set factor [expr {$hundredths / 100.0}]
    set_timing_derate -$side -cell_delay $factor [get_lib_cells */$sram]
    set from [worst_slack_of -from $clock_pins]
    set into [worst_slack_of -to $input_pins]
    set all [worst_slack_of]
    set row [format "%6.2f %s %s %s" $factor [format_slack $from] [format_slack $into] [format_slack $all]]
    puts $report $row
    flush $report
    puts "sram_derate: $row"
    return [list $from $into $all]
}

# Open the report with the inputs
set report [open $::env(REPORT_FILE) w]
puts $report "SRAM $side cell derate at $corner, $delay slack in ns"
puts $report "layout $::env(INPUT_DB)"
puts $report "parasitics $::env(SPEF_FILE)"
puts $report "constraints $::env(SDC_FILE), test ports held"
puts $report "The derate scales the clock-to-output arcs only, so the slack into the SRAMs stays put."
puts $report ""
puts $report [format "%6s %9s %9s %9s" factor from_sram to_sram all]

# Stop unless paths from and to the macros are timed
lassign [measure $start] from into all
if {$from eq "" || $into eq ""} {
    puts "sram_derate: FAIL: no timed path [expr {$from eq "" ? "from" : "to"}] an SRAM at $corner"
    close $report
    exit 1
}

# Count only paths from the SRAMs when others already fail
# Every other path keeps its slack at any factor, so the crossing would stay at the start.
set scope all
if {$all < 0} {
    set scope sram
    set message "the layout fails at the sign-off derate on other paths, so only paths from an SRAM are counted"
    puts $report $message
    puts "sram_derate: $message"
}
proc fails {slacks} {
    global scope
    lassign $slacks from into all
    if {$scope eq "sram"} { return [expr {$from < 0}] }
    return [expr {$all < 0}]
}

# Step by 0.05 until a path fails
set hundredths $start
set crossing ""
if {[fails [list $from $into $all]]} { set crossing $start }
while {$crossing eq "" && $hundredths != $limit} {
    set last $hundredths
    incr hundredths $step
    if {[past_limit $hundredths]} { set hundredths $limit }
    if {[fails [measure $hundredths]]} {
        # Refine by 0.01 from the last passing factor
        set hundredths $last
        while {$crossing eq ""} {
            incr hundredths $fine
            if {[fails [measure $hundredths]]} { set crossing $hundredths }
        }
    }
}
# Hold that no early factor down to 0 breaks is a result; a late side that never fails is not
if {$crossing eq ""} {
    set message "no path fails by the last factor tried, [format %.2f [expr {$hundredths / 100.0}]]"
    puts $report "\n$message"
    puts $report "\nrun time [expr {[clock seconds] - $started}] s"
    close $report
    if {$side eq "early" && $hundredths == 0} {
        puts "sram_derate: $message, report in $::env(REPORT_FILE)"
        exit 0
    }
    puts "sram_derate: FAIL: $message"
    exit 1
}

# Step on by 0.01 until five endpoints fail, for at most 0.25
set failed {}
set scope_from {}
if {$scope eq "sram"} { set scope_from [list -from $clock_pins] }
for {set extra 0} {$extra <= 25} {incr extra} {
    set at [expr {$crossing + $extra * $fine}]
    if {[past_limit $at]} break
    if {$extra > 0} { measure $at }
    foreach end [find_timing_paths {*}$scope_from -path_delay $delay -slack_max 0 -sort_by_slack \
                     -group_path_count 20 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[dict exists $failed $endpoint]} continue
        dict set failed $endpoint [list [format %.2f [expr {$at / 100.0}]] [get_property $end slack] \
                                       [get_full_name [get_property $end startpoint]]]
    }
    if {[dict size $failed] >= 5} break
}

# Report the crossing and the first failing endpoints
set factor [format %.2f [expr {$crossing / 100.0}]]
puts $report "\nfirst failure at $side factor $factor"
puts $report "\n[format "%6s %9s  %s" factor slack "endpoint <- startpoint"]"
foreach endpoint [lrange [dict keys $failed] 0 4] {
    lassign [dict get $failed $endpoint] at slack startpoint
    puts $report [format "%6s %9.3f  %s <- %s" $at $slack $endpoint $startpoint]
}
puts $report "\nrun time [expr {[clock seconds] - $started}] s"
close $report
puts "sram_derate: first failure at $side factor $factor, report in $::env(REPORT_FILE)"
