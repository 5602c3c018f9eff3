source $::env(ASE_ROOT)/flow/common/stage.tcl
source $::env(ASE_ROOT)/flow/ase_part/settings.tcl
ase_open

set block [ord::get_db_block]

# ties, one for each load
foreach cell [ase_cell_list tie] {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  set library [get_name [get_property $lib_cell library]]
  foreach port [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $port direction] eq "output"} {
      repair_tie_fanout $library/$cell/[get_name $port]
    }
  }
}

# ABC's buffers go, so that placement and repair size the nets from their real loads
remove_buffers

# cell area and scan growth
set scan_cells $part(scan_cells)

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ase_microns [$master getWidth]] * [ase_microns [$master getHeight]]}]
}

set banks {}
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend banks $inst
    continue
  }
  set name [$master getName]
  set cell_area [expr {$cell_area + [master_area $name]}]
  if {[dict exists $scan_cells $name]} {
    set scan_growth [expr {$scan_growth + [master_area [dict get $scan_cells $name]] - [master_area $name]}]
  }
}
if {[llength $banks] != 4} {
  ase_fail "expected four capture banks, found [llength $banks]"
}

# Outline. Two banks side by side, with their facing halos as the gap, set the width. The height gives the
# target utilization to the cells expected at placement (scan registers and repair buffers in), counted over the
# core less the banks and their halos.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ase_microns [$bank_master getWidth]]
set bank_height [ase_microns [$bank_master getHeight]]
set halo_x $part(halo_x)
set halo_y $part(halo_y)
set site_width $::tech(site_width)
set row_height $::tech(row_height)

set core_width [expr {ceil(2 * ($bank_width + $halo_x) / $site_width) * $site_width}]
set keepout_area [expr {4 * ($bank_width + $halo_x) * ($bank_height + $halo_y)}]
set placed_area [expr {($cell_area + $scan_growth) * (1 + $part(repair_allowance) / 100.0)}]
set free_area [expr {$placed_area / ($part(utilization) / 100.0)}]
set core_height [expr {ceil(($free_area + $keepout_area) / $core_width / $row_height) * $row_height}]

set margin_x $part(core_margin_x)
set margin_y $part(core_margin_y)
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site $::tech(site)
source $::env(ASE_TECH_DIR)/tracks.tcl
source $::env(ASE_TECH_DIR)/route_layers.tcl

# Capture banks. Slices 0 and 1 take the first half beat and lie along the north edge, slices 2 and 3 along the
# south edge, so that the delay chain runs east along the north and back west along the south and both of its
# ends are at the pin edge.
set bank_places [dict create \
  u_slice0 [list $core_x0 [expr {$core_y1 - $bank_height}] R0] \
  u_slice1 [list [expr {$core_x1 - $bank_width}] [expr {$core_y1 - $bank_height}] R0] \
  u_slice2 [list [expr {$core_x1 - $bank_width}] $core_y0 MX] \
  u_slice3 [list $core_x0 $core_y0 MX]]

proc slice_name {name} {
  regexp {^[^./]+} $name slice
  return $slice
}

foreach bank $banks {
  set slice [slice_name [$bank getName]]
  if {![dict exists $bank_places $slice]} {
    ase_fail "bank [$bank getName] belongs to no known slice"
  }
  lassign [dict get $bank_places $slice] x y orient
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
  $bank setPlacementStatus FIRM
}

# the halos are kept free of rows, so no cell is placed in a bank's keep-out
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# band between the banks
set band_y0 [expr {$core_y0 + $bank_height + $halo_y}]
set band_y1 [expr {$core_y1 - $bank_height - $halo_y}]

# Lane and read registers sit against their bank's pin edge. Each slice is held to a strip along that edge during
# global placement, with the ties that feed its bank, since a tie belongs next to its load.
proc slice_of {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in [ase_cell_list tie]} {
    foreach iterm [[[$inst findITerm [tie_output $inst]] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set name [[$iterm getInst] getName]
        break
      }
    }
  }
  return [slice_name $name]
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
}

