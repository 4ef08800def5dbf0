# Global placement, timing driven

source [file join [file dirname [info script]] setup.tcl]
load_design
load_constraints

global_placement -timing_driven -density [env_setting PLACE_DENSITY]

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
