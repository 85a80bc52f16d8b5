# Self-test of the planned trees' own checks, on the floorplan's database (make test-fanout-trees)
# TREE_TEST names the case: good must build the core reset's tree; lost_load (a tree that drops a
# load), untouchable (an old buffer marked untouchable) and no_progress (zones that never merge)
# must each stop with the script's error.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/fanout_trees.tcl

set nets [planned_tree_nets]
set reset ""
dict for {name entry} $nets {
    if {[string match tree_reset* [lindex $entry 1]]} { set reset $entry }
}
if {$reset eq ""} { error "test_fanout_trees: no reset net found to plan" }

switch $::env(TREE_TEST) {
    good {}
    lost_load {
        rename tree_build tree_build_whole
        proc tree_build {net loads prefix} { tree_build_whole $net [lrange $loads 0 end-1] $prefix }
    }
    untouchable {
        lassign [tree_leaves [lindex $reset 0]] leaves old_cells
        if {![llength $old_cells]} { error "test_fanout_trees: the reset net has no buffer to mark" }
        set_dont_touch [[lindex $old_cells 0] getName]
    }
    no_progress {
        proc tree_zones {items limit span} { lmap item $items { list $item } }
    }
    default { error "test_fanout_trees: unknown case $::env(TREE_TEST)" }
}
plan_tree {*}$reset
puts "test_fanout_trees: $::env(TREE_TEST): the tree was built"
