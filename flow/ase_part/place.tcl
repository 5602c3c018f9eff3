source $::env(ASE_ROOT)/flow/common/stage.tcl
source $::env(ASE_ROOT)/flow/ase_part/settings.tcl
source $::env(ASE_ROOT)/flow/ase_part/scan_stitch.tcl
ase_open

set block [ord::get_db_block]

# Macros must be fixed inside the core and clear of each other before the placer sees them.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    ase_fail "macro [$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    ase_fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      ase_fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Each bank's read registers go under their own output pins, alternating between the two rows at the pin edge,
# because the pins lie 11.24 um apart and a scan register is 16.8 um wide. They stay fixed while the rest is
# placed around them.
set read_registers {}
foreach bank $macros {
  set edge [expr {[$bank getOrient] eq "R0" ? [[$bank getBBox] yMin] - [ase_dbu $part(halo_y)] : [[$bank getBBox] yMax] + [ase_dbu $part(halo_y)]}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [[$bank getBBox] xMin] && [$box xMax] >= [[$bank getBBox] xMax]} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $edge)}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 1]
  set pairs {}
  foreach pair [ase_read_registers $bank] {
    lassign $pair inst pin
    lassign [$pin getAvgXY] found x
    lappend pairs [list $x $inst]
  }
  set index 0
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair x inst
    set row [lindex $rows $index 1]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set left [expr {$origin + round(($x - [[$inst getMaster] getWidth] / 2 - $origin) / double($site)) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend read_registers $inst
    set index [expr {1 - $index}]
  }
}

# Global placement inside the slice strips of the floorplan. The strips are removed before repair and
# legalization, because the detailed placer and check_placement of this OpenROAD stop with a vector range
# error on grouped cells, and the repair and clock buffers would join no group anyway.
global_placement -density $part(place_density)
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
foreach inst $read_registers {
  $inst setPlacementStatus PLACED
}

# scan chains
set chain_lengths [ase_stitch_chains $part(scan_chains)]

# electrical and setup repair, timed at the slow corner with the SDC's derates
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $part(setup_band_place) -repair_tns 100

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      ase_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# constraints
ase_check_constraints

# figures
estimate_parasitics -placement
set setup_slack [sta::worst_slack -corner slow -max]
set setup_total [sta::total_negative_slack -corner slow -max]
set hold_slack [sta::worst_slack -corner fast -min]

set cell_area 0.0
set keepout_area 0.0
set core [$block getCoreArea]
set core_area [expr {[ase_microns [$core dx]] * [ase_microns [$core dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([ase_microns [$box xMin]] - $part(halo_x), [ase_microns [$core xMin]])}]
    set x1 [expr {min([ase_microns [$box xMax]] + $part(halo_x), [ase_microns [$core xMax]])}]
    set y0 [expr {max([ase_microns [$box yMin]] - $part(halo_y), [ase_microns [$core yMin]])}]
    set y1 [expr {min([ase_microns [$box yMax]] + $part(halo_y), [ase_microns [$core yMax]])}]
    set keepout_area [expr {$keepout_area + ($x1 - $x0) * ($y1 - $y0)}]
  } else {
    set cell_area [expr {$cell_area + [ase_microns [$master getWidth]] * [ase_microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $keepout_area)}]

ase_report place [list \
  "setup_slack_ns [format %.3f $setup_slack]" \
  "setup_tns_ns [format %.3f $setup_total]" \
  "hold_slack_ns [format %.3f $hold_slack]" \
  "cell_area_um2 [format %.0f $cell_area]" \
  "utilization_pct [format %.2f $utilization]" \
  "instances [llength [$block getInsts]]" \
  "chain_lengths {$chain_lengths}"]

tee -file $::env(ASE_REPORTS)/place_paths.rpt -quiet {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 3}
tee -file $::env(ASE_REPORTS)/place_paths.rpt -append -quiet {report_checks -path_delay min -corner fast -group_path_count 10 -digits 3}
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
ase_write_endpoints place

write_verilog [string map {.odb.partial .v} $::env(ASE_OUT)]
ase_write
