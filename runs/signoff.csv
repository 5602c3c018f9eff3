name,figure,value
ase_part,bench_imaging_cycles,24606
ase_part,cell_area_um2,219865
ase_part,core_area_um2,1.00377e+06
ase_part,die_area_um2,1.02207e+06
ase_part,excepted_endpoints,0
ase_part,exceptions,4
ase_part,hold_slack_ns,0.04126
ase_part,period_ns,8.333
ase_part,power_mw,38.5974
ase_part,setup_slack_ns,1.0036
ase_part,synth_cells,6343
ase_part,timed_endpoints,8246
ase_part,wire_length_um,704815
ase_top,bench_imaging_cycles,24606
ase_top,cell_area_um2,1.141e+06
ase_top,core_area_um2,8.0318e+06
ase_top,die_area_um2,8.15769e+06
ase_top,excepted_endpoints,4396
ase_top,exceptions,22
ase_top,hold_slack_ns,0.056711
ase_top,max_delays_ns,56.5
ase_top,multicycles,3
ase_top,period_ns,8.333
ase_top,power_mw,187.855
ase_top,setup_slack_ns,0.068302
ase_top,synth_cells,102413
ase_top,timed_endpoints,34332
ase_top,wire_length_um,4.55796e+06
