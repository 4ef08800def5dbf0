# Port buffers and electrical repair after placement

source [file join [file dirname [info script]] setup.tcl]
load_design
load_constraints

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
