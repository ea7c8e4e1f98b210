name,figure,value
moc,bench_adversarial_wg_cycles,163.56
moc,bench_wg_cycles,36.41
moc,cell_area_um2,11265.2
moc,core_area_um2,46707.3
moc,die_area_um2,47703.4
moc,excepted_endpoints,0
moc,exceptions,2
moc,hold_slack_ns,0.009045
moc,period_ns,0.909
moc,power_mw,77.5716
moc,setup_slack_ns,0.00624
moc,synth_cells,59740
moc,timed_endpoints,116228
moc,wire_length_um,845396
moc_eco,bench_adversarial_wg_cycles,163.56
moc_eco,bench_wg_cycles,36.41
moc_eco,cell_area_um2,11268.4
moc_eco,core_area_um2,46707.3
moc_eco,die_area_um2,47703.4
moc_eco,excepted_endpoints,0
moc_eco,exceptions,2
moc_eco,hold_slack_ns,0.009023
moc_eco,period_ns,0.909
moc_eco,power_mw,78.5255
moc_eco,setup_slack_ns,0.016408
moc_eco,synth_cells,58723
moc_eco,timed_endpoints,115227
moc_eco,wire_length_um,858336
