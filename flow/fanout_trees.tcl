# Planned buffer trees for the high-fanout control nets (specification, Clocks and resets)
#
# After global placement, each planned net's loads are cut into zones by recursive halving of
# the longer side at the median, until a zone holds at most TREE_LEAF_LOADS loads within
# TREE_LEAF_SPAN; a leaf buffer stands at each zone's centre of loads. The leaf buffers are zoned
# in the same way, at most TREE_BRANCH_FANOUT to a branch buffer within TREE_BRANCH_SPAN; the
# levels above take four cells within twice the span below, up to TREE_TOP_SPAN, and then halves,
# until one cell is left. A trunk of repeaters at most TREE_REPEAT_SPAN apart takes the signal
# from beside the net's driver to that cell. A branch cell farther than TREE_REPEAT_SPAN from its
# driver gets a repeater halfway, and the branches' and the trunk's nets are routed at twice the
# spacing. The tree's cells and nets, and the driver's own net, are then marked untouchable, so
# that neither the slew repair nor the setup repair rebuilds them; the repairs may still size the
# driver.
#
# Planned nets: the net of each port in TREE_PORTS (behind its port buffer), and every net that
# reaches more than TREE_RESET_PINS asynchronous reset or set pins. On a reset net the tree takes
# the reset and set pins alone; its other loads, data inputs of logic that reads the reset, hang
# behind a buffer (or an inverter) of their own beside the driver, for the timing repair.

# Loads of a net: its input pins
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# A buffer that does not invert, as synthesis and the repairs place them
proc tree_is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf)_\d+$} [[$inst getMaster] getName]]
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# A buffer or an inverter, as synthesis and the placement's repairs put them on a net
proc tree_is_inverter {inst} {
    return [regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]]
}

# Loads reached from a net through buffers and inverters, each with the count of inverters
# passed, and the buffers and inverters passed
proc tree_leaves {net {parity 0}} {
    set leaves {}
    set cells {}
    foreach iterm [tree_loads $net] {
        set inst [$iterm getInst]
        set out [tree_output $inst]
        set inverts [tree_is_inverter $inst]
        if {($inverts || [tree_is_buffer $inst]) && $out ne "NULL"} {
            lappend cells $inst
            lassign [tree_leaves $out [expr {($parity + $inverts) % 2}]] sub_leaves sub_cells
            lappend leaves {*}$sub_leaves
            lappend cells {*}$sub_cells
        } else {
            lappend leaves [list $iterm $parity]
        }
    }
    return [list $leaves $cells]
}

# Centre of a net's driver, a cell or a port, in database units
proc tree_driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [tree_centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "fanout_trees: [$net getName] has no driver"
}

