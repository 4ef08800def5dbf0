# Clock-pin slew of the register file's ungated clock leaves at one corner

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set_thread_count [env_setting THREADS]
set corner [env_setting CLOCK_CORNER]
define_corners $corner
foreach lib [concat [env_setting CLOCK_LIB] [env_setting SRAM_LIBS]] {
    read_liberty -corner $corner $lib
}
read_db [env_setting STAGE_INPUT]
set ::clock_tree_built 1
read_sdc [env_setting FLOW_SDC]
source [env_setting RC_FILE]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
    set source extracted
} else {
    estimate_parasitics -placement
    set source placement
}
set block [ord::get_db_block]

# Leaves
# A leaf is a clock buffer that drives register clock pins. It is ungated
# when the buffers above it lead to the clock port without a clock gate.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc ungated {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {__(clkbuf|buf|clkdlybuf\w+)_\d+$} [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 0
}

set leaves {}
if {[info exists ::env(CLOCK_LEAVES)] && $::env(CLOCK_LEAVES) ne ""} {
    set listing [open $::env(CLOCK_LEAVES)]
    foreach line [split [read $listing] \n] {
        if {[regexp {^leaf\s+(\S+)} $line -> name]} {
            lappend leaves [$block findInst $name]
        }
    }
    close $listing
} else {
    foreach inst [$block getInsts] {
        if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set registers 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match {u_registers.*} [[$iterm getInst] getName]]} {
                incr registers
            }
        }
        if {$registers && [ungated $inst]} {
            lappend leaves $inst
        }
    }
}

# Spare load
# Clock pins hold the worst slew of the leaf. The slope of slew against load
# is taken from the leaf with its load lumped, at its own wire capacitance
# and 10 fF more. The spare load is what keeps the worst pin at the target.
set target [env_setting CLOCK_SLEW_TARGET]
set step 0.010
set lines {}
foreach inst $leaves {
    set net [[$inst findITerm X] getNet]
    set sta_net [get_nets [$net getName]]
    set sinks 0
    set worst 0.0
    set pin_cap 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr sinks
        set probe [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        set pin_cap [expr {$pin_cap + [get_property [get_property $pin liberty_port] capacitance]}]
    }
    lappend lines [list $inst $net $sta_net $sinks $worst $pin_cap $probe]
}

# Clock arrival
# A leaf's arrival is the latest at its clock pins, and its offset is taken
# from the mean arrival of every register clock pin on the same clock, the
# reference of the port budgets.
set clock_pins [sta::all_registers -clock_pins]
set sum 0.0
set count 0
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && [get_property $pin is_clock]} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
set mean [expr {$count ? $sum / $count : 0.0}]
set arrivals [dict create]
foreach line $lines {
    lassign $line inst net
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    dict set arrivals $inst $latest
}

# The lumped loads replace the leaves' parasitics, so they are measured
# after every worst slew and arrival is read.
set out [open [env_setting CLOCK_OUT] w]
puts $out [format "# %s %s %s, mean register clock arrival %.3f ns: leaf master x y sinks slew_ns wire_pf slope_ns_per_pf spare_pf arrival_ns offset_ns" \
    [env_setting CLOCK_POINT] $corner $source $mean]
foreach line $lines {
    lassign $line inst net sta_net sinks worst pin_cap probe
    with_output_to_variable text { report_net -digits 5 [$net getName] }
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> total]} {
        error "no capacitance for [$net getName]"
    }
    set wire [expr {max(0.0, $total - $pin_cap)}]
    set_load $wire $sta_net
    set low [get_property $probe slew_max]
    set_load [expr {$wire + $step}] $sta_net
    set high [get_property $probe slew_max]
    set slope [expr {($high - $low) / $step}]
    set spare [expr {$slope > 0 ? ($target - $worst) / $slope : 0.0}]
    set location [$inst getLocation]
    set arrival [dict get $arrivals $inst]
    puts $out [format "leaf %s %s %.1f %.1f %d %.4f %.4f %.3f %.4f %.3f %+.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] $sinks $worst $wire $slope $spare \
        $arrival [expr {$arrival - $mean}]]
}
close $out
