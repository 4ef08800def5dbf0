# Parasitics of a routed layout at one corner, with the kit's via resistance

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set_thread_count [env_setting THREADS]
read_lef [env_setting TECH_LEF]
read_lef [env_setting CELL_LEF]
foreach lef [env_setting SRAM_LEFS] {
    read_lef $lef
}
read_def [env_setting EXTRACT_DEF]

# Via resistance
# The platform's technology LEF gives the cut layers no resistance, so the
# kit's nominal values are set on them for every corner.
set layer ""
set cuts {}
set lef [open [env_setting VIA_RESISTANCE_LEF]]
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type_name]} {
        set type $type_name
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    }
}
close $lef
dict for {name ohms} $cuts {
    set cut [[ord::get_db_tech] findLayer $name]
    if {$cut eq "NULL"} {
        error "cut layer $name of [env_setting VIA_RESISTANCE_LEF] is not in the design's technology"
    }
    $cut setResistance $ohms
    puts "via resistance $name $ohms"
}
if {![dict size $cuts]} {
    error "no cut layer resistance in [env_setting VIA_RESISTANCE_LEF]"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [env_setting EXTRACT_RULES]
write_spef [env_setting EXTRACT_SPEF]
