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
# which the top joins from TopMetal2. Metal5 straps run across the whole core and join TopMetal1 at every crossing.
# Each one lies midway between two rails: pdngen leaves a rail unconnected (PDN-0179) where a strap covers it,
# because the strap takes the place of the rail's stack at TopMetal1. A pitch of six rows keeps every strap off
# the rails.
define_pdn_grid -name core -voltage_domains CORE -pins $part(supply_pin_layer)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $part(metal5_width) -pitch $part(metal5_pitch) -offset $part(metal5_offset)
add_pdn_stripe -grid core -layer TopMetal1 -width $part(topmetal1_width) -pitch $part(topmetal1_pitch) -offset [expr {$part(topmetal1_pitch) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The banks' supply pins run upright on Metal4 over their whole height, so the Metal5 straps that cross each bank
# pick them up.
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name bank -macro -cells [lsort -unique $bank_masters] -grid_over_boundary
add_pdn_connect -grid bank -layers {Metal4 Metal5}

pdngen

ase_write