# Centre of a placed instance, in database units
proc tree_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of {x y object} into zones of at most limit items and span (half-perimeter, database
# units), halving the longer side at the median
proc tree_zones {items limit span} {
    set count [llength $items]
    if {$count <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $limit && $dx + $dy <= $span} { return [list $items] }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    # Split so that both halves fill whole zones where the count allows
    set zones_total [expr {max(2, ($count + $limit - 1) / $limit)}]
    set first [expr {max(1, (($zones_total + 1) / 2) * $count / $zones_total)}]
    return [concat [tree_zones [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
                   [tree_zones [lrange $sorted $first end] $limit $span]]
}

# Place an instance at the site and row nearest to a point in the core
proc tree_place {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Build a tree from a net to loads; returns the tree's cells and nets
proc tree_build {net loads prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells {}
    set nets {}
    set items {}
    foreach iterm $loads {
        lassign [tree_centre [$iterm getInst]] x y
        lappend items [list $x $y $iterm]
    }

    # Level by level: zones of loads under leaf buffers, then zones of buffers under branch buffers
    set level 0
    set limit $::env(TREE_LEAF_LOADS)
    set span [expr {round($::env(TREE_LEAF_SPAN) * $dbu)}]
    set master [$db findMaster $::env(TREE_LEAF_CELL)]
    while {$level == 0 || [llength $items] > 1} {
        set next {}
        set index 0
        foreach zone [tree_zones $items $limit $span] {
            set name "${prefix}_l${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set zone_net [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $zone_net
            set sx 0
            set sy 0
            foreach item $zone {
                lassign $item x y iterm
                incr sx $x
                incr sy $y
                $iterm disconnect
                $iterm connect $zone_net
            }
            set cx [expr {$sx / [llength $zone]}]
            set cy [expr {$sy / [llength $zone]}]
            tree_place $buffer $cx $cy
            lappend cells $buffer
            lappend nets $zone_net
            if {$level > 0} { lappend ::tree_branch_nets $zone_net }
            # A branch cell farther than TREE_REPEAT_SPAN from its driver gets a repeater halfway
            if {$level > 0} {
                set repeat 0
                foreach item $zone {
                    lassign $item x y iterm
                    if {abs($x - $cx) + abs($y - $cy) <= $::env(TREE_REPEAT_SPAN) * $dbu} continue
                    set repeater [odb::dbInst_create $block [$db findMaster $::env(TREE_TOP_CELL)] ${name}_r$repeat]
                    set repeater_net [odb::dbNet_create $block "${name}_r${repeat}_net"]
                    [$repeater findITerm A] connect $zone_net
                    [$repeater findITerm X] connect $repeater_net
                    $iterm disconnect
                    $iterm connect $repeater_net
                    tree_place $repeater [expr {($x + $cx) / 2}] [expr {($y + $cy) / 2}]
                    lappend cells $repeater
                    lappend nets $repeater_net
                    lappend ::tree_branch_nets $repeater_net
                    incr repeat
                }
            }
            lappend next [list $cx $cy [$buffer findITerm A]]
            incr index
        }
        set items $next
        incr level
        if {$level > 16} { error "fanout_trees: [$net getName]: no single top cell after $level levels" }
        # Branches: the first level within TREE_BRANCH_SPAN; above it four a cell within twice the
        # span of the level below, and in halves once a level spans the core's width
        if {$level == 1} {
            set limit $::env(TREE_BRANCH_FANOUT)
            set span [expr {round($::env(TREE_BRANCH_SPAN) * $dbu)}]
            set master [$db findMaster $::env(TREE_BRANCH_CELL)]
        } elseif {$span < [expr {round($::env(TREE_TOP_SPAN) * $dbu)}]} {
            set limit 4
            set span [expr {$span * 2}]
            set master [$db findMaster $::env(TREE_TOP_CELL)]
        } else {
            set limit 2
            set span [expr {1 << 40}]
        }
    }
    # A trunk of repeaters from the net's driver to the top cell: the first beside the driver, the
    # others at most TREE_REPEAT_SPAN apart
    lassign [lindex $items 0] top_x top_y top_pin
    lassign [tree_driver_centre $net] drive_x drive_y
    set reach [expr {abs($top_x - $drive_x) + abs($top_y - $drive_y)}]
    set stages [expr {max(1, int(ceil($reach / ($::env(TREE_REPEAT_SPAN) * $dbu))))}]
    set from $net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "${prefix}_trunk$stage"
        set repeater [odb::dbInst_create $block [$db findMaster $::env(TREE_TOP_CELL)] $name]
        set trunk_net [odb::dbNet_create $block "${name}_net"]
        [$repeater findITerm A] connect $from
        [$repeater findITerm X] connect $trunk_net
        set share [expr {double($stage) / $stages}]
        tree_place $repeater [expr {round($drive_x + $share * ($top_x - $drive_x))}] \
            [expr {round($drive_y + $share * ($top_y - $drive_y))}]
        lappend cells $repeater
        lappend nets $trunk_net
        lappend ::tree_branch_nets $trunk_net
        set from $trunk_net
    }
    $top_pin connect $from
    puts "fanout_trees: [$net getName] ($prefix): [llength $loads] loads, [llength $cells] buffers on $level levels and a trunk of $stages"
    return [list $cells $nets]
}

# Plan one net: take out the buffers and inverters that synthesis and placement put on it, and
# build a tree for the loads of each polarity, the inverted ones behind one inverter
proc plan_tree {net prefix {tree_pins {}}} {
    set block [ord::get_db_block]
    lassign [tree_leaves $net] leaves old_cells
    foreach cell $old_cells {
        set out [tree_output $cell]
        if {[llength [$out getBTerms]] || [$out isDoNotTouch] || [$cell isDoNotTouch]} {
            error "fanout_trees: [$net getName]: [$cell getName] or its net [$out getName] is a port's or untouchable"
        }
        foreach iterm [$out getITerms] { $iterm disconnect }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
    }
    # Loads by polarity; with tree_pins given, the other loads stay with the repairs
    set loads {{} {}}
    set others {{} {}}
    foreach leaf $leaves {
        lassign $leaf iterm parity
        if {[llength $tree_pins] && [[$iterm getMTerm] getName] ni $tree_pins} {
            lset others $parity [concat [lindex $others $parity] [list $iterm]]
        } else {
            lset loads $parity [concat [lindex $loads $parity] [list $iterm]]
        }
    }
    set cells {}
    set nets {}
    if {[llength [lindex $loads 0]]} { lassign [tree_build $net [lindex $loads 0] $prefix] cells nets }
    if {[llength [lindex $loads 1]]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TREE_INVERTER_CELL)] ${prefix}_inv]
        set inverted [odb::dbNet_create $block ${prefix}_inv_net]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        # The inverter stands at the net's driver, and its own trunk takes the signal on
        tree_place $inverter {*}[tree_driver_centre $net]
        lassign [tree_build $inverted [lindex $loads 1] ${prefix}_n] inv_cells inv_nets
        lappend cells $inverter {*}$inv_cells
        lappend nets $inverted {*}$inv_nets
    }
    # The other loads hang behind a buffer of their own at the driver, those of the other polarity
    # behind an inverter, for the repairs; the driver's own net then holds the trunks alone
    foreach parity {0 1} kind {buf inv} master [list $::env(TREE_OTHER_BUFFER) $::env(TREE_INVERTER_CELL)] {
        if {![llength [lindex $others $parity]]} continue
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_other_$kind]
        set cell_net [odb::dbNet_create $block ${prefix}_other_${kind}_net]
        [$cell findITerm A] connect $net
        foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $cell_net } }
        foreach iterm [lindex $others $parity] {
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $cell_net
        }
        tree_place $cell {*}[tree_driver_centre $net]
    }
    lappend nets $net
    puts "fanout_trees: [$net getName]: [llength [concat {*}$others]] other loads left to the repairs"
    # Every load found must hang on the new tree, at its own polarity
    set found [lsort [lmap leaf $leaves { list [[lindex $leaf 0] getId] [lindex $leaf 1] }]]
    set built [lsort [lmap leaf [lindex [tree_leaves $net] 0] { list [[lindex $leaf 0] getId] [lindex $leaf 1] }]]
    if {$found ne $built} { error "fanout_trees: [$net getName]: the new tree reaches other loads than the old one" }
    puts "fanout_trees: [$net getName]: took out [llength $old_cells] buffers and inverters"
    return [list $cells $nets]
}

