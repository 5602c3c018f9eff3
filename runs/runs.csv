run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
part_synthesis_flat,17d8766,ase_part,synthesis,,,,,,128176
part_placement_first,17d8766,ase_part,placement,-0.019,-0.141,-0.263,,,171706
part_placement_test_budget,17d8766,ase_part,placement,0.956,0.000,-0.239,,,171869
part_synthesis_hierarchical,17d8766,ase_part,synthesis,,,,,,130170
part_placement_strips,ba71b02,ase_part,placement,0.638,0.000,-0.242,,,176978
part_placement_read_rows,ba71b02,ase_part,placement,0.923,0.000,-0.262,,,176249
part_grid_metal5,442cf16,ase_part,placement,0.923,0.000,-0.262,,,176249
part_cts_first,442cf16,ase_part,clock tree,0.797,0.000,0.008,,,210436
part_cts_bank_lead,442cf16,ase_part,clock tree,0.754,0.000,0.029,,,208594
part_cts_leaves,442cf16,ase_part,clock tree,0.794,0.000,0.025,,,203035
part_route_first,442cf16,ase_part,global route,1.069,0.000,0.011,0,,204421
part_route_first,442cf16,ase_part,extracted nominal,0.535,0.000,0.023,0,0,204421
part_route_first,442cf16,ase_part,sign-off,0.058,0.000,0.006,0,0,204726
part_route_margins,442cf16,ase_part,clock tree,0.802,0.000,0.025,,,204374
part_route_margins,442cf16,ase_part,global route,0.995,0.000,0.018,0,,204817
part_route_margins,442cf16,ase_part,extracted nominal,0.988,0.000,0.007,0,0,204817
part_route_slow_rc,442cf16,ase_part,global route,0.899,0.000,0.018,0,,204839
part_route_slow_rc,442cf16,ase_part,extracted,0.764,0.000,-0.001,0,0,204839
part_route_hold,442cf16,ase_part,clock tree,0.802,0.000,0.047,,,205011
part_route_hold,442cf16,ase_part,global route,0.901,0.000,0.053,0,,205916
part_route_hold,442cf16,ase_part,extracted,0.943,0.000,0.011,0,0,205916
part_route_hold,442cf16,ase_part,sign-off,0.895,0.000,0.029,0,0,206009
part_route_slew,442cf16,ase_part,clock tree,1.057,0.000,0.047,,,209953
part_route_slew,442cf16,ase_part,global route,0.993,0.000,0.058,0,,210739
part_route_slew,442cf16,ase_part,extracted,0.964,0.000,0.015,0,0,210739
part_route_slew,442cf16,ase_part,sign-off,0.964,0.000,0.034,0,0,210810
part_signoff_pass,a5edf2f,ase_part,sign-off,0.964,0.000,0.034,0,0,210810
top_synthesis_15_taps,c9567c1,ase_top,synthesis,,,,,,
top_placement_divider,9780bc9,ase_top,placement,-1.230,-129.818,-0.679,,,
top_placement_products,7f1ca62,ase_top,placement,-0.566,-3.456,-0.671,,,
top_placement_two_stage,0b5ec54,ase_top,placement,-0.083,-0.294,-0.615,,,
top_tree_first,c2dbacf,ase_top,placement,-0.320,-1.778,-0.655,,,
top_tree_first,c2dbacf,ase_top,clock tree,-0.654,-11.821,0.047,,,1075709
top_tree_balanced,c2dbacf,ase_top,placement,-0.406,-3.384,-0.681,,,
top_tree_balanced,c2dbacf,ase_top,clock tree,-0.586,-9.523,0.031,,,1088283
top_route_first,bbd5262,ase_top,placement,-0.908,-13.914,-0.671,,,
top_route_first,bbd5262,ase_top,clock tree,-0.639,-11.242,0.028,,,1085198
top_route_first,bbd5262,ase_top,global route,-1.051,-27.647,-0.070,0,,1124661
top_route_first,bbd5262,ase_top,extracted,-0.890,-31.323,-0.130,0,0,1124661
top_route_repaired,03f99db,ase_top,placement,-0.908,-13.914,-0.671,,,
top_route_repaired,03f99db,ase_top,clock tree,-0.617,-5.550,0.049,,,1091917
top_route_repaired,03f99db,ase_top,global route,-1.048,-26.539,-0.034,0,,1132899
top_route_repaired,03f99db,ase_top,extracted,-1.005,-35.373,-0.256,0,0,1132899
top_route_pipelined,92a892c,ase_top,placement,0.076,0.000,-0.681,,,
top_route_pipelined,92a892c,ase_top,clock tree,-0.086,-0.086,0.043,,,1084886
top_route_pipelined,92a892c,ase_top,global route,-0.177,-0.179,-0.262,0,,1125218
top_route_pipelined,92a892c,ase_top,detailed route,,,,0,0,1125218
top_route_pipelined,92a892c,ase_top,extracted before ECO,-0.166,-0.433,-0.427,0,0,1125218
top_route_pipelined,92a892c,ase_top,extracted after ECO round 1,-0.054,-0.054,0.048,0,0,1126577
top_route_pipelined,92a892c,ase_top,extracted after ECO round 2,-0.035,-0.035,0.057,0,0,1127002
clean_1,643f68a,ase_part,signed off,0.964,0.000,0.015,0,0,210739
clean_1,643f68a,ase_top,placement,0.076,0.000,-0.681,,,
clean_1,643f68a,ase_top,extracted before ECO,-0.166,-0.433,-0.427,0,0,1125218
rel_1,4003643,ase_top,placement,-2.192,-85.744,-0.705,,,
rel_1,b0218dd,ase_part,signed off,0.964,0.000,0.015,0,0,210739
rel_1,b0218dd,ase_top,placement,0.076,0.000,-0.681,,,
rel_1,b0218dd,ase_top,clock tree,-0.086,-0.086,0.043,,,1084886
rel_1,b0218dd,ase_top,global route,-0.177,-0.179,-0.262,0,,1125218
rel_1,b0218dd,ase_top,extracted before ECO,-0.166,-0.433,-0.427,0,0,1125218
rel_1,b0218dd,ase_top,extracted after ECO round 1,0.034,0.000,0.048,0,0,1126575
rel_1,b0218dd,ase_top,extracted after ECO round 2,0.034,0.000,0.057,0,0,1126991
rel_2,625de15,ase_part,signed off,0.968,0.000,0.017,0,0,210717
rel_2,73ee150,ase_top,placement,0.049,0.000,,,,
rel_2,73ee150,ase_top,clock tree,0.091,0.000,0.028,,,1102330
rel_2,73ee150,ase_top,global route,-0.720,-11.107,0.088,0,,1145284
rel_2,73ee150,ase_top,extracted before ECO,-0.544,-1.136,0.035,0,0,
rel_2t,73ee150,ase_top,global route before repair,-1.732,-15.033,-0.429,0,,1102330
rel_2t,73ee150,ase_top,global route,-0.229,-0.382,-0.400,0,,1147320
rel_2t,73ee150,ase_top,extracted before ECO,-0.641,-4.684,-0.319,0,0,1147320
rel_2t,73ee150,ase_top,extracted after ECO round 1,-0.529,-0.898,0.035,0,0,1150683
rel_3,4934c64,ase_top,extracted after ECO round 1 (run 1),-0.141,-0.396,0.030,0,0,1150682
rel_3,f61d9bd,ase_top,extracted after ECO round 1 (run 2),-0.023,-0.033,0.044,0,0,1150798
rel_3,f61d9bd,ase_top,final (run 2),0.035,0.000,0.026,0,0,1152500
rel_3,91871df,ase_top,extracted after ECO round 1 (run 3),-0.027,-0.038,-0.015,0,0,1151420
rel_3,573e3cc,ase_top,extracted after ECO round 1 (run 4),-0.027,-0.027,-0.005,0,0,1151309
rel_3,573e3cc,ase_top,final (run 4),0.024,0.000,0.018,0,0,1153568
rel_4,4c85353,ase_part,signed off,0.968,0.000,0.017,0,0,210717
rel_4,4c85353,ase_top,placement,0.049,0.000,-0.711,,,
rel_4,4c85353,ase_top,clock tree,0.120,0.000,0.033,,,1100354
rel_4,4c85353,ase_top,global route before repair,-2.241,-67.877,-0.580,0,,1100354
rel_4,4c85353,ase_top,global route,-0.578,-7.854,0.035,0,,1137935
rel_4,4c85353,ase_top,extracted before ECO,-0.530,-1.091,-0.004,0,0,1137935
rel_4,4c85353,ase_top,extracted after ECO round 1,0.030,0.000,0.056,0,0,1139550
rel_4,4c85353,ase_top,final,0.033,0.000,0.041,0,0,1139850
rel_5,26efb9a,ase_part,signed off,0.968,0.000,0.036,0,0,210831
rel_5,26efb9a,ase_top,placement,0.049,0.000,-0.711,,,
rel_5,26efb9a,ase_top,clock tree,0.120,0.000,0.033,,,1100354
rel_5,26efb9a,ase_top,global route before repair,-2.241,-67.877,-0.580,0,,1100354
rel_5,26efb9a,ase_top,global route,-0.578,-7.854,0.035,0,,1137935
rel_5,26efb9a,ase_top,extracted before ECO,-0.530,-1.091,-0.004,0,0,1137935
rel_5,26efb9a,ase_top,extracted after ECO round 1,0.026,0.000,0.052,0,0,1140387
rel_5,26efb9a,ase_top,final,0.029,0.000,0.037,0,0,1140849
rel_5,26efb9a,ase_top,signed off,0.030,0.000,0.061,0,0,1145699
rel_6,8f36e2a,ase_part,signed off,0.968,0.000,0.036,0,0,210831
rel_6,8f36e2a,ase_top,placement,0.049,0.000,-0.711,,,
rel_6,8f36e2a,ase_top,clock tree,0.120,0.000,0.014,,,1100539
rel_6,8f36e2a,ase_top,global route before repair,-2.174,-67.803,-0.494,0,,1100539
rel_6,8f36e2a,ase_top,global route,-0.634,-8.161,0.074,0,,1137583
rel_6,8f36e2a,ase_top,extracted before ECO,-0.436,-0.601,0.052,0,0,1137583
rel_6,8f36e2a,ase_top,extracted after ECO round 1,-0.047,-0.047,0.014,0,0,1139964
rel_6,8f36e2a,ase_top,final,0.029,0.000,0.051,0,0,1140499
rel_7,207c030,ase_top,placement,0.098,0.000,-0.711,,,
rel_7,207c030,ase_top,clock tree,0.097,0.000,0.014,,,1102172
rel_7,207c030,ase_top,global route before repair,-2.202,-33.373,-0.548,0,,1102172
rel_7,207c030,ase_top,global route,-1.080,-7.150,0.100,0,,1138975
rel_7,207c030,ase_top,extracted before ECO,-0.927,-1.869,0.040,0,0,1138975
rel_7,207c030,ase_top,extracted after ECO round 1,-0.397,-0.535,0.039,0,0,1141457
rel_7,207c030,ase_top,final,-0.316,-0.461,0.050,0,0,1141849
rel_6,8f36e2a,ase_top,signed off,0.029,0.000,0.044,0,0,1145284
rel_8,e7f23db,ase_part,signed off,0.968,0.000,0.036,0,0,210831
rel_8,e7f23db,ase_top,placement,0.049,0.000,-0.711,,,
rel_8,e7f23db,ase_top,clock tree,0.120,0.000,0.014,,,1100539
rel_8,e7f23db,ase_top,global route before repair,-2.174,-67.803,-0.494,0,,1100539
rel_8,e7f23db,ase_top,global route,-0.634,-8.161,0.074,0,,1137583
rel_8,e7f23db,ase_top,extracted before ECO,-0.436,-0.601,0.052,0,0,1137583
rel_8,e7f23db,ase_top,extracted after ECO round 1,-0.047,-0.047,0.014,0,0,1139964
rel_8,6d11515,ase_top,final,0.029,0.000,0.049,0,0,1140499
rel_8,e7f23db,ase_top,signed off,0.029,0.000,0.044,0,0,1145284
rel_9,2a3ac62,ase_part,signed off,0.939,0.000,0.046,0,0,214355
rel_9,2a3ac62,ase_top,placement,0.041,0.000,-0.710,,,
rel_9,2a3ac62,ase_top,clock tree,0.128,0.000,0.034,,,1100018
rel_9,2a3ac62,ase_top,global route before repair,-1.111,-60.432,-0.540,0,,1100018
rel_9,2a3ac62,ase_top,global route,-0.571,-6.824,-0.034,0,,1140305
rel_9,2a3ac62,ase_top,extracted before ECO,-0.128,-0.285,-0.029,0,0,1140305
rel_9,2a3ac62,ase_top,extracted after ECO round 1,-0.017,-0.023,0.041,0,0,1142687
rel_9,2a3ac62,ase_top,final with budgets read before parasitics,0.073,0.000,-0.030,0,0,1143674
rel_9,2a3ac62,ase_top,final with budgets read after extraction,0.073,0.000,0.054,0,0,1143674
rel_9,2a3ac62,ase_top,sign-off (fails port skew),0.073,0.000,0.063,0,0,1151110
rel_10,6a1d79c,ase_part,signed off,0.939,0.000,0.046,0,0,214355
rel_10,6a1d79c,ase_top,placement,0.041,0.000,-0.710,,,
rel_10,6a1d79c,ase_top,clock tree,0.107,0.000,0.049,,,1099933
rel_10,6a1d79c,ase_top,global route before repair,-1.142,-49.591,-0.177,0,,1099933
rel_10,6a1d79c,ase_top,global route,-0.531,-16.007,-0.024,0,,1129157
rel_10,6a1d79c,ase_top,extracted before ECO,-0.160,-0.399,-0.033,0,0,1129157
rel_10,6a1d79c,ase_top,extracted after ECO round 1,0.067,0.000,0.031,0,0,1133084
rel_10,6a1d79c,ase_top,final,0.029,0.000,0.054,0,0,1133376
rel_10,6a1d79c,ase_top,signed off,0.030,0.000,0.044,0,0,1140975
top_gr_band_derived,6a1d79c,ase_top,global route (band +0.10),-0.509,-15.652,0.055,0,,1129651
top_gr_band_derived,6a1d79c,ase_top,extracted before ECO,-0.076,-0.211,0.005,0,0,1129651
top_gr_band_derived,6a1d79c,ase_top,extracted after ECO round 1,0.048,0.000,0.055,0,0,1132044
top_gr_band_derived,6a1d79c,ase_top,final,0.055,0.000,0.002,0,0,1132187
rel_10_wire_caps_guides,1ff4a2b,ase_top,global route on the merged estimate with the guide-count wire capacitance,-0.187,-0.386,-0.031,,,1129157
rel_10_wire_caps,b9bf3d4,ase_top,global route on the merged estimate with the gcell-use wire capacitance,-0.133,-0.221,-0.028,,,1129157
rel_10_wire_caps,b9bf3d4,ase_part,global route on the merged estimate with the short-net factor,0.978,0.000,0.055,,,211225
top_eco_diode_fanout,0176e66,ase_top,extracted before ECO,-0.160,-0.399,-0.033,0,0,1129157
top_eco_diode_fanout,0176e66,ase_top,final,0.057,0.000,0.056,0,0,1133242
rel_12,0176e66,ase_part,signed off,0.939,0.000,0.046,0,0,214355
rel_12,0176e66,ase_top,placement,0.041,0.000,-0.710,,,
rel_12,0176e66,ase_top,clock tree,0.107,0.000,0.049,,,1099933
rel_12,0176e66,ase_top,global route before repair,-1.142,-49.591,-0.177,0,,1099933
rel_12,0176e66,ase_top,global route,-0.531,-16.007,-0.024,0,,1129157
rel_12,0176e66,ase_top,global route on the merged estimate with the gcell-use wire capacitance,-0.133,-0.221,-0.028,,,1129157
rel_12,0176e66,ase_top,extracted before ECO,-0.160,-0.399,-0.033,0,0,1129157
rel_12,0176e66,ase_top,extracted after ECO round 1,0.052,0.000,0.031,0,0,1132939
rel_12,0176e66,ase_top,final,0.057,0.000,0.056,0,0,1133242
rel_12,0176e66,ase_top,signed off,0.057,0.000,0.046,0,0,1140846
part_slew_050,ec6ec5f (working tree of 9e68300),ase_part,final,1.021,0.000,0.016,,0,216117
part_no_buf1,ec6ec5f (working tree),ase_part,final,0.975,0.000,0.027,,0,213212
part_slew_050_no_buf1,ec6ec5f (working tree),ase_part,final,0.985,0.000,0.034,,0,218521
part_slew_050,ec6ec5f (working tree of 9e68300),ase_part,signed off (FAIL: electrical; record),1.021,0.000,,0,0,219190
part_slew_050_second_round,ec6ec5f (working tree of 1fd81ab),ase_part,final,1.015,0.000,0.019,,0,216131
part_slew_050_second_round,ec6ec5f (working tree of 1fd81ab),ase_part,signed off (FAIL: record only),1.015,0.000,0.038,0,0,219201
top_gr_relocate,7fdf2ae (rel_12's tree database),ase_top,global route,-0.404,-5.463,0.055,0,,1129818
top_gr_relocate,7fdf2ae (rel_12's tree database),ase_top,extracted before ECO,0.014,0.000,0.019,,,1129818
top_gr_relocate,7fdf2ae (rel_12's tree database),ase_top,final,0.066,0.000,0.052,,0,1132175
rel_13,1fd81ab,ase_part,final,1.015,0.000,0.019,,0,216131
rel_13,1fd81ab,ase_part,signed off,1.015,0.000,0.038,0,0,219201
rel_13,1fd81ab,ase_top,placement,0.065,0.000,-0.707,,,
rel_13,1fd81ab,ase_top,clock tree,0.140,0.000,0.048,,,1101680
rel_13,1fd81ab,ase_top,global route before repair,-0.936,-48.281,-0.142,0,,1101680
rel_13,1fd81ab,ase_top,global route,-0.450,-3.073,0.088,0,,1128938
rel_13,1fd81ab,ase_top,extracted before ECO,-0.072,-0.072,0.047,,,1128938
rel_13,1fd81ab,ase_top,extracted after ECO round 1,0.068,0.000,0.067,,,1131320
rel_13,1fd81ab,ase_top,final,0.097,0.000,0.067,,0,1131485
top_gr_band_relocated,4180b38 (working tree: global-route band 0.10),ase_top,global route,-0.442,-3.843,0.097,0,,1129807
top_gr_band_relocated,4180b38 (working tree: global-route band 0.10),ase_top,extracted before ECO,-0.053,-0.053,0.044,,,
top_gr_band_relocated,4180b38 (working tree: global-route band 0.10),ase_top,final,0.084,0.000,0.055,,,1132425
part_diode_reconnect,1fd81ab (working tree: diodes connected back to their pins' nets),ase_part,final,1.017,0.000,0.009,,0,216131
rel_13,1fd81ab,ase_top,signed off,0.097,0.000,0.067,0,0,1138839
top_rel13_no_relocate,4180b38 (working tree: no register moves at global route),ase_top,global route,-0.566,-4.257,0.114,0,,
top_rel13_no_relocate,4180b38 (working tree: no register moves at global route),ase_top,extracted before ECO,-0.185,-0.413,0.028,,,
top_rel13_no_relocate,4180b38 (working tree: no register moves at global route),ase_top,final,0.042,0.000,0.051,,,1131937
s14,e6f2979 (working tree: partition flow of 1fd81ab; diodes on bank clock pins and back on their pins' nets),ase_part,final,1.001,0.000,0.014,,0,216077
s14,e6f2979 (working tree: partition flow of 1fd81ab; diodes on bank clock pins and back on their pins' nets),ase_part,signed off (FAIL: record only),1.001,0.000,0.035,0,0,219150
top_gr_sized_band,e6f2979 (working tree: flow of 63080a9),ase_top,global route,-0.422,-3.554,0.057,0,,1133884
top_gr_sized_band,e6f2979 (working tree: flow of 63080a9),ase_top,extracted before ECO,-0.113,-0.287,0.001,,,1133884
rel_14,63080a9,ase_part,signed off,1.001,0.000,0.034,0,0,219180
rel_14,63080a9,ase_top,global route,-0.738,-13.062,0.063,0,,1137651
s15gr,6687484 (on rel_14's tree database),ase_top,global route,-0.387,-3.389,0.085,0,,1135782
rel_15,6687484,ase_part,signed off,1.001,0.000,0.034,0,0,219180
rel_15,6687484,ase_top,global route,-0.387,-3.389,0.085,0,,1135782
rel_15,6687484,ase_top,extracted before ECO,0.118,0.000,-0.048,,,1135782
rel_15,6687484,ase_top,final,0.153,0.000,0.022,,,1139844
rel_15,6687484,ase_top,signed off (FAIL: slack and clocks),0.154,0.000,-0.022,0,0,1147900
t16,8bd4cd7,ase_top,final,0.144,0.000,0.039,,,
t16,8bd4cd7,ase_top,signed off (timing group only; FAIL: clocks),0.144,0.000,0.039,,,
t17,46484cb,ase_top,final,0.162,0.000,0.031,,,
t17,46484cb,ase_top,signed off (timing group only),0.162,0.000,0.031,,,
rel_16,5bd597c,ase_part,signed off,1.001,0.000,0.034,0,0,219180
rel_16,5bd597c,ase_top,global route,-0.387,-3.389,0.085,0,,1135782
rel_16,5bd597c,ase_top,extracted before ECO,0.118,0.000,-0.067,,,
rel_16,5bd597c,ase_top,final,0.162,0.000,0.031,,,
rel_16,5bd597c,ase_top,signed off,0.162,0.000,0.031,0,0,1148700
rel_17,46484cb,ase_part,signed off,1.001,0.000,0.034,0,0,219180
rel_17,46484cb,ase_top,global route,-0.418,-3.852,0.093,0,,
rel_17,46484cb,ase_top,extracted before ECO,0.016,0.000,0.037,,,
rel_17,46484cb,ase_top,final,0.120,0.000,0.000,,,
rel_17,46484cb,ase_top,signed off,0.120,0.000,0.000,0,0,1146200
t18,f70eb6a,ase_top,final,0.082,0.000,0.050,,,
t18,f70eb6a,ase_top,signed off (timing group only),0.082,0.000,0.050,,,
clock_merge_t18,89a9751,ase_top,global route estimate (clock nets merged) against t18 final,-0.102,,,,,
clock_merge_rel17,89a9751,ase_top,global route estimate (clock nets merged) against rel_17 final,-0.102,,,,,
clock_merge_rel16,89a9751,ase_top,global route estimate (clock nets merged) against rel_16 final,0.015,,,,,
clock_merge_rel15,89a9751,ase_top,global route estimate (clock nets merged) against rel_15 final,0.015,,,,,
clock_merge_part_rel17,89a9751,ase_part,global route estimate (clock nets merged) against rel_17 final,0.963,,,,,
rel_18,89a9751,ase_part,signed off,1.001,0.000,0.034,0,0,219185
rel_18,89a9751,ase_top,global route,-0.418,-3.852,0.093,0,,
rel_18,89a9751,ase_top,extracted before ECO,0.016,0.000,0.037,,,
rel_18,89a9751,ase_top,final,0.082,0.000,0.050,,,
rel_18,89a9751,ase_top,signed off,0.082,0.000,0.050,0,0,1146250
rel_19,54bc686,ase_part,signed off,1.004,0.000,0.041,0,0,219865
rel_19,54bc686,ase_top,global route,-0.442,-5.923,0.031,0,,
rel_19,54bc686,ase_top,extracted before ECO,-0.055,-0.167,0.008,,,
rel_19,54bc686,ase_top,final,-0.010,-0.016,0.057,,,
rel_20,21e05a2,ase_part,signed off,1.004,0.000,0.041,0,0,219865
rel_20,21e05a2,ase_top,global route,-0.479,-3.969,0.056,0,,
rel_20,21e05a2,ase_top,extracted before ECO,-0.014,-0.026,-0.008,,,
rel_20,21e05a2,ase_top,final,0.089,0.000,0.052,,,
rel_20,21e05a2,ase_top,signed off,0.089,0.000,0.052,0,0,1146514
rel_21,cbcbe00,ase_part,signed off,0.998,0.000,0.048,0,0,219880
rel_21,cbcbe00,ase_top,global route,-0.170,-1.371,0.043,0,,
rel_21,cbcbe00,ase_top,extracted before ECO,-0.111,-0.896,0.065,,,
rel_22,e1e54d9,ase_part,signed off,1.004,0.000,0.041,0,0,219865
rel_22,e1e54d9,ase_top,global route,-0.479,-3.969,0.056,0,,
rel_22,e1e54d9,ase_top,extracted before ECO,-0.014,-0.026,-0.008,,,
rel_22,e1e54d9,ase_top,final,0.089,0.000,0.052,,,
rel_22,e1e54d9,ase_top,signed off,0.089,0.000,0.052,0,0,1146514
rel_24,e63f381,ase_part,signed off,1.004,0.000,0.041,0,0,219865
rel_24,e63f381,ase_top,global route,-0.356,-2.843,0.034,0,,
rel_24,e63f381,ase_top,extracted before ECO,-0.021,-0.030,-0.020,,,
rel_24,e63f381,ase_top,final,0.068,0.000,0.055,,,
rel_24,e63f381,ase_top,signed off,0.068,0.000,0.057,0,0,1141000
