# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
load_design

# A tie cell right beside some cells breaks the kit's npc.2 rule.
set padding [env_setting TIE_PADDING]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $padding -right $padding

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage
