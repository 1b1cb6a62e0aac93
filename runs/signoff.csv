name,figure,value
jargeau_pwm,bench_cycles_per_update,4
jargeau_pwm,bench_rail_to_edge_cycles,14
jargeau_pwm,cell_area_um2,756598
jargeau_pwm,core_area_um2,2.07195e+06
jargeau_pwm,die_area_um2,2.07195e+06
jargeau_pwm,excepted_endpoints,304
jargeau_pwm,exceptions,8
jargeau_pwm,hold_slack_ns,0.073081
jargeau_pwm,max_delays_ns,7.3982
jargeau_pwm,period_ns,7.3982
jargeau_pwm,power_mw,41.6554
jargeau_pwm,setup_slack_ns,0.31649
jargeau_pwm,synth_cells,40203
jargeau_pwm,timed_endpoints,33283
jargeau_pwm,wire_length_um,1.83038e+06
jargeau_pwm_eco,bench_cycles_per_update,4
jargeau_pwm_eco,bench_rail_to_edge_cycles,14
jargeau_pwm_eco,cell_area_um2,766760
jargeau_pwm_eco,core_area_um2,2.07195e+06
jargeau_pwm_eco,die_area_um2,2.07195e+06
jargeau_pwm_eco,eco_change_share,0.11218
jargeau_pwm_eco,excepted_endpoints,304
jargeau_pwm_eco,exceptions,8
jargeau_pwm_eco,hold_slack_ns,0.083882
jargeau_pwm_eco,max_delays_ns,7.3982
jargeau_pwm_eco,period_ns,7.3982
jargeau_pwm_eco,power_mw,42.203
jargeau_pwm_eco,setup_slack_ns,0.138534
jargeau_pwm_eco,synth_cells,40203
jargeau_pwm_eco,timed_endpoints,33283
jargeau_pwm_eco,wire_length_um,1.8398e+06
