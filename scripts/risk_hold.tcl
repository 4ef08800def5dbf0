# SRAM hold paths of the final layout at the fast corner, with the clock
# gates on each macro clock pin's path, against the sign-off's worst hold
# slack, which this session must reproduce. One corner in the session.
#
# Groups (hold, min paths):
#   sram_input  register to macro address, data, mask and select inputs
#   sram_read   macro read data to its registers
#   core        every path
# The run fails where a group finds no path, a group's slack is negative,
# the session's worst hold differs from the sign-off's by more than the
# tolerance, the sign-off's figure is missing, or fewer macro clock pins
# than RISK_GATED_MACRO_CLOCKS are behind a clock gate.

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set_thread_count [env_setting THREADS]
set report_file [env_setting RISK_REPORT]
set spef [env_setting RISK_SPEF]
set corner_name [env_setting RISK_CORNER]
set gated_wanted [env_setting RISK_GATED_MACRO_CLOCKS]
if {![string is integer -strict $gated_wanted]} {
    error "RISK_GATED_MACRO_CLOCKS is not a count: $gated_wanted"
}

foreach lib [concat [env_setting RISK_LIB] [env_setting SRAM_LIBS]] {
    read_liberty $lib
}
foreach lef [concat [env_setting TECH_LEF] [env_setting CELL_LEF] [env_setting SRAM_LEFS]] {
    read_lef $lef
}
read_def [env_setting RISK_LAYOUT]

# As in the setup report: parasitics ahead of the SDC, whose port budgets
# take the mean clock arrival, and again after it
read_spef $spef
set ::env(FLOW_MODE_PINS_FREE) 0
set ::clock_tree_built 1
read_sdc [env_setting RISK_SDC]
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

proc block {} {
    return [ord::get_db_block]
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    error "no SRAM macros in the layout"
}

proc macro_pins {names} {
    set pins {}
    foreach macro $::macros {
        foreach name $names {
            lappend pins {*}[get_pins -quiet [$macro getName]/$name]
        }
    }
    if {![llength $pins]} {
        error "no macro pins $names"
    }
    return $pins
}

set read_data [macro_pins {dout1[*]}]
set macro_inputs [macro_pins {addr0[*] addr1[*] din0[*] wmask0[*] csb0 csb1 web0}]

set groups [list \
    sram_input [list -to $macro_inputs] \
    sram_read  [list -through $read_data] \
    core       {}]

# Clock gates on the path from the clock port to an instance pin: follow
# each net's driver back through buffers and gates to a port
proc clock_gates {iterm} {
    set gates {}
    set seen 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
        }
        if {[llength [$net getBTerms]]} {
            return $gates
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            lappend gates [string map {\\ {}} [$inst getName]]
            set input CLK
        } else {
            set input ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    if {$input ne ""} {
                        error "clock path through [$inst getName] ($master), which has more than one input"
                    }
                    set input [[$candidate getMTerm] getName]
                }
            }
        }
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} {
            error "no input pin on clock path cell [$inst getName] ($master)"
        }
        if {[incr seen] > 64} {
            error "clock path of more than 64 cells"
        }
    }
}

set lines {}
lappend lines [format "# %s, func, propagated clocks, hold, parasitics %s" $corner_name [file tail $spef]]
lappend lines "# times in ns; start and end are pins"
lappend lines [format "%-10s %8s %9s %9s  %-44s %s" group slack arrival required start end]
set slacks {}
set failures {}
set worst_ends {}
foreach {group options} $groups {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$options]
    if {![llength $ends]} {
        error "$group: no path found"
    }
    set end [lindex $ends 0]
    set slack [ns [$end slack]]
    dict set slacks $group $slack
    set end_pin [get_full_name [get_property $end endpoint]]
    dict set worst_ends $group $end_pin
    lappend lines [format "%-10s %+8.3f %9.3f %9.3f  %-44s %s" $group $slack \
        [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
        [get_full_name [get_property $end startpoint]] $end_pin]
    if {$slack < 0} {
        lappend failures "$group: hold slack $slack"
    }
}

# Gates on each macro clock pin's path
lappend lines "" "# clock gates on each macro clock pin's path"
set gated 0
set pins 0
foreach macro $macros {
    foreach name {clk0 clk1} {
        set iterm [$macro findITerm $name]
        if {$iterm eq "NULL"} {
            continue
        }
        incr pins
        set gates [clock_gates $iterm]
        if {[llength $gates]} {
            incr gated
        }
        lappend lines [format "%-44s %s" "[string map {\\ {}} [$macro getName]]/$name" \
            [expr {[llength $gates] ? [join $gates " "] : "no gate"}]]
    }
}
lappend lines [format "%d of %d macro clock pins behind a gate, at least %d wanted" $gated $pins $gated_wanted]
if {$gated < $gated_wanted} {
    lappend failures "$gated macro clock pins behind a gate, fewer than $gated_wanted"
}

# Sign-off's worst hold slack
set reference ""
set csv [open [env_setting RISK_SIGNOFF_CSV]]
foreach row [split [read $csv] \n] {
    if {[lindex [split $row ,] 1] eq "hold_slack_ns"} {
        set reference [lindex [split $row ,] 2]
    }
}
close $csv
if {![string is double -strict $reference]} {
    error "no hold_slack_ns in [env_setting RISK_SIGNOFF_CSV]"
}
set tolerance [env_setting RISK_TOLERANCE]
set core [dict get $slacks core]
set difference [expr {$core - $reference}]
set matched [expr {abs($difference) <= $tolerance}]
lappend lines "" [format "signoff hold %+.4f, session %+.4f, difference %+.4f, tolerance %.4f: %s" \
    $reference $core $difference $tolerance [expr {$matched ? "match" : "MISMATCH"}]]
if {!$matched} {
    lappend failures "session worst hold $core differs from the sign-off's $reference by more than $tolerance ns"
}

set out [open $report_file w]
puts $out [join $lines \n]
puts $out ""
close $out
puts [join $lines \n]
foreach {group options} $groups {
    with_output_to_variable text [list report_checks -path_delay min -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 {*}$options]
    set out [open $report_file a]
    puts $out "== $group"
    puts $out $text
    close $out
}

if {[llength $failures]} {
    error "risk hold: [join $failures {; }]"
}
puts "PASS risk hold"
