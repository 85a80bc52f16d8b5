# Synthesis with stages for the equivalence check

# Run the flow's synthesis script with -stages added, which writes the inner stages and
# leaves the netlist as it is
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize -stages $::env(STAGES_DIR) {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
