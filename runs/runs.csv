run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
part_synthesis_flat,17d8766,ase_part,synthesis,,,,,,128176
part_placement_first,17d8766,ase_part,placement,-0.019,-0.141,-0.263,,,171706
part_placement_test_budget,17d8766,ase_part,placement,0.956,0.000,-0.239,,,171869
part_synthesis_hierarchical,17d8766,ase_part,synthesis,,,,,,130170
part_placement_strips,ba71b02,ase_part,placement,0.638,0.000,-0.242,,,176978
part_placement_read_rows,ba71b02,ase_part,placement,0.923,0.000,-0.262,,,176249