# Nets to plan: the named ports' nets, behind a port buffer where there is one, and the reset nets
proc planned_tree_nets {} {
    set block [ord::get_db_block]
    set planned {}
    foreach port $::env(TREE_PORTS) {
        set net [[$block findBTerm $port] getNet]
        set loads [tree_loads $net]
        if {[llength $loads] == 1 && [regexp {__buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
        }
        dict set planned [$net getName] [list $net "tree_$port"]
    }
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        # Roots only: nets not driven by a buffer
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && ([tree_is_buffer $driver] || [tree_is_inverter $driver])} continue
        set resets 0
        foreach leaf [lindex [tree_leaves $net] 0] {
            if {[[[lindex $leaf 0] getMTerm] getName] in {RESET_B SET_B}} { incr resets }
        }
        if {$resets > $::env(TREE_RESET_PINS) && ![dict exists $planned [$net getName]]} {
            dict set planned [$net getName] [list $net "tree_reset$index" {RESET_B SET_B}]
            incr index
        }
    }
    return $planned
}

proc plan_trees {} {
    set cells {}
    set nets {}
    set ::tree_branch_nets {}
    dict for {name entry} [planned_tree_nets] {
        lassign [plan_tree {*}$entry] tree_cells tree_nets
        lappend cells {*}$tree_cells
        lappend nets {*}$tree_nets
    }
    global_connect
    # Twice the spacing on the branches' wires, which run long beside switching nets: at the
    # layer's own spacing, the router found the top branches of the core reset open to a glitch
    # of 0.6 of the supply from their neighbours
    create_ndr -name tree_spacing -spacing *2
    foreach net $::tree_branch_nets { assign_ndr -ndr tree_spacing -net [$net getName] }
    puts "fanout_trees: [llength $::tree_branch_nets] branch nets at twice the spacing"
    # Keep the repairs off the trees
    foreach cell $cells { set_dont_touch [$cell getName] }
    foreach net $nets { set_dont_touch [$net getName] }
    return $cells
}
