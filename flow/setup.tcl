# Common start of every layout stage

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set_thread_count [env_setting THREADS]
set layout_dir [env_setting LAYOUT_DIR]
set report_dir [env_setting REPORT_DIR]
set stage [env_setting STAGE]

foreach lib [concat [env_setting SLOW_LIB] [env_setting SRAM_LIBS]] {
    read_liberty $lib
}

# Restart from the previous stage, or from the netlist for the floorplan
proc load_design {} {
    set input [env_setting STAGE_INPUT]
    if {[file extension $input] eq ".v"} {
        read_lef [env_setting TECH_LEF]
        read_lef [env_setting CELL_LEF]
        foreach lef [env_setting SRAM_LEFS] {
            read_lef $lef
        }
        read_verilog $input
        link_design [env_setting DESIGN]
    } else {
        read_db $input
    }
}

proc load_constraints {} {
    read_sdc [env_setting FLOW_SDC]
    source [env_setting RC_FILE]
    set_dont_use [env_setting DONT_USE]
    if {[llength [[block] getTrackGrids]]} {
        set_signal_layers
    }
}

proc set_signal_layers {} {
    set_routing_layers -signal [env_setting MIN_ROUTING_LAYER]-[env_setting MAX_ROUTING_LAYER]
}

proc save_stage {} {
    set base [file join $::layout_dir $::stage]
    write_def $base.def
    write_db $base.odb
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}
