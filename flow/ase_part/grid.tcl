source $::env(ASE_ROOT)/flow/common/stage.tcl
source $::env(ASE_ROOT)/flow/ase_part/settings.tcl
ase_open

# supplies, the banks' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails reach the TopMetal1 straps through via stacks, and TopMetal1 carries the partition's supply pins,
# which the top joins from TopMetal2. Metal5 straps are kept out of the band between the banks because each one
# blocks the rail stacks of the other supply for about 15 um around it.
define_pdn_grid -name core -voltage_domains CORE -pins $part(supply_pin_layer)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $part(topmetal1_width) -pitch $part(topmetal1_pitch) -offset [expr {$part(topmetal1_pitch) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The banks' supply pins run upright on Metal4 over their whole height, so Metal5 straps across each bank
# pick them up and hand them to TopMetal1.
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name bank -macro -cells [lsort -unique $bank_masters] -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width $part(metal5_width) -pitch $part(metal5_pitch) -offset [expr {$part(metal5_pitch) / 2}]
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen

ase_write
