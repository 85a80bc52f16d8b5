# Spare cells: clusters of tied cells, left for a later change in the metal layers alone
# (specification, section Spare cells)

# Create every cluster beside its site, with its inputs on the cluster's tie cell
# Each cluster has one tie cell; its low output ties every input of the cluster's spares but the
# diodes', whose pin stays open until a change connects it. Outputs stay open. The flip-flops' clock
# and reset pins are tied too, so no spare is on a clock net or a scan chain. Cells and tie nets are
# dont_touch, so that repair neither sizes nor buffers them.
proc insert_spares {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_width [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]
    set tie_master [$db findMaster $::env(SPARE_TIE)]
    if {$tie_master eq "NULL"} { error "spares: no master $::env(SPARE_TIE)" }

    set spares {}
    set cluster 0
    foreach {site_x site_y} $::env(SPARE_SITES) {
        set prefix spare_$cluster
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_lo]
        [$tie findITerm LO] connect $low
        set cells [list $tie]
        foreach {name count} $::env(SPARE_MIX) {
            set master [$db findMaster $name]
            if {$master eq "NULL"} { error "spares: no master $name" }
            set kind [string map {sky130_fd_sc_hd__ {}} $name]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                if {![string match *__diode_* $name]} {
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                            [$inst findITerm [$mterm getName]] connect $low
                        }
                    }
                }
                lappend cells $inst
            }
        }
        $low setDoNotTouch 1

        # Lay the cluster out in rows centred on its site; legalization then finds the free sites
        set total 0
        foreach inst $cells { incr total [[$inst getMaster] getWidth] }
        set rows [expr {max(1, int(ceil(double($total) / $row_width)))}]
        set x0 [expr {round($site_x * $dbu) - $row_width / 2}]
        set y0 [expr {round($site_y * $dbu) - $rows * $row_height / 2}]
        set x0 [expr {[$core xMin] + max(0, ($x0 - [$core xMin]) / $site_width) * $site_width}]
        set y0 [expr {[$core yMin] + max(0, ($y0 - [$core yMin]) / $row_height) * $row_height}]
        set x $x0
        set y $y0
        foreach inst $cells {
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $x0 + $row_width} {
                set x $x0
                incr y $row_height
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr x $width
            lappend spares $inst
        }
        incr cluster
    }
    global_connect
    puts "spares: inserted [llength $spares] cells in $cluster clusters"
    return $spares
}

# Fix the legalized spares in place, so that later legalization and repair leave them there
proc fix_spares {spares} {
    foreach inst $spares { $inst setPlacementStatus FIRM }
    puts "spares: fixed [llength $spares] cells in place"
}
