name,figure,value
jargeau_pwm,bench_cycles_per_update,4
jargeau_pwm,bench_rail_to_edge_cycles,15
jargeau_pwm,cell_area_um2,764216
jargeau_pwm,core_area_um2,2.07195e+06
jargeau_pwm,die_area_um2,2.07195e+06
jargeau_pwm,excepted_endpoints,306
jargeau_pwm,exceptions,8
jargeau_pwm,hold_slack_ns,0.092285
jargeau_pwm,max_delays_ns,7.3982
jargeau_pwm,period_ns,7.3982
jargeau_pwm,power_mw,42.1129
jargeau_pwm,setup_slack_ns,0.278416
jargeau_pwm,synth_cells,40562
jargeau_pwm,timed_endpoints,33609
jargeau_pwm,wire_length_um,1.86299e+06
jargeau_pwm_eco,bench_cycles_per_update,4
jargeau_pwm_eco,bench_rail_to_edge_cycles,15
jargeau_pwm_eco,cell_area_um2,773223
jargeau_pwm_eco,core_area_um2,2.07195e+06
jargeau_pwm_eco,die_area_um2,2.07195e+06
jargeau_pwm_eco,eco_change_share,0.10949
jargeau_pwm_eco,excepted_endpoints,306
jargeau_pwm_eco,exceptions,8
jargeau_pwm_eco,hold_slack_ns,0.080357
jargeau_pwm_eco,max_delays_ns,7.3982
jargeau_pwm_eco,period_ns,7.3982
jargeau_pwm_eco,power_mw,42.6445
jargeau_pwm_eco,setup_slack_ns,0.20752
jargeau_pwm_eco,synth_cells,40562
jargeau_pwm_eco,timed_endpoints,33609
jargeau_pwm_eco,wire_length_um,1.87373e+06
