# Scan swap: every flop becomes its scan twin, with the scan enable on scan_en

source [file join [file dirname [info script]] setup.tcl]
load_design

set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net on scan_en"
}

# The twin of sky130_fd_sc_hd__dfrtp_1 is sky130_fd_sc_hd__sdfrtp_1: the
# same pins and drive with SCD and SCE added.
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_\d+)$} [$master getName] -> prefix base]} {
        continue
    }
    set twin [$db findMaster "${prefix}s$base"]
    if {$twin eq "NULL"} {
        lappend kept [$inst getName]
        continue
    }

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create [block] $twin $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    if {$status ne "NONE"} {
        $scan setPlacementStatus $status
    }
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

if {[llength $kept]} {
    error "scan_swap: no scan twin for [llength $kept] flops, such as [lindex $kept 0]"
}
puts "scan_swap: $swapped flops swapped"
global_connect

save_stage
