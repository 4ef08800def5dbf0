# Picture of the changed layout from its DEF: the added cells and their wires
# over the macros and the core

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Added cells
set added [dict create]
set listing [open $::env(IMAGE_CELLS)]
foreach line [split [read $listing] \n] {
    if {[regexp {^added (\S+)} $line -> name]} {
        dict set added $name 1
    }
}
close $listing

# The batch renderer has no highlight, so the picture leaves out every
# other standard cell and the wires that join none of the added cells.
set marked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $added [$inst getName]]} {
        incr marked
    } else {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set cells [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
    if {![llength $cells]} {
        odb::dbNet_destroy $net
    }
}
puts "eco_image: $marked added cells drawn"
if {$marked != [dict size $added]} {
    error "eco_image: [expr {[dict size $added] - $marked}] added cells are not in the DEF"
}

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(IMAGE_FILE)
