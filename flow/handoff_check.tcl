# Hand-off constraints in a plain timer

proc fail {message} {
    puts "handoff_check: FAIL: $message"
    exit 1
}

# Read the netlist with the kit's views only
read_liberty $::env(LIB_FILE)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# Refuse a file that leans on the sign-off helper
set sdc $::env(HANDOFF_SDC)
set handle [open $sdc]
set text [read $handle]
close $handle
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival -reference_pin} {
    if {[string first $word $text] >= 0} { fail "$sdc names $word" }
}

# Read the constraints, and stop on any error or warning
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} { fail "$sdc: $error" }
if {[regexp -line {^.*(Error|Warning).*$} $messages line]} { fail "$sdc: $line" }

# Check the clocks, and that every endpoint is constrained
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {clk pclk}} { fail "clocks are '$clocks'" }
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts -nonewline $report

# Let pass the spare flip-flops, whose clock pins are tied low, and nothing else
set lines [lsearch -all -inline -regexp [split $report "\n"] {\S}]
set unclocked {}
set heading {}
foreach line $lines {
    if {![string match { *} $line]} {
        set heading $line
    } elseif {[string match {*unclocked register/latch pins*} $heading]} {
        lappend unclocked $line
    }
}
set spares [lsearch -all -inline -regexp $unclocked {^\s+spare_\d+_dfrtp_\d+_\d+/CLK$}]
set others [lsearch -all -inline -not -regexp $unclocked {^\s+spare_\d+_dfrtp_\d+_\d+/CLK$}]
if {[llength $others]} {
    fail "unclocked register pin [string trim [lindex $others 0]], not a spare flip-flop's (unclocked pins outside the spares: [llength $others])"
}
if {[llength $spares] && [llength $spares] == [llength $unclocked]} {
    set lines [lsearch -all -inline -not -regexp $lines {^\s+spare_\d+_dfrtp_\d+_\d+/CLK$}]
    set lines [lsearch -all -inline -not -regexp $lines "There are [llength $spares] unclocked register/latch pins"]
    puts "handoff_check: note: [llength $spares] unclocked register pins, all spare flip-flops' tied clock pins"
}
if {[llength $lines]} { fail "check_setup: [lindex $lines 0]" }
puts "handoff_check: PASS: $sdc reads cleanly with $::env(LIB_FILE)"