# The registers that take a bank's read data straight from its pins keep the two rows at the pin edge, where the
# placement stage puts each one under its pin. The rest of the slice takes a strip behind them, as deep as its cells
# need at the placement density with the same growth as the outline.

proc placed_area {inst} {
  global scan_cells
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_cells $name]} {
    set name [dict get $scan_cells $name]
  }
  return [master_area $name]
}

proc strip_depth {area width} {
  global part row_height
  set area [expr {$area * (1 + $part(repair_allowance) / 100.0)}]
  return [expr {ceil($area / $width / $part(place_density) / $row_height) * $row_height}]
}

proc add_strip {name x0 y0 x1 y1 insts} {
  set region [odb::dbRegion_create [ord::get_db_block] region_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ase_dbu $x0] [ase_dbu $y0] [ase_dbu $x1] [ase_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

set read_registers {}
foreach bank $banks {
  foreach pair [ase_read_registers $bank] {
    dict set read_registers [[lindex $pair 0] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $read_registers [$inst getName]]} {
    lappend members([slice_of $inst]) $inst
  }
}

set depths {}
foreach bank $banks {
  set slice [slice_name [$bank getName]]
  set box [$bank getBBox]
  set x0 [ase_microns [$box xMin]]
  set x1 [ase_microns [$box xMax]]
  set slice_area 0.0
  foreach inst $members($slice) {
    set slice_area [expr {$slice_area + [placed_area $inst]}]
  }
  set read_depth [expr {2 * $row_height}]
  set slice_depth [strip_depth $slice_area [expr {$x1 - $x0}]]
  lappend depths [format %.2f $slice_depth]
  if {[$bank getOrient] eq "R0"} {
    set edge $band_y1
    set step -1
  } else {
    set edge $band_y0
    set step 1
  }
  set middle [expr {$edge + $step * $read_depth}]
  set inner [expr {$middle + $step * $slice_depth}]
  add_strip $slice $x0 [expr {min($middle, $inner)}] $x1 [expr {max($middle, $inner)}] $members($slice)
}

# Ports on the west edge, centred in the band, two tracks apart, in the order of the logic behind them from north to south: the
# chain inputs of slice 0, the broadcast controls, capture, clock and reset, test, the partial sum, and the
# chain outputs of slice 3. The top places its boundary registers in the same order.
set pin_groups {
  {dly_in[*] dly_shadow_in[*] dly_shift dly_swap dly_load}
  {pix_valid pix_tx_delay[*]}
  {cap_valid cap_first cap_data[*]}
  {clk rst_n}
  {scan_en test_mode scan_in[*] scan_out[*]}
  {psum_valid psum_data[*]}
  {dly_out[*] dly_shadow_out[*]}
}
set ordered {}
set placed {}
foreach group $pin_groups {
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
    foreach port [lsort -dictionary $names] {
      lappend ordered $port
      dict set placed $port 1
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    ase_fail "port [$bterm getName] has no place on the pin edge"
  }
}
set pin_span [expr {[llength $ordered] * 2 * $::tech(y_pitch)}]
set pin_y0 [expr {max($band_y0, ($band_y0 + $band_y1 - $pin_span) / 2)}]
set pin_y1 [expr {min($band_y1, $pin_y0 + $pin_span + 2 * $::tech(y_pitch))}]
set_io_pin_constraint -pin_names [lreverse $ordered] -region left:$pin_y0-$pin_y1 -group -order
place_pins -hor_layers $part(pin_layer) -ver_layers $::tech(pin_layer_vertical) -min_distance 2 -min_distance_in_tracks

ase_report floorplan [list \
  "standard cell area after synthesis [format %.0f $cell_area] um2" \
  "scan growth [format %.0f $scan_growth] um2" \
  "expected at placement [format %.0f $placed_area] um2" \
  "core [format %.2f $core_width] x [format %.2f $core_height] um" \
  "die [format %.2f $die_x1] x [format %.2f $die_y1] um, aspect [format %.2f [expr {$die_x1 / $die_y1}]]" \
  "band [format %.2f $band_y0] to [format %.2f $band_y1] um" \
  "slice strips $depths um deep, behind two rows of read registers" \
  "instances [llength [$block getInsts]]"]

ase_write
