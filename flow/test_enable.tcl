# Test enables of the clock gates on scan_en

source [file join [file dirname [info script]] setup.tcl]
load_design

set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "test_enable: no net on scan_en"
}

# Whether a net carries scan_en, through buffers and an even number of
# inverters. Synthesis drives the test enables of the RTL gates through an
# inverter pair, which counts as scan_en.
proc follows_scan_enable {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getId] == [$::scan_enable getId]} {
            return [expr {!$inverted}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set connected 0
set present 0
foreach inst [[block] getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdlclkp_\d+$} [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net ne "NULL" && [follows_scan_enable $net]} {
        incr present
        continue
    }

    if {$net ne "NULL"} {
        $enable disconnect
    }
    $enable connect $scan_enable
    incr connected
}

puts "test_enable: $connected clock gates connected to scan_en, $present already on it"

save_stage
