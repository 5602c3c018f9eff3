name,figure,value
ase_part,bench_imaging_cycles,24606
ase_part,cell_area_um2,210810
ase_part,core_area_um2,1.00377e+06
ase_part,die_area_um2,1.02207e+06
ase_part,excepted_endpoints,0
ase_part,exceptions,4
ase_part,hold_slack_ns,0.03428
ase_part,period_ns,8.333
ase_part,power_mw,38.5124
ase_part,setup_slack_ns,0.964337
ase_part,synth_cells,6343
ase_part,timed_endpoints,8246
ase_part,wire_length_um,688863
