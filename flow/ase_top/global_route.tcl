source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
source $::env(ASE_ROOT)/flow/ase_top/relocate.tcl
set ::clock_tree_built 1
top_open
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# partition antennas
# The partition's abstract has no antenna areas, so the router cannot see the gates behind its inputs or the
# gate area that a partition output drives at the top. A diode goes beside each partition input, just outside the
# halo, and beside each top gate that a partition drives.
proc add_diode {net x y} {
  set name "partition_diode_[incr ::diode_count]"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation [ase_dbu $x] [ase_dbu $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
set diode_count 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "ase_part"} {
    continue
  }
  set outline [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set y [ase_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
        set x [expr {[ase_microns [$outline xMin]] - 13.0}]
      } else {
        set x [expr {[ase_microns [$outline xMax]] + 12.0}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set location [[$load getInst] getLocation]
          add_diode $net [ase_microns [lindex $location 0]] [ase_microns [lindex $location 1]]
        }
      }
    }
  }
}
# and one in front of each SRAM input (flow/common/antenna.tcl), beyond the 10 um keep-out of floorplan.tcl
source $::env(ASE_ROOT)/flow/common/antenna.tcl
set sram_diodes [ase_sram_input_diodes sg13g2_antennanp 10.0]
detailed_placement
global_connect
puts "global_route: $diode_count diodes at the partitions' pins, $sram_diodes at the SRAMs' inputs"

# The capacity adjustments apply here only, so that placement saw the full tracks. The wire capacitance is the
# top's own fit to extraction.
source $::env(ASE_TECH_DIR)/route_adjust.tcl
source $::env(ASE_ROOT)/flow/ase_top/layer_rc.tcl
# The SRAMs obstruct Metal1 to Metal4, so every net that crosses a bank row runs on Metal5 over it or around it,
# through the spine column or past the band's ends. With the partition's adjustments those detours overflowed
# (7,500 edges, Metal2 and Metal4 beside the banks), so the top keeps more of every layer.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
tee -variable routing {global_route -congestion_iterations 100 -congestion_report_file $::env(ASE_REPORTS)/congestion.rpt -verbose}
regexp {Total\s+\d+\s+\d+\s+\S+\s+(\d+)} $routing found overflow

estimate_parasitics -global_routing
top_read_budgets -global_routing
ase_report_stage global_route_before_repair [list "overflow $overflow"]
tee -file $::env(ASE_REPORTS)/global_route_before_repair_paths.rpt -quiet {report_checks -path_delay max -corner slow -group_path_count 20 -digits 3}

# Registers whose logic lies across a bank row move beside it by the ECO's rule (relocate.tcl) before repair, so
# that repair, the global-route estimate and the routed top see them where sign-off does. Left to the ECO, such a
# move put up to 0.25 ns between the global-route estimate and sign-off (build rel_12).
set relocated [dict create]
if {[top_relocate_registers global_route relocated [top_port_registers]]} {
  # Routing again with the global-route parasitics in place left nets without routes and stopped repair (EST-0104).
  estimate_parasitics -placement
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $::env(ASE_REPORTS)/congestion_relocated.rpt -verbose
  estimate_parasitics -global_routing
  top_read_budgets -global_routing
}

# Repair on the routed estimates. The incremental router stopped on an edge count past its limit (GRT-0228)
# while setup repair buffered a net of the envelope filter, so the repaired netlist is routed again in full.
set_max_transition 0.75 [current_design]
set_max_capacitance 0.040 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
# Hold buffers keep their cell through setup repair, which sized 27 of them up to sg13g2_buf_4 (run
# top_route_repaired), a cell that hold.list does not name. Electrical repair and hold repair need them free, since
# both buffer in front of them (RSZ-3006 on a net that drives a hold buffer, clean build rel_2); the hold buffers
# that electrical repair sizes up are restored behind a buffer of their own (top_restore_hold_cells).
set hold_masters [top_hold_masters]
repair_design -slew_margin 20 -cap_margin 20
top_restore_hold_cells $hold_masters
# The buffers in front of SRAM inputs get the ECO's sizing by the span of their nets here, ahead of the estimate.
# Left to the ECO, it made ten write-data drivers of the image banks sg13g2_buf_16 in build rel_13, and those
# inputs read 0.25 to 0.57 ns more slack at sign-off than on the global-route estimate.
puts "global_route: [top_size_sram_drivers global_route [dict create]] buffers in front of SRAM inputs sized up for their span"
# Setup is repaired to the global-route band of +0.10 ns, the largest shift from this stage to sign-off over the 500
# worst endpoints of build rel_12 (+0.098 ns) rounded up; with the registers moved above, a run repaired to it
# shifted by at most +0.052 ns (run top_gr_band_relocated), so the band settles.
set_dont_touch [get_cells -quiet hold*]
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_pin_swap -max_passes 50
unset_dont_touch [get_cells -quiet hold*]
# Extraction read hold up to 0.13 ns worse than the global-route estimate, so hold is repaired with that margin.
ase_buffers_only hold
repair_timing -hold -hold_margin 0.15
puts "global_route: [ase_sram_diodes_reconnect] diodes moved back onto the nets of their SRAM inputs"
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $::env(ASE_REPORTS)/congestion_repaired.rpt -verbose

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# Fill goes in before detailed routing, with plain fill cells only, since decap cells break the kit's M1.b.
filler_placement $fill_cells
check_placement -verbose
global_connect
top_check_constraints

estimate_parasitics -global_routing
top_read_budgets -global_routing
ase_report_stage global_route [list "overflow $overflow"]
ase_report_paths global_route
ase_write_endpoints global_route
ase_write_net_caps global_route
ase_write
