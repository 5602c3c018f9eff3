source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
top_open

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-6) * $pitch * 1000) / 1000.0}]
}

# netlist clean-up
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# macros by query
set partitions {}
set image_banks {}
set factor_sram {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -- $master {
    ase_part { lappend partitions [list [$inst getName] $inst] }
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend image_banks [list [$inst getName] $inst] }
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend factor_sram $inst }
  }
}
set partitions [lmap item [lsort -dictionary -index 0 $partitions] {lindex $item 1}]
set image_banks [lmap item [lsort -dictionary -index 0 $image_banks] {lindex $item 1}]
if {[llength $partitions] != 4 || [llength $image_banks] != 3 || [llength $factor_sram] != 1} {
  ase_fail "expected 4 partitions, 3 image banks and 1 factor SRAM, found [llength $partitions], [llength $image_banks] and [llength $factor_sram]"
}
foreach inst $partitions index {0 1 2 3} {
  if {![string match "*u_part$index" [$inst getName]]} {
    ase_fail "partition [$inst getName] is not u_part$index"
  }
}

set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set bank_master [[lindex $image_banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# die, derived from its parts
set row $::tech(row_height)
set column $::tech(x_pitch)
# core margins on the site grid across and the row grid down
set margin 10.08
set margin_y 11.34
set spine 200.0
set channel [snap 20.0 $row]
set halo 10.0
# The north pins' bits can cross the SRAM rows only on Metal5, since the SRAMs obstruct Metal1 to Metal4. With a
# 40 um strip above bank row A, global routing overflowed across the banks, so the strip is 100 um.
set pin_strip 100.0
set middle 200.0
set band_foot 20.0
set aspect 1.5

# The band is at least its rows tall, and takes whatever height the 1.5:1 outline leaves above the partitions.
# The surplus goes below image bank 2 and the factor SRAM, as top logic beside the head of the spine.
set east_x [snap [expr {$margin + $part_width + $spine}] $column]
set die_width [snap [expr {$east_x + $part_width + $margin}] $column]
set stacked [expr {2 * $margin_y + 2 * $part_height + $channel + $pin_strip + 2 * $bank_height + $middle + $band_foot}]
set die_height [snap [expr {max($stacked, $die_width / $aspect)}] $row]
set band [expr {$die_height - 2 * $margin_y - 2 * $part_height - $channel}]
puts "floorplan: partition $part_width x $part_height, spine $spine, channel $channel"
puts "floorplan: band [format %.2f $band], of which [format %.2f [expr {$band - $pin_strip - 2 * $bank_height - $middle}]] below the SRAM rows"
puts "floorplan: die $die_width x $die_height, aspect [format %.3f [expr {$die_width / $die_height}]]"

initialize_floorplan -site $::tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$die_width - $margin}] [expr {$die_height - $margin_y}]]
source $::env(ASE_TECH_DIR)/tracks.tcl
source $::env(ASE_TECH_DIR)/route_layers.tcl

set core_top [expr {$die_height - $margin_y}]
set core_right [expr {$die_width - $margin}]
set west_x $margin
set spine_left [expr {$margin + $part_width}]
set spine_right $east_x
set spine_centre [expr {($spine_left + $spine_right) / 2}]
set south_y $margin_y
set north_y [snap [expr {$margin_y + $part_height + $channel}] $row]
set band_y [expr {$north_y + $part_height}]

# partitions, pin edges toward the spine
place_macro -macro_name [[lindex $partitions 0] getName] -location [list $west_x $north_y] -orientation MY -exact
place_macro -macro_name [[lindex $partitions 1] getName] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [[lindex $partitions 2] getName] -location [list $west_x $south_y] -orientation MY -exact
place_macro -macro_name [[lindex $partitions 3] getName] -location [list $east_x $south_y] -orientation R0 -exact

# north band SRAMs either side of the spine column
set row_a_y [snap [expr {$core_top - $pin_strip - $bank_height}] $row]
set row_b_top [expr {$row_a_y - $middle}]
set west_bank_x [expr {floor(($spine_left - $halo - $bank_width) / $column) * $column}]
set east_bank_x [snap [expr {$spine_right + $halo}] $column]
set factor_height [expr {[[$factor_sram getMaster] getHeight] / double($dbu)}]

