# Power grid: met1 rails, met4 straps, met5 straps over the SRAMs, supply pins on met5

source [file join [file dirname [info script]] setup.tcl]
load_design

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met5 straps run west to east over everything and end on the die
# edge.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width [env_setting RAIL_WIDTH] -followpins
set pitch4 [env_setting STRAP4_PITCH]
add_pdn_stripe -grid core -layer met4 -width [env_setting STRAP4_WIDTH] -pitch $pitch4 -offset [expr {$pitch4 / 2}]
set pitch5 [env_setting STRAP5_PITCH]
add_pdn_stripe -grid core -layer met5 -width [env_setting STRAP5_WIDTH] -pitch $pitch5 -offset [expr {$pitch5 / 2}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Their vccd1 and vssd1 pins are met4 bars on the macro's east and west
# edges. The met5 straps that cross a macro drop onto them.
set halo [env_setting MACRO_HALO]
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Supply pins
# Only the ends of the met5 straps on the west and east edges are pins, so
# the grid is fed there alone, as a parent will feed it.
set die [[block] getDieArea]
set pin_length [dbu 4.0]
foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    set bterm [[block] findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            foreach {edge lx ux} [list west [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                       east [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                set reaches [expr {$edge eq "west" ? [$wire xMin] <= [$die xMin] : [$wire xMax] >= [$die xMax]}]
                if {$reaches} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin [$wire getTechLayer] $lx [$wire yMin] $ux [$wire yMax]
                    $pin setPlacementStatus FIRM
                    incr ends
                }
            }
        }
    }
    if {$ends == 0} {
        error "power_grid: no met5 strap of $net_name reaches the west or east edge"
    }
    puts "power_grid: $net_name has $ends pins"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
