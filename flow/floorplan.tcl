# Floorplan: outline, SRAM rows, rows and taps, blockages, bus corridor, pins

source [file join [file dirname [info script]] setup.tcl]
load_design
load_constraints

# Outline
# Core edges fall on the site and row grid, so that no row is cut short.
set site_width 0.46
set row_height 2.72
set margin [env_setting CORE_MARGIN]
set core_lx [expr {ceil($margin / $site_width) * $site_width}]
set core_ly [expr {ceil($margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + floor([env_setting CORE_WIDTH] / $site_width) * $site_width}]
set core_uy [expr {$core_ly + floor([env_setting CORE_HEIGHT] / $row_height) * $row_height}]
initialize_floorplan -site [env_setting SITE] \
    -die_area [list 0 0 [expr {$core_ux + $core_lx}] [expr {$core_uy + $core_ly}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source [env_setting TRACKS_FILE]
set_signal_layers

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set die [[block] getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]

# SRAMs by query
# Each macro is known by the top-level memory instance around it, so
# u_hist[2].u_mem.g_256.u_macro becomes u_hist2.
set memories {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set top [lindex [split [string map {\\ ""} [$inst getName]] "./"] 0]
    regsub {\[(\d+)\]$} $top {\1} key
    dict set memories $key $inst
}
set history [lsort -dictionary [dict keys $memories u_hist*]]
foreach name [concat $history u_prev u_pp_r0 u_pp_r1re u_pp_r1im u_prfa u_vmap] {
    if {![dict exists $memories $name]} {
        error "floorplan: no SRAM found for $name"
    }
}
if {[dict size $memories] != [llength $history] + 6} {
    error "floorplan: unexpected SRAMs [dict keys $memories]"
}

# Up to nine SRAMs stand in two rows with u_vmap upright at the east end of
# the north row. Ten do not fit: u_pp_r0 then moves north and u_vmap turns
# R90 into the north-east corner.
# Nine (four taps) are assigned by traffic unless NINE_MACRO_ROWS asks for
# the rows of eight. The notch then reads its four memories along the south
# row, and the pulse-pair read-modify-write of three memories per gate stays
# within the north row. u_prfa, which the dwell-end pass reads once per
# gate, takes the east end of the south row.
if {[dict size $memories] == 9} {
    set nine_rows [env_setting NINE_MACRO_ROWS]
    if {$nine_rows ni {traffic as_eight}} {
        error "floorplan: NINE_MACRO_ROWS is $nine_rows, not traffic or as_eight"
    }
}
if {[dict size $memories] == 9 && $nine_rows eq "traffic"} {
    set south_row [concat $history u_prev u_prfa]
    set north_row {u_pp_r0 u_pp_r1re u_pp_r1im u_vmap}
    set corner_macro ""
} elseif {[dict size $memories] <= 9} {
    set south_row [concat $history u_prev u_pp_r0]
    set north_row {u_pp_r1re u_pp_r1im u_prfa u_vmap}
    set corner_macro ""
} else {
    set south_row [concat $history u_prev]
    set north_row {u_pp_r0 u_pp_r1re u_pp_r1im u_prfa}
    set corner_macro u_vmap
}

set strip [env_setting MACRO_STRIP]
set gap [env_setting MACRO_GAP]
set pin_grid [env_setting SRAM_PIN_GRID]
set pin_offset [env_setting SRAM_PIN_OFFSET]

proc macro_size {inst orient} {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

proc outline {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# The read port (dout1, addr1, clk1) lies on the SRAM's top edge. The
# south row stays R0 and the north row is mirrored (MX), so both face the
# channel. Each read-port edge sits just above a 6.9 um line, where the
# router reaches the pins.
set placed_macros {}

set x [snap_up [expr {$core_lx + $strip}] $core_lx $site_width]
foreach name $south_row {
    set inst [dict get $memories $name]
    lassign [macro_size $inst R0] width height
    set top [snap_up [expr {$core_ly + $strip + $height - $pin_offset}] 0 $pin_grid]
    set y [expr {$top + $pin_offset - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    lappend placed_macros $name
    set x [snap_up [expr {[lindex [outline $inst] 2] + $gap}] $core_lx $site_width]
}

set x_end [expr {$core_ux - $strip}]
if {$corner_macro ne ""} {
    set inst [dict get $memories $corner_macro]
    lassign [macro_size $inst R90] width height
    set x [snap_down [expr {$x_end - $width}] $core_lx $site_width]
    set y [snap_down [expr {$core_uy - $strip - $height}] 0 $pin_grid]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R90 -exact
    lappend placed_macros $corner_macro
    set x_end [expr {[lindex [outline $inst] 0] - $gap}]
}
foreach name [lreverse $north_row] {
    set inst [dict get $memories $name]
    lassign [macro_size $inst MX] width height
    set x [snap_down [expr {$x_end - $width}] $core_lx $site_width]
    set bottom [snap_down [expr {$core_uy - $strip - $height - $pin_offset}] 0 $pin_grid]
    set y [expr {$bottom + $pin_offset}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
    lappend placed_macros $name
    set x_end [expr {[lindex [outline $inst] 0] - $gap}]
}

# Macro outlines, west to east
set south_boxes [lsort -real -index 0 [lmap name $south_row { outline [dict get $memories $name] }]]
set north_names $north_row
if {$corner_macro ne ""} {
    lappend north_names $corner_macro
}
set north_boxes [lsort -real -index 0 [lmap name $north_names { outline [dict get $memories $name] }]]
foreach name $placed_macros {
    set inst [dict get $memories $name]
    $inst setPlacementStatus FIRM
    puts [format "macro %-10s %-40s %s %s" $name [$inst getName] [$inst getOrient] [outline $inst]]
}

# Rows and taps
# Rows are cut around every macro, which keeps standard cells out of the halo.
set halo [env_setting MACRO_HALO]
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance [env_setting TAP_DISTANCE] -tapcell_master [env_setting TAP_CELL]

# Channel between the rows
set south_top [tcl::mathfunc::max {*}[lmap box $south_boxes { lindex $box 3 }]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $north_boxes { lindex $box 1 }]]
set channel_middle [expr {($south_top + $north_bottom) / 2}]

# Soft blockages
# The global placer keeps logic out of the strips and the gaps between
# SRAMs, which carry the write-port wires. Repair buffers may still go there.
proc soft_blockage {lx ly ux uy} {
    if {$ux - $lx > 1 && $uy - $ly > 1} {
        create_blockage -region [list $lx $ly $ux $uy] -soft
    }
}
foreach {boxes side} [list $south_boxes south $north_boxes north] {
    set row_lx [lindex $boxes 0 0]
    set row_ux [lindex $boxes end 2]
    set row_ly [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set row_uy [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    if {$side eq "south"} {
        soft_blockage $row_lx $core_ly $row_ux $row_ly
    } else {
        soft_blockage $row_lx $row_uy $row_ux $core_uy
    }
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set ly [expr {max([lindex $west 1], [lindex $east 1])}]
        set uy [expr {min([lindex $west 3], [lindex $east 3])}]
        soft_blockage [lindex $west 2] $ly [lindex $east 0] $uy
    }
}

# Bus corridor
# The 137-bit bus runs along the south side of the channel, clear of the
# read-port logic of the south row. Stage A sits at its west end, stage B at
# its east end, and the corridor between them is kept for the wires and their
# repeaters.
set corridor_ly [expr {$south_top + [env_setting CORRIDOR_CLEARANCE]}]
set corridor_uy [expr {$corridor_ly + [env_setting CORRIDOR_HEIGHT]}]
set corridor_middle [expr {($corridor_ly + $corridor_uy) / 2}]
set stage_width [env_setting BUS_STAGE_WIDTH]
set stage_ly [expr {$south_top + $halo}]
set stage_uy [expr {$corridor_uy + $corridor_ly - $stage_ly}]
set stage_a_box [list $core_lx $stage_ly [expr {$core_lx + $stage_width}] $stage_uy]
set stage_b_box [list [expr {$core_ux - $stage_width}] $stage_ly $core_ux $stage_uy]
soft_blockage [lindex $stage_a_box 2] $corridor_ly [lindex $stage_b_box 0] $corridor_uy

proc bus_region {name box patterns} {
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "floorplan: no cells match $patterns for $name"
    }
    puts "region $name: $count cells in $box"
}
bus_region bus_stage_a $stage_a_box [env_setting BUS_STAGE_A_CELLS]
bus_region bus_stage_b $stage_b_box [env_setting BUS_STAGE_B_CELLS]

# Pins
proc ports {pattern} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[regexp "^(?:$pattern)\$" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Pins along one edge, centred on a point, bit 0 first (south or west), each
# on a routing track of its layer.
proc pin_row {names edge center pitch} {
    global die_ux die_uy
    set count [llength $names]
    if {$count == 0} {
        error "floorplan: no ports for the $edge edge"
    }
    set first [expr {$center - ($count - 1) * $pitch / 2.0}]
    if {$edge in {west east}} {
        set layer met3
        set track 0.68
        set size {2.0 0.3}
    } else {
        set layer met2
        set track 0.46
        set size {0.14 2.0}
    }
    set index 0
    foreach name $names {
        set along [expr {round(($first + $index * $pitch - $track / 2) / $track) * $track + $track / 2}]
        set inset [expr {[tcl::mathfunc::max {*}$size] / 2}]
        switch $edge {
            west { set location [list $inset $along] }
            east { set location [list [expr {$die_ux - $inset}] $along] }
            south { set location [list $along $inset] }
            north { set location [list $along [expr {$die_uy - $inset}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set pitch [env_setting PIN_PITCH]
set bus_in [ports {refl_in_data\[\d+\]|refl_in_valid|refl_in_side\[\d+\]}]
set bus_out [ports {refl_out_data\[\d+\]|refl_out_valid|refl_out_side\[\d+\]}]
set sample [ports {smp_\w+(\[\d+\])?}]
set alert [ports {alert_\w+(\[\d+\])?}]
set apb [ports {pclk|presetn|paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr}]

# West: samples and bus inputs. East: bus outputs and the alert stream.
pin_row $bus_in west $corridor_middle $pitch
pin_row $sample west $channel_middle $pitch
pin_row $bus_out east $corridor_middle $pitch
pin_row $alert east $channel_middle $pitch

# North: APB, in the corner that the north row leaves free
set free_ux [lindex $north_boxes 0 0]
pin_row $apb north [expr {($core_lx + $free_ux) / 2}] [expr {6 * 0.46}]

# South: clock, resets and test pins, in the gaps of the south row. Scan
# pins go from west to east in chain order, the others in the middle gap.
set openings {}
lappend openings [list $core_lx [lindex $south_boxes 0 0]]
foreach west [lrange $south_boxes 0 end-1] east [lrange $south_boxes 1 end] {
    lappend openings [list [lindex $west 2] [lindex $east 0]]
}
lappend openings [list [lindex $south_boxes end 2] $core_ux]
set openings [lrange $openings 1 end]
set middle [lindex $openings [expr {([llength $openings] - 1) / 2}]]
pin_row [ports {clk|rst_n|scan_en|test_mode}] south [expr {([lindex $middle 0] + [lindex $middle 1]) / 2}] [expr {6 * 0.46}]
set chains [env_setting SCAN_CHAINS]
set scan_pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {round($chain * ([llength $openings] - 1) / double($chains - 1))}]
    dict lappend scan_pins $index "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict for {index names} $scan_pins {
    set opening [lindex $openings $index]
    set center [expr {([lindex $opening 0] + [lindex $opening 1]) / 2}]
    if {$opening eq $middle} {
        set center [expr {$center + 24 * 0.46}]
    }
    pin_row $names south $center [expr {4 * 0.46}]
}

foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

save_stage
