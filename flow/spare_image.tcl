# Pictures of the metal-only change from its DEF: the whole block and a close view

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

proc listed {file pattern} {
    set handle [open $file]
    set names {}
    foreach line [split [read $handle] \n] {
        if {[regexp $pattern $line -> name]} {
            lappend names $name
        }
    }
    close $handle
    return $names
}

# Nets of the change and the cells on them, tie nets left out
set nets [dict create]
foreach name [listed $::env(IMAGE_NETS) {^(\S+) (?:routed again|keeps its wires)}] {
    if {![regexp {^spare_\d+_(low|high)$} $name]} {
        dict set nets $name 1
    }
}
set kept [dict create]
foreach name [listed $::env(IMAGE_SPARES) {^\S+ (spare_\S+) }] {
    dict set kept $name 1
}
set used [dict size $kept]
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "spare_image: no net $name in the DEF"
    }
    foreach iterm [$net getITerms] {
        dict set kept [[$iterm getInst] getName] 1
    }
}

# Close view: every cell, and only the nets of the change
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
set x0 {}
set y0 {}
set x1 {}
set y1 {}
foreach name [dict keys $kept] {
    set box [[$block findInst $name] getBBox]
    lappend x0 [$box xMin]
    lappend y0 [$box yMin]
    lappend x1 [$box xMax]
    lappend y1 [$box yMax]
}
set unit [$block getDbUnitsPerMicron]
set margin [expr {20.0 * $unit}]
set area [list [expr {([tcl::mathfunc::min {*}$x0] - $margin) / $unit}] [expr {([tcl::mathfunc::min {*}$y0] - $margin) / $unit}] \
    [expr {([tcl::mathfunc::max {*}$x1] + $margin) / $unit}] [expr {([tcl::mathfunc::max {*}$y1] + $margin) / $unit}]]
save_image -area $area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(IMAGE_CLOSE)

# Whole block: the macros, the cells of the change and its nets. The batch
# renderer has no highlight, so every other standard cell is left out.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(IMAGE_FILE)
puts "spare_image: $used spares and [expr {[dict size $kept] - $used}] other cells on [dict size $nets] nets, close view of $area"
