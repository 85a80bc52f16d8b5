# High-fanout nets of a layout: each net traced through its buffer tree to the loads
#
# A root is a net driven by a port or by a cell that is not a buffer or an inverter. Its tree is
# every buffer and inverter reached from it; its loads are the other input pins reached. Every
# root with more than HF_MIN_LOADS loads, or more than HF_RESET_PINS asynchronous reset and set pins
# among them, gets one line a run: loads by unit, tree cells and their
# area, levels, the longest chain of tree cells with its routed wire, and the worst recovery and
# removal slack over its reset and set pins and the worst setup and hold slack over its other
# loads, at the corner and in the mode loaded. One corner a run, as with several corners loaded the fast
# corner gets the slow delays.
#
# Inputs (environment): INPUT_DB, CORNERS (one corner), SDC_FILE, HF_SPEF (that corner's
# parasitics, or empty for placement estimates), HF_MODE (a label), HF_OUT (the report),
# HF_MIN_LOADS (256 unless set), HF_RESET_PINS (16 unless set), HF_TEST_PORTS ("held" for sign-off's functional mode).

# Port budgets against the built tree, and the test ports as the mode holds them
set ::clock_tree_built 1
if {[info exists ::env(HF_TEST_PORTS)]} { set ::TEST_PORTS $::env(HF_TEST_PORTS) }
source $::env(FLOW_DIR)/setup.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(HF_SPEF)] && $::env(HF_SPEF) ne ""} {
    read_spef $::env(HF_SPEF)
} else {
    estimate_parasitics -placement
}
set min_loads [expr {[info exists ::env(HF_MIN_LOADS)] ? $::env(HF_MIN_LOADS) : 256}]
set min_resets [expr {[info exists ::env(HF_RESET_PINS)] ? $::env(HF_RESET_PINS) : 16}]
set corner $::env(CORNERS)
set mode $::env(HF_MODE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tree_master {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|bufinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$}

# Unit of an instance: its first level, and the second below the engine, without indices
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] ./]
    set unit [lindex $parts 0]
    if {$unit eq "u_engine" && [llength $parts] > 2} { append unit ".[lindex $parts 1]" }
    regsub -all {\[\d+\]} $unit {[]} unit
    # Cells that synthesis flattened, and the layout's own, carry no unit in their names
    if {[llength $parts] == 1} { set unit "logic" }
    return $unit
}

proc is_tree_cell {inst} {
    global tree_master
    return [regexp $tree_master [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc net_wire {net} {
    global dbu
    set wire [$net getWire]
    if {$wire ne "NULL"} { return [expr {[$wire getLength] / double($dbu)}] }
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double($dbu)}]
}

# Loads a net reaches through buffers and inverters, counted once a net
array set load_count {}
proc count_loads {net} {
    global load_count
    set id [$net getId]
    if {[info exists load_count($id)]} { return $load_count($id) }
    set load_count($id) 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set out [output_net $inst]
            if {$out ne "NULL"} { incr count [count_loads $out] }
        } else {
            incr count
        }
    }
    set load_count($id) $count
    return $count
}

# Reset and set pins that a net reaches through buffers and inverters
array set reset_count {}
proc count_resets {net} {
    global reset_count
    set id [$net getId]
    if {[info exists reset_count($id)]} { return $reset_count($id) }
    set reset_count($id) 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set out [output_net $inst]
            if {$out ne "NULL"} { incr count [count_resets $out] }
        } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            incr count
        }
    }
    set reset_count($id) $count
    return $count
}

# Walk a root's tree: load pins by unit, tree cells, area, levels, and the longest chain's wire
proc walk_tree {net level wire} {
    global tree units cells area loads levels chain_wire
    set wire [expr {$wire + [net_wire $net]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            incr cells
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
            set out [output_net $inst]
            if {$out ne "NULL"} { walk_tree $out [expr {$level + 1}] $wire }
        } else {
            lappend loads $iterm
            dict incr units [unit_of [$inst getName]]
            if {$level > $levels || ($level == $levels && $wire > $chain_wire)} {
                set levels $level
                set chain_wire $wire
            }
        }
    }
}

set roots {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne ""} {
        if {[is_tree_cell [$driver getInst]]} continue
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set driver_master [[[$driver getInst] getMaster] getName]
    } else {
        set bterms [$net getBTerms]
        if {![llength $bterms]} continue
        set driver_name "port [[lindex $bterms 0] getName]"
        set driver_master "-"
    }
    if {[llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} continue
    if {[count_loads $net] > $min_loads || [count_resets $net] > $min_resets} {
        lappend roots [list $net $driver_name $driver_master]
    }
}

set out [open $::env(HF_OUT) w]
puts $out "# High-fanout nets at $corner in mode $mode, from [file tail $::env(INPUT_DB)]"
puts $out "# net\tdriver\tdriver master\tloads\tloads by unit\ttree cells\ttree area um2\tlevels\tlongest chain wire um\trecovery slack ns\trecovery endpoint\tremoval slack ns\tremoval endpoint\tsetup slack ns\tsetup endpoint\thold slack ns\thold endpoint"
foreach root $roots {
    lassign $root net driver_name driver_master
    set units [dict create]
    set cells 0
    set area 0.0
    set loads {}
    set levels 0
    set chain_wire 0.0
    walk_tree $net 0 0.0
    # Worst slack by check: recovery and removal at reset and set pins, setup and hold elsewhere
    set worst [dict create]
    set clock_pins 0
    foreach iterm $loads {
        # A clock net's loads are clock pins, whose slack is that of the paths that they launch
        set pin_name [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin_name in {CLK GATE}} {
            incr clock_pins
            continue
        }
        set name "[[$iterm getInst] getName]/$pin_name"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "high_fanout: no timing pin for $name" }
        set kinds [expr {$pin_name in {RESET_B SET_B} ? {recovery removal} : {setup hold}}]
        foreach kind $kinds property {slack_max slack_min} {
            set slack [get_property $pin $property]
            if {$slack eq "" || abs($slack) >= 1e6} continue
            if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $slack $name]
            }
        }
    }
    set slacks {}
    foreach kind {recovery removal setup hold} {
        if {$clock_pins == [llength $loads]} {
            lappend slacks clock -
        } elseif {[dict exists $worst $kind]} {
            lassign [dict get $worst $kind] slack name
            lappend slacks [format %.3f $slack] $name
        } else {
            lappend slacks untimed -
        }
    }
    set by_unit {}
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] { lappend by_unit "$unit=$count" }
    puts $out [join [list [$net getName] $driver_name $driver_master [llength $loads] [join $by_unit ,] $cells \
        [format %.1f $area] $levels [format %.1f $chain_wire] {*}$slacks] "\t"]
}
close $out
puts "high_fanout: [llength $roots] nets with more than $min_loads loads in $::env(HF_OUT)"
