# Scan insertion by odb

# Scan twin of a plain flip-flop, or NULL
proc scan_twin {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} [$master getName] -> prefix kind]} { return NULL }
    return [[ord::get_db] findMaster ${prefix}s$kind]
}

proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]
}

# Swap every flip-flop for its scan twin, keeping its name and nets, and tie SCE to the enable
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} { error "scan: $enable_port drives no net" }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sky130_fd_sc_hd__df} [$master getName]]} continue
        set twin [scan_twin $master]
        if {$twin eq "NULL"} { error "scan: [$inst getName] ([$master getName]) has no scan twin" }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SCE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan: swapped $swapped flip-flops"
}

# Clock port that reaches a net through buffers, inverters and clock gates, or empty
proc clock_root {net} {
    global scan_roots
    if {[info exists scan_roots($net)]} { return $scan_roots($net) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__s?dlclkp_} $master]} {
                set input [$inst findITerm CLK]
            } elseif {[regexp {__(clk)?(buf|inv)_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
                set input [$inst findITerm A]
            } else {
                continue
            }
            if {[$input getNet] ne "NULL"} { set root [clock_root [$input getNet]] }
        }
    }
    set scan_roots($net) $root
    return $root
}

# Order of units along a serpentine of columns, eastward or westward
proc serpentine {units east} {
    set step 20.0
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set column [expr {int($x / $step)}]
        if {!$east} { set column [expr {-$column}] }
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Stitch the scan flip-flops into chains by location
# The clk flip-flops fill every chain but pclk_chain, in bands from south to north. Each chain runs
# east along its band's north half and back west along its south half, so it starts and ends near
# the scan pins on the west edge. Chain pclk_chain takes the pclk flip-flops. A synchronizer's first
# stage is always followed by its second stage, so no chain ends on it.
proc scan_stitch {chains pclk_chain} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Group the flip-flops by clock, each first stage with the flip-flop it alone feeds
    set followers {}
    set leaders {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst] || ![regexp {stage1} [$inst getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "scan: first stage [$inst getName] feeds [llength $loads] pins, not one D pin"
        }
        set next [[lindex $loads 0] getInst]
        dict set followers [$inst getName] $next
        dict set leaders [$next getName] 1
    }
    set domains [dict create clk {} pclk {}]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst] || [dict exists $leaders [$inst getName]]} continue
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $root]} { error "scan: [$inst getName] is clocked from '$root'" }
        set members [list $inst]
        if {[dict exists $followers [$inst getName]]} { lappend members [dict get $followers [$inst getName]] }
        lassign [$inst getLocation] x y
        dict lappend domains $root [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
    }

    # Cut the clk flip-flops into bands of equal count
    set clk_units [lsort -real -index 1 [dict get $domains clk]]
    set clk_count 0
    foreach unit $clk_units { incr clk_count [llength [lindex $unit 2]] }
    set clk_chains [expr {$chains - 1}]
    set orders {}
    set band {}
    set filled 0
    set chain 0
    set left [llength $clk_units]
    foreach unit $clk_units {
        lappend band $unit
        incr filled [llength [lindex $unit 2]]
        incr left -1
        if {$filled >= ($chain + 1) * $clk_count / double($clk_chains) || $left == 0} {
            set half [expr {[llength $band] / 2}]
            set south [lrange $band 0 [expr {$half - 1}]]
            set north [lrange $band $half end]
            lappend orders [concat [serpentine $north 1] [serpentine $south 0]]
            set band {}
            incr chain
        }
    }
    if {[llength $orders] != $clk_chains} { error "scan: cut [llength $orders] clk chains, not $clk_chains" }
    set orders [linsert $orders $pclk_chain [serpentine [dict get $domains pclk] 1]]

    # Connect each chain from scan_in to scan_out
    for {set chain 0} {$chain < $chains} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $net
        }
        set length 0
        set first ""
        foreach unit [lindex $orders $chain] {
            foreach inst [lindex $unit 2] {
                [$inst findITerm SCD] connect $net
                set q [$inst findITerm Q]
                set net [$q getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
                    $q connect $net
                }
                if {$first eq ""} { set first [$inst getName] }
                set last [$inst getName]
                incr length
            }
        }
        if {$length == 0} { error "scan: chain $chain is empty" }
        if {[dict exists $followers $last]} { error "scan: chain $chain ends on the first stage $last" }

        # Take the output off its tie cell
        set tied [$output getNet]
        $output disconnect
        $output connect $net
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                if {![regexp {__conb_} [[$inst getMaster] getName]]} continue
                set used 0
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $inst }
            }
            odb::dbNet_destroy $tied
        }
        puts [format "scan: chain %d: %5d flip-flops, %s to %s" $chain $length $first $last]
    }
}

# Size each flip-flop of drive 1 by the reach of its output on the rough placement
# Left at drive 1, the timing-driven placement buffers every flip-flop whose output spans more
# than about 100 um, since the repairs rebuffer behind registers rather than size them
# (specification, section Area). A flip-flop whose output net spans more than REGISTER_SPAN_2 um
# (half-perimeter) or reaches more than REGISTER_LOADS_2 pins takes drive 2, beyond
# REGISTER_SPAN_4 um or REGISTER_LOADS_4 pins drive 4.
proc size_registers {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set sized {2 0 4 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(sky130_fd_sc_hd__sdf[a-z]+)_1$} [$master getName] -> kind]} continue
        if {[string match spare_* [$inst getName]]} continue
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
        set net [$q getNet]
        set loads 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$iterm isInputSignal]} { incr loads }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set drive 1
        if {$span > $::env(REGISTER_SPAN_4) || $loads > $::env(REGISTER_LOADS_4)} {
            set drive 4
        } elseif {$span > $::env(REGISTER_SPAN_2) || $loads > $::env(REGISTER_LOADS_2)} {
            set drive 2
        }
        if {$drive == 1} continue
        set bigger [$db findMaster ${kind}_$drive]
        if {$bigger eq "NULL"} { error "scan: no master ${kind}_$drive" }
        $inst swapMaster $bigger
        dict incr sized $drive
    }
    puts "scan: sized flip-flops by the reach of their outputs: [dict get $sized 2] to drive 2, [dict get $sized 4] to drive 4"
}
