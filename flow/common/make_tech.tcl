set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(ASE_TECH_DIR)
file mkdir $out_dir

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef

set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc fail {message} {
  puts stderr "make_tech: $message"
  exit 1
}

# site and row grid
set sites {}
foreach lib [[ord::get_db] getLibs] {
  foreach site [$lib getSites] {
    if {[$site getClass] eq "CORE"} {
      lappend sites $site
    }
  }
}
if {[llength $sites] != 1} {
  fail "expected one CORE site, found [llength $sites]"
}
set site [lindex $sites 0]
set site_width [$site getWidth]
set row_height [$site getHeight]

# the kit has no well taps or end caps, so rows are only cut around macros
set tap_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend tap_cells [$master getName]
    }
  }
}

# signal layers
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal5 TopMetal1 TopMetal2}

foreach name [concat $track_layers $supply_layers] {
  if {[$tech findLayer $name] eq "NULL"} {
    fail "layer $name is missing from the kit"
  }
}

# Tracks on every signal layer run at the site width across and at a ninth of the row down, which is where
# the cells' pins lie. The kit's own pitches must agree, or the router would see off-grid pins.
set x_pitch $site_width
set y_pitch [expr {$row_height / 9}]
if {$y_pitch * 9 != $row_height} {
  fail "row height [microns $row_height] is not nine tracks"
}
foreach name $track_layers {
  set layer [$tech findLayer $name]
  set expected [expr {[$layer getDirection] eq "VERTICAL" ? $x_pitch : $y_pitch}]
  if {[$layer getPitch] != $expected} {
    fail "$name pitch [microns [$layer getPitch]] differs from the cell grid [microns $expected]"
  }
}

set tracks [open $out_dir/tracks.tcl w]
foreach name $track_layers {
  puts $tracks "make_tracks $name -x_offset 0 -x_pitch [microns $x_pitch] -y_offset 0 -y_pitch [microns $y_pitch]"
}
foreach name {TopMetal1 TopMetal2} {
  set layer [$tech findLayer $name]
  set pitch [microns [$layer getPitch]]
  set offset [microns [$layer getOffset]]
  puts $tracks "make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch"
}
close $tracks

set layers [open $out_dir/route_layers.tcl w]
puts $layers "set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock [lindex $signal_layers 0]-[lindex $signal_layers end]"
close $layers

# Metal2 carries most pin access and Metal3 the pin escapes, so the global router is told they hold fewer
# wires than their tracks. That keeps detailed routing short on this kit.
set adjust [open $out_dir/route_adjust.tcl w]
foreach {name value} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  puts $adjust "set_global_routing_layer_adjustment $name $value"
}
close $adjust

set settings [open $out_dir/settings.tcl w]
puts $settings "set ::tech(site) [$site getName]"
puts $settings "set ::tech(site_width) [microns $site_width]"
puts $settings "set ::tech(row_height) [microns $row_height]"
puts $settings "set ::tech(x_pitch) [microns $x_pitch]"
puts $settings "set ::tech(y_pitch) [microns $y_pitch]"
puts $settings "set ::tech(signal_layers) {$signal_layers}"
puts $settings "set ::tech(min_signal_layer) [lindex $signal_layers 0]"
puts $settings "set ::tech(max_signal_layer) [lindex $signal_layers end]"
puts $settings "set ::tech(pin_layer_horizontal) Metal3"
puts $settings "set ::tech(pin_layer_vertical) Metal4"
puts $settings "set ::tech(tap_cells) {$tap_cells}"
puts $settings "set ::tech(manufacturing_grid) [microns [$tech getManufacturingGrid]]"
close $settings

puts "make_tech: wrote $out_dir"
