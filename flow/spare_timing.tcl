# Setup and hold through the rewired nets at ss, tt and ff, on the extracted final layout

foreach name {THREADS STAGE_INPUT FLOW_SDC RC_FILE SPARE_TIMING_OUT SPARE_SPEF_BASE SPARE_NETS SPARE_REPORT_NET} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set_thread_count $::env(THREADS)

# Corners and their extraction
set corners {ss tt ff}
set libs [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]
set spefs [dict create ss slow tt typical ff fast]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [dict get $libs $corner] $::env(SRAM_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_INPUT)

# Functional mode as the sign-off reads it: mode pins held, clocks propagated
set ::env(FLOW_MODE_PINS_FREE) 0
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
foreach corner $corners {
    read_spef -corner $corner $::env(SPARE_SPEF_BASE).[dict get $spefs $corner].spef
}

# Nets of the change: the new nets and those that gained or changed pins
set nets {}
set handle [open $::env(SPARE_NETS)]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+) (routed again|keeps its wires)} $line -> name] && ![string match spare_*_low $name]
        && ![string match spare_*_high $name]} {
        lappend nets $name
    }
}
close $handle
if {![llength $nets]} {
    error "spare_timing: no nets in $::env(SPARE_NETS)"
}

set out [open $::env(SPARE_TIMING_OUT) w]
puts $out "# worst setup and hold slack (ns) of the paths through each net of the change, functional mode"
puts $out [format "%-32s %9s %9s %9s %9s %9s %9s" net setup_ss setup_tt setup_ff hold_ss hold_tt hold_ff]
set worst [dict create]
foreach name $nets {
    set row [list $name]
    foreach side {max min} {
        foreach corner $corners {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $side -scenes $corner -group_path_count 1]
            if {![llength $paths]} {
                error "spare_timing: no $side path through $name at $corner"
            }
            set slack [get_property [lindex $paths 0] slack]
            lappend row [format %.3f $slack]
            set key "$side $corner"
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
    }
    puts $out [format "%-32s %9s %9s %9s %9s %9s %9s" {*}$row]
}
set summary {}
foreach side {max min} label {setup hold} {
    foreach corner $corners {
        lappend summary [format "%s %s %.3f" $label $corner [dict get $worst "$side $corner"]]
    }
}
puts $out "worst: [join $summary {, }]"
close $out

# Worst paths through the output of the change
set target [get_nets $::env(SPARE_REPORT_NET)]
report_checks -path_delay max -through $target -scenes ss -fields {slew cap} -digits 3 >> $::env(SPARE_TIMING_OUT)
report_checks -path_delay min -through $target -scenes ff -fields {slew cap} -digits 3 >> $::env(SPARE_TIMING_OUT)
puts "spare_timing: [join $summary {, }]"
