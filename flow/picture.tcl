# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VIEWS_DIR)/$::env(SRAM_NAME).lef
read_def $::env(DEF)

# Route globally for the congestion map, with the layers and adjustments of the route step
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(CONGESTION)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    lappend options -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false}
}

# Leave out the supply nets, which hide the placement
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.5}]
if {[info exists ::env(PICTURE_AREA)]} { lappend options -area $::env(PICTURE_AREA) }
save_image -resolution $resolution {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
