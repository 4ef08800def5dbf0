# Bus port buffers into their stage regions, then clock trees for clk and pclk

source [file join [file dirname [info script]] route_setup.tcl]
load_design
load_constraints 0

pad_cells

# Bus port buffers
# The port buffers of the bus stay outside the stage regions, so the
# legalizer packs them into the strip beside u_hist0, where their wires
# overflowed the global routes. Each buffer joins its stage's region, level
# with its pin, and is legalized there.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {__buf_\d+$} [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

foreach {name pattern} {bus_stage_a {^refl_in_} bus_stage_b {^refl_out_}} {
    set group [[block] findGroup $name]
    if {$group eq "NULL"} {
        error "cts: no group $name"
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set moved 0
    foreach bterm [[block] getBTerms] {
        if {![regexp $pattern [$bterm getName]]} {
            continue
        }
        set buffer [port_buffer $bterm]
        if {$buffer eq "" || [$buffer getGroup] ne "NULL"} {
            continue
        }
        $group addInst $buffer
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set y [expr {min(max($pin_y, [$box yMin]), [$box yMax] - [dbu 2.72])}]
        set x [expr {$name eq "bus_stage_a" ? [$box xMin] : [$box xMax] - [[$buffer getMaster] getWidth]}]
        $buffer setLocation $x $y
        incr moved
    }
    puts "cts: $moved port buffers into $name"
}
detailed_placement

# Clock trees
# The limits on skew and slew go by the tool's own options, which the
# tool settings give.
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis \
    -buf_list [env_setting CTS_BUFFERS] \
    -root_buf [env_setting CTS_ROOT_BUFFER] \
    -apply_ndr none \
    {*}$tool_args

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_latency -digits 3
report_clock_skew -digits 3

save_stage
