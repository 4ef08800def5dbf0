# Slack of the new and touched endpoints on the extracted final layout

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints
foreach scene [scenes] {
    read_spef -corner $scene [env_setting ECO_SPEF_BASE].[lindex [split $scene _] 0].spef
}

set output [env_setting ECO_TIMING_OUT]
file delete -force $output
report_corners "final, extracted" [file tail $output]

set listing [open [env_setting ECO_ENDPOINTS]]
set names {}
foreach line [split [read $listing] \n] {
    if {[regexp {^pin (\S+)$} $line -> name]} {
        lappend names $name
    }
}
close $listing
if {![llength $names]} {
    error "eco_timing: no endpoints in [env_setting ECO_ENDPOINTS]"
}

# Setup at the slow scenes, hold at the fast ones
set margin [env_setting HOLD_MARGIN]
set low 0
set out [open $output a]
puts $out "== new and touched endpoints: setup (slow, worst mode), hold (fast, worst mode)"
foreach name $names {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set flag ""
    if {$setup < [env_setting SETUP_MARGIN] || $hold < $margin} {
        set flag " below margin"
        incr low
    }
    puts $out [format "%-48s setup %8.3f hold %8.3f%s" $name $setup $hold $flag]
}
puts $out "$low of [llength $names] touched endpoints below the margins (setup [env_setting SETUP_MARGIN], hold $margin)"
close $out
puts "eco_timing: $low of [llength $names] touched endpoints below the margins"
