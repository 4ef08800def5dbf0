# Worst setup and hold of the hand-off views at one corner, in a fresh session

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

foreach lib [env_setting CHECK_LIBERTY] {
    read_liberty $lib
}
read_verilog [env_setting CHECK_NETLIST]
link_design [env_setting DESIGN]
read_sdc [env_setting CHECK_SDC]
read_spef [env_setting CHECK_SPEF]

# Recovery, removal and clock gating checks count, as at sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_parasitic_annotation
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -format end -group_path_count 10000000 -digits 4
report_checks -path_delay min -format end -group_path_count 10000000 -digits 4