place_macro -macro_name [[lindex $image_banks 0] getName] -location [list $west_bank_x $row_a_y] -orientation R0 -exact
place_macro -macro_name [[lindex $image_banks 1] getName] -location [list $east_bank_x $row_a_y] -orientation R0 -exact
place_macro -macro_name [[lindex $image_banks 2] getName] -location [list $west_bank_x [expr {$row_b_top - $bank_height}]] -orientation MX -exact
place_macro -macro_name [$factor_sram getName] -location [list $east_bank_x [expr {$row_b_top - $factor_height}]] -orientation MX -exact

foreach inst [concat $partitions $image_banks $factor_sram] {
  $inst setPlacementStatus FIRM
}

# Keep-outs. Rows are cut around every macro, and a hard blockage covers each halo as well, because the row
# cut left some rows in the corners of a partition's halo.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [concat $partitions $image_banks $factor_sram] {
  set box [$inst getBBox]
  set keep [ase_dbu $halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
    [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]
}

# The channel between the partition rows is plain, so it gets a hard blockage across both columns.
set channel_y0 [expr {$south_y + $part_height}]
odb::dbBlockage_create $block [ase_dbu $margin] [ase_dbu $channel_y0] [ase_dbu $spine_left] [ase_dbu $north_y]
odb::dbBlockage_create $block [ase_dbu $spine_right] [ase_dbu $channel_y0] [ase_dbu $core_right] [ase_dbu $north_y]

# pins
set north_layer $::tech(pin_layer_vertical)
set west_layer $::tech(pin_layer_horizontal)
set pin_size {0.2 1.0}

set north_pins {smp_valid smp_first smp_ready}
for {set group 0} {$group < 16} {incr group} {
  foreach part {0 1 2 3} {
    set channel_number [expr {16 * $part + $group}]
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend north_pins "smp_data\[[expr {8 * $channel_number + $bit}]\]"
    }
  }
}
lappend north_pins srf_valid srf_ready srf_last
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north_pins "srf_data\[$bit\]"
}

# The north pins run west to east in the neighbours' order, split evenly either side of a gap above the spine
# that takes clk and rst_n.
set gap 24.0
set half [expr {[llength $north_pins] / 2}]
set north_pitch [expr {floor(($spine_centre - $gap / 2 - $margin - 20.0) / ($half - 1) / $column) * $column}]
set x [expr {$spine_centre - $gap / 2 - ($half - 1) * $north_pitch}]
set x [expr {floor($x / $column) * $column}]
set count 0
foreach name $north_pins {
  if {$count == $half} {
    set x [snap [expr {$spine_centre + $gap / 2}] $column]
  }
  place_pin -pin_name $name -layer $north_layer -location [list $x $die_height] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
  incr count
}
place_pin -pin_name clk -layer $north_layer -location [list [snap [expr {$spine_centre - 4.8}] $column] $die_height] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_n -layer $north_layer -location [list [snap [expr {$spine_centre + 4.8}] $column] $die_height] -pin_size $pin_size -force_to_die_boundary

# register port on the west edge of the band, south to north
set west_pins {reg_clk reg_rst_n reg_req reg_we}
for {set bit 0} {$bit < 8} {incr bit} { lappend west_pins "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pins "reg_wdata\[$bit\]" }
lappend west_pins reg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pins "reg_rdata\[$bit\]" }
set west_pitch [expr {12 * $::tech(y_pitch)}]
set y [snap [expr {($band_y + $core_top) / 2 - ([llength $west_pins] - 1) * $west_pitch / 2}] $::tech(y_pitch)]
foreach name $west_pins {
  place_pin -pin_name $name -layer $west_layer -location [list 0 $y] -pin_size [lreverse $pin_size] -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# test ports at the foot of the spine
set south_pins {scan_en test_mode}
for {set chain 0} {$chain < 5} {incr chain} { lappend south_pins "scan_in\[$chain\]" }
for {set chain 0} {$chain < 5} {incr chain} { lappend south_pins "scan_out\[$chain\]" }
set south_pitch [expr {10 * $column}]
set x [snap [expr {$spine_centre - ([llength $south_pins] - 1) * $south_pitch / 2}] $column]
foreach name $south_pins {
  place_pin -pin_name $name -layer $north_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    ase_fail "port [$bterm getName] has no place"
  }
}

# Scan registers replace the plain ones now, because scan_replace crashes once the power grid exists. The
# chains are stitched after global placement.
scan_replace

source $::env(ASE_ROOT)/flow/ase_top/pdn.tcl

ase_write
