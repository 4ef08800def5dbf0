# Synthesis as tools/synth.tcl runs it, with the inner stages kept for eqcheck

# The stages only guide the proof and leave the netlist as it was, so the
# flow's script is run unchanged with -stages added to its synthesize call.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::env(SYNTH_STAGES) {*}$args
}

source [file join [file dirname [info script]] .. synth.tcl]
