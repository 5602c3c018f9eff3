# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top region: rails and TopMetal1 straps, TopMetal2 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# At a 75.6 um pitch the rails between the TopMetal1 straps dropped 2.3% against a budget of 2.0%, so the pitch
# is halved.
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
# TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside them for over 50 um (TM2.bR).
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -spacing 12.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 stripes across their upright Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions: their TopMetal1 supply pins are joined from the TopMetal2 straps above. The top's TopMetal1
# straps stop at them because the partition's abstract obstructs every layer it uses.
define_pdn_grid -name partition -macro -cells ase_part
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
