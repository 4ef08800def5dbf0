name,figure,value
crocoite_pws,bench_cycles,65516
crocoite_pws,bench_pulse_cycles,256
crocoite_pws,bench_refl_latency,2
crocoite_pws,cell_area_um2,689569
crocoite_pws,core_area_um2,5.04467e+06
crocoite_pws,die_area_um2,5.1421e+06
crocoite_pws,excepted_endpoints,182
crocoite_pws,exceptions,12
crocoite_pws,hold_slack_ns,0.150275
crocoite_pws,max_delays_ns,12.5
crocoite_pws,period_ns,12.5
crocoite_pws,power_mw,143.336
crocoite_pws,setup_slack_ns,0.764686
crocoite_pws,synth_cells,51121
crocoite_pws,timed_endpoints,52615
crocoite_pws,wire_length_um,2.99878e+06
crocoite_pws_4tap,bench_cycles,77916
crocoite_pws_4tap,bench_pulse_cycles,256
crocoite_pws_4tap,bench_refl_latency,2
crocoite_pws_4tap,cell_area_um2,724201
crocoite_pws_4tap,core_area_um2,5.48954e+06
crocoite_pws_4tap,die_area_um2,5.59116e+06
crocoite_pws_4tap,excepted_endpoints,182
crocoite_pws_4tap,exceptions,12
crocoite_pws_4tap,hold_slack_ns,0.150236
crocoite_pws_4tap,max_delays_ns,12.5
crocoite_pws_4tap,period_ns,12.5
crocoite_pws_4tap,power_mw,154.517
crocoite_pws_4tap,setup_slack_ns,0.623151
crocoite_pws_4tap,synth_cells,53282
crocoite_pws_4tap,timed_endpoints,54026
crocoite_pws_4tap,wire_length_um,3.19973e+06
crocoite_pws_4tap_coh,bench_cycles,77916
crocoite_pws_4tap_coh,bench_pulse_cycles,256
crocoite_pws_4tap_coh,bench_refl_latency,2
crocoite_pws_4tap_coh,cell_area_um2,752485
crocoite_pws_4tap_coh,core_area_um2,5.48954e+06
crocoite_pws_4tap_coh,die_area_um2,5.59116e+06
crocoite_pws_4tap_coh,excepted_endpoints,178
crocoite_pws_4tap_coh,exceptions,12
crocoite_pws_4tap_coh,hold_slack_ns,0.150136
crocoite_pws_4tap_coh,max_delays_ns,12.5
crocoite_pws_4tap_coh,period_ns,12.5
crocoite_pws_4tap_coh,power_mw,108.142
crocoite_pws_4tap_coh,setup_slack_ns,0.602906
crocoite_pws_4tap_coh,synth_cells,54526
crocoite_pws_4tap_coh,timed_endpoints,55122
crocoite_pws_4tap_coh,wire_length_um,3.31338e+06
crocoite_pws_4tap_eco,bench_cycles,77916
crocoite_pws_4tap_eco,bench_pulse_cycles,256
crocoite_pws_4tap_eco,bench_refl_latency,2
crocoite_pws_4tap_eco,cell_area_um2,724201
crocoite_pws_4tap_eco,core_area_um2,5.48954e+06
crocoite_pws_4tap_eco,die_area_um2,5.59116e+06
crocoite_pws_4tap_eco,excepted_endpoints,182
crocoite_pws_4tap_eco,exceptions,12
crocoite_pws_4tap_eco,hold_slack_ns,0.150236
crocoite_pws_4tap_eco,max_delays_ns,12.5
crocoite_pws_4tap_eco,period_ns,12.5
crocoite_pws_4tap_eco,power_mw,154.518
crocoite_pws_4tap_eco,setup_slack_ns,0.623151
crocoite_pws_4tap_eco,synth_cells,53458
crocoite_pws_4tap_eco,timed_endpoints,54026
crocoite_pws_4tap_eco,wire_length_um,3.20051e+06
crocoite_pws_4tap_lp,bench_cycles,77916
crocoite_pws_4tap_lp,bench_pulse_cycles,256
crocoite_pws_4tap_lp,bench_refl_latency,2
crocoite_pws_4tap_lp,cell_area_um2,742515
crocoite_pws_4tap_lp,core_area_um2,5.48954e+06
crocoite_pws_4tap_lp,die_area_um2,5.59116e+06
crocoite_pws_4tap_lp,excepted_endpoints,182
crocoite_pws_4tap_lp,exceptions,12
crocoite_pws_4tap_lp,hold_slack_ns,0.144741
crocoite_pws_4tap_lp,max_delays_ns,12.5
crocoite_pws_4tap_lp,period_ns,12.5
crocoite_pws_4tap_lp,power_mw,106.963
crocoite_pws_4tap_lp,setup_slack_ns,0.648111
crocoite_pws_4tap_lp,synth_cells,53279
crocoite_pws_4tap_lp,timed_endpoints,54138
crocoite_pws_4tap_lp,wire_length_um,3.31252e+06
crocoite_pws_eco,bench_cycles,65605
crocoite_pws_eco,bench_pulse_cycles,256
crocoite_pws_eco,bench_refl_latency,2
crocoite_pws_eco,cell_area_um2,691318
crocoite_pws_eco,core_area_um2,5.04467e+06
crocoite_pws_eco,die_area_um2,5.1421e+06
crocoite_pws_eco,excepted_endpoints,182
crocoite_pws_eco,exceptions,12
crocoite_pws_eco,hold_slack_ns,0.142728
crocoite_pws_eco,max_delays_ns,12.5
crocoite_pws_eco,period_ns,12.5
crocoite_pws_eco,power_mw,143.398
crocoite_pws_eco,setup_slack_ns,0.328092
crocoite_pws_eco,synth_cells,51492
crocoite_pws_eco,timed_endpoints,52655
crocoite_pws_eco,wire_length_um,3.04434e+06
