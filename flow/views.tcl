# Hand-off views of one corner: timing model, and the abstract where asked for

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set_thread_count [env_setting THREADS]
set corner [env_setting VIEW_CORNER]
set view_dir [env_setting HANDOFF_DIR]
set design [env_setting DESIGN]

# One corner a session: with several loaded, a fast model takes the slow
# clock-to-output delays and hides hold misses at the parent.
define_corners $corner
read_liberty -corner $corner [env_setting VIEW_LIB]
foreach sram [env_setting SRAM_LIBS] {
    read_liberty -corner $corner $sram
}
read_db [env_setting STAGE_INPUT]

# The view SDC has no set_driving_cell, whose slow cell would otherwise be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc [env_setting VIEW_SDC]
read_spef -corner $corner [env_setting VIEW_SPEF]

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
    [file join $view_dir ${design}_$corner.lib]

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
