# Floorplan

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite unithd]] ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} { expr {round(double($value) / $step) * $step} }

# Outline
set core_x0 $::env(CORE_MARGIN_X)
set core_y0 $::env(CORE_MARGIN_Y)
set core_x1 [expr {$core_x0 + $::env(CORE_SITES) * $site_width}]
set core_y1 [expr {$core_y0 + $::env(CORE_ROWS) * $row_height}]
set die_x1 [expr {$core_x1 + $::env(CORE_MARGIN_X)}]
set die_y1 [expr {$core_y1 + $::env(CORE_MARGIN_Y)}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_layers

# Find the macros by master and name
# Flattening may join the levels with '.' or '/', and may keep or drop the brackets of the bank index.
set slots [dict create \
    I0 {u_intake[./]u_i0[./]u_macro$} \
    I1 {u_intake[./]u_i1[./]u_macro$} \
    T0 {u_twiddle[./]u_t0[./]u_macro$} \
    T1 {u_twiddle[./]u_t1[./]u_macro$}]
for {set bank 0} {$bank < 8} {incr bank} {
    dict set slots B$bank "g_bank\\W*${bank}\\W+u_bank\[./\]u_sram\[./\]u_macro\$"
}
set macros [dict create]
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
    incr sram_count
    set plain [string map {\\ {}} [$inst getName]]
    dict for {slot pattern} $slots {
        if {[regexp $pattern $plain]} {
            if {[dict exists $macros $slot]} { error "floorplan: both [dict get $macros $slot] and $plain fit $slot" }
            dict set macros $slot [$inst getName]
        }
    }
}
if {$sram_count != 12 || [dict size $macros] != 12} {
    error "floorplan: found $sram_count SRAMs, matched [lsort [dict keys $macros]]"
}

# Place the macros in six columns
# The north row is mirrored so that every dout1 edge faces the centre band.
set master [[ord::get_db] findMaster $::env(SRAM_NAME)]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set grid $::env(MACRO_TOP_GRID)
set top_offset $::env(MACRO_TOP_OFFSET)
set north_y [expr {[snap [expr {$core_y1 - $::env(NORTH_CHANNEL) - $top_offset}] $grid] + $top_offset - $macro_height}]
set south_y [expr {[snap [expr {$core_y0 + $::env(SOUTH_CHANNEL) + $macro_height - $top_offset}] $grid] + $top_offset - $macro_height}]
set columns {{I0 T0} {I1 T1} {B0 B4} {B1 B5} {B2 B6} {B3 B7}}
set column_x {}
foreach column $columns {
    set x [snap [expr {$core_x0 + $::env(WEST_ZONE) + [llength $column_x] * ($macro_width + $::env(MACRO_GAP))}] $site_width]
    lappend column_x $x
    lassign $column north south
    foreach {slot y orient} [list $north $north_y MX $south $south_y R0] {
        set name [dict get $macros $slot]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        [$block findInst $name] setPlacementStatus FIRM
        puts [format "floorplan: %-3s %-45s %8.2f %8.2f %s" $slot $name $x $y $orient]
    }
}

# Keep cells off the macros' edges
set halo $::env(MACRO_HALO)
foreach x $column_x {
    foreach y [list $north_y $south_y] {
        create_blockage -region [list [expr {$x - $halo}] [expr {$y - $halo}] \
            [expr {$x + $macro_width + $halo}] [expr {$y + $macro_height + $halo}]]
    }
}

# Keep the global placer out of the gaps between macro columns
# Logic there crowds the channel mouths and overflows global routing. Repair may still use them.
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
    foreach y [list $north_y $south_y] {
        create_blockage -soft -region [list [expr {$left + $macro_width + $halo}] $y \
            [expr {$right - $halo}] [expr {$y + $macro_height}]]
    }
}

# Taps, with rows cut around the macros
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

# Hold rows free along the east edge for the next revision's east-edge port flops
# Hard blockages fill each row between its taps, so that repair and legalisation leave the rows
# empty while the taps stay legal. The next revision removes them.
set reserve_x0 [expr {round(($core_x1 - [snap $::env(EAST_RESERVE) $site_width]) * $dbu)}]
set reserve_x1 [expr {round($core_x1 * $dbu)}]
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $reserve_x0} continue
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}
set reserve_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $reserve_x0} continue
    set row_y0 [$box yMin]
    set row_y1 [$box yMax]
    set spans {}
    if {[dict exists $taps $row_y0]} { set spans [lsort -integer -index 0 [dict get $taps $row_y0]] }
    set x $reserve_x0
    foreach span [concat $spans [list [list $reserve_x1 $reserve_x1]]] {
        lassign $span left right
        if {$left > $x} {
            odb::dbBlockage_create $block $x $row_y0 $left $row_y1
            incr reserve_count
        }
        set x [expr {max($x, $right)}]
    }
}
puts "floorplan: east reserve of $::env(EAST_RESERVE) um held by $reserve_count blockages between its taps"

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

# Pins by side
source $::env(FLOW_DIR)/pins.tcl

save_stage
