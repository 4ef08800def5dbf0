# Filler cells in the gaps of the rows

source [file join [file dirname [info script]] route_setup.tcl]
load_design

filler_placement [env_setting FILL_CELLS]
global_connect
check_placement -verbose

save_stage
