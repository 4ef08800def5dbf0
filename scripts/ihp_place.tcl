# Setup timing of the IHP reference netlist once placed, with wires estimated from the placement and ideal clocks

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ihp_place.tcl: $name is not set"
    }
    return $::env($name)
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

foreach lib [setting TIMING_LIBERTY] {
    read_liberty $lib
}
foreach lef [setting TIMING_LEF] {
    read_lef $lef
}
read_verilog [setting TIMING_NETLIST]
link_design [setting TIMING_TOP]
read_sdc [setting TIMING_SDC]
source [setting TIMING_RC_FILE]
set_dont_use [setting TIMING_DONT_USE]
set sta_recovery_removal_checks_enabled 1
source [file join [file dirname [info script]] ihp_report.tcl]

# SRAM rows by query
# Every macro pin lies on its bottom edge. The north row stands upright and
# the south row is mirrored (MX), so both rows face the core.
set rows {}
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [string map {\\ ""} [$inst getName]]
    set row [expr {[regexp {^u_(hist|prev\.|pp_r0\.)} $name] ? "south" : "north"}]
    dict set rows $row $name $inst
}
if {[dict size $rows] != 2} {
    error "ihp_place.tcl: no SRAMs found for one of the rows"
}
set south_row [lmap name [lsort -dictionary [dict keys [dict get $rows south]]] { dict get $rows south $name }]
set north_row [lmap name [lsort -dictionary [dict keys [dict get $rows north]]] { dict get $rows north $name }]

# Outline
# The core is as wide as the longer SRAM row and its strips, and as tall as
# the starting utilization asks, counting the SRAMs as cells.
set strip [setting IHP_MACRO_STRIP]
set gap [setting IHP_MACRO_GAP]
proc row_width {row gap} {
    set width [expr {$gap * ([llength $row] - 1)}]
    foreach inst $row {
        set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    return $width
}
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set site_width 0.48
set row_height 3.78
set core_width [expr {max([row_width $south_row $gap], [row_width $north_row $gap]) + 2 * $strip}]
set core_height [expr {$cell_area / [setting IHP_UTILIZATION] / $core_width}]
set margin [setting IHP_CORE_MARGIN]
set core_lx [expr {ceil($margin / $site_width) * $site_width}]
set core_ly [expr {ceil($margin / $row_height) * $row_height}]
set core_ux [expr {$core_lx + ceil($core_width / $site_width) * $site_width}]
set core_uy [expr {$core_ly + ceil($core_height / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_ux + $core_lx}] [expr {$core_uy + $core_ly}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
make_tracks
puts [format "IHP core %.1f x %.1f um, cells %.0f um2 of which SRAM %.0f um2, utilization %.3f" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $cell_area $macro_area \
    [expr {$cell_area / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]

# SRAM placement
set x [expr {$core_lx + $strip}]
foreach inst $south_row {
    set master [$inst getMaster]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_ly + $strip}]] -orientation MX
    set x [expr {$x + [microns [$master getWidth]] + $gap}]
}
set x [expr {$core_ux - $strip}]
foreach inst [lreverse $north_row] {
    set master [$inst getMaster]
    set x [expr {$x - [microns [$master getWidth]]}]
    place_macro -macro_name [$inst getName] \
        -location [list $x [expr {$core_uy - $strip - [microns [$master getHeight]]}]] -orientation R0
    set x [expr {$x - $gap}]
}
set south_top 0.0
set north_bottom $core_uy
foreach inst [concat $south_row $north_row] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    puts "IHP macro [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]"
}
set halo [setting IHP_MACRO_HALO]
cut_rows -halo_width_x $halo -halo_width_y $halo

# Bus stages
# As in the sky130 layout, stage A of the reflectivity bus stays at the west
# edge and stage B at the east edge, so the bus crosses the whole core.
set stage_width [setting BUS_STAGE_WIDTH]
set stage_ly [expr {$south_top + $halo}]
set stage_uy [expr {$north_bottom - $halo}]
set dbu [[block] getDbUnitsPerMicron]
foreach {name lx patterns} [list bus_stage_a $core_lx [setting BUS_STAGE_A_CELLS] \
        bus_stage_b [expr {$core_ux - $stage_width}] [setting BUS_STAGE_B_CELLS]] {
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($stage_ly * $dbu)}] \
        [expr {round(($lx + $stage_width) * $dbu)}] [expr {round($stage_uy * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "ihp_place.tcl: no cells match $patterns for $name"
    }
    puts "IHP region $name $count cells"
}

# Pins
# West: samples and bus inputs. East: bus outputs and alerts. North: APB.
# South: clock, resets and test pins. Bus and stream pins face the channel.
proc port_names {pattern} {
    set names {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[regexp "^(?:$pattern)\$" $name]} {
            lappend names $name
        }
    }
    return $names
}
set channel "[expr {round($south_top)}]-[expr {round($north_bottom)}]"
set_io_pin_constraint -region left:$channel \
    -pin_names [port_names {refl_in_\w+(\[\d+\])?|smp_\w+(\[\d+\])?}]
set_io_pin_constraint -region right:$channel \
    -pin_names [port_names {refl_out_\w+(\[\d+\])?|alert_\w+(\[\d+\])?}]
set_io_pin_constraint -region top:* \
    -pin_names [port_names {pclk|presetn|paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {clk|rst_n|scan_en|test_mode|scan_\w+\[\d+\]}]
place_pins -hor_layers Metal3 -ver_layers Metal2

# Placement and electrical repair
# Placement is driven by wire length only and repair_timing is not run, so
# the netlist keeps the paths that synthesis built. repair_design buffers the
# reset and other wide nets and the long wires.
global_placement -density [setting IHP_PLACE_DENSITY]
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
puts "TIMING placed cells [llength [get_cells *]]"

set report [setting TIMING_REPORT]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report.placed
report_checks -path_delay min -path_group asynchronous -fields {slew cap fanout} -digits 3 >> $report.placed
report_groups placed
