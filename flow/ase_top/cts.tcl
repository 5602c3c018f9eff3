source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
top_open

set block [ord::get_db_block]

# north band
# The sample registers sit in the band between the upper bank row and the die's top edge, and most of them are
# on port paths, which must stay within 0.5 ns of the mean clock arrival. Built as part of the register tree, their
# branches came from buffers south of the bank row and crossed it; the router took those wires round the banks
# (1.9 mm for a 0.5 mm span, 0.40 pF against 0.20 estimated), and the band's registers extracted 0.5 to 0.9 ns
# after the mean (build rel_3). The band's registers get a tree of their own, rooted at the top of the spine
# column that runs between the banks to the clock pin, so that none of its wires crosses a bank; so does every
# clock gate whose registers lie in the band, which moves beside that root. Both roots take their clock from a
# tree net after the tree is built (below).
set bank_top 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set clock_net [$block findNet clk]
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found spine_x die_top
set north_y [expr {$bank_top + [ase_dbu 30]}]
set north_master [[ord::get_db] findMaster [lindex [ase_cell_list clock_tree] end]]
set north_root [odb::dbInst_create $block $north_master north_clock_root]
set north_net [odb::dbNet_create $block north_clk]
$north_net setSigType CLOCK
[$north_root findITerm A] connect $clock_net
[$north_root findITerm X] connect $north_net
$north_root setLocation $spine_x $north_y
$north_root setPlacementStatus PLACED
set north_registers {}
set north_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$inst eq $north_root || [[$inst getMaster] isBlock]} {
    continue
  }
  if {$master eq "sg13g2_slgcp_1"} {
    # a gate whose registers lie mostly in the band
    set in_band 0
    set sinks [[[$inst findITerm GCLK] getNet] getITerms]
    foreach sink $sinks {
      if {[lindex [[$sink getInst] getLocation] 1] > $bank_top} {
        incr in_band
      }
    }
    if {2 * $in_band > [llength $sinks] - 1} {
      lappend north_gates $inst
      $inst setLocation [expr {$spine_x + [ase_dbu 10]}] $north_y
    }
  } elseif {[lindex [$inst getLocation] 1] > $bank_top} {
    $iterm disconnect
    $iterm connect $north_net
    lappend north_registers [$inst getName]
  }
}
detailed_placement
puts "cts: [llength $north_registers] registers in the north band on north_clk, [llength $north_gates] clock gates moved to the band: [lmap gate $north_gates {$gate getName}]"

# clock tree
# The partitions' views carry their own tree as min and max clock-tree paths, so the builder reaches each
# partition's clock pin that much ahead of the top's registers. Clusters hold at most eight sinks, the Liberty's
# fanout limit.
estimate_parasitics -placement
ase_buffers_only clock_tree
set tree_cells [ase_cell_list clock_tree]
clock_tree_synthesis -buf_list [lrange $tree_cells 0 end-1] -root_buf [lindex $tree_cells end] \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer [lindex $tree_cells 0] -distance_between_buffers 150 -dont_use_dummy_load \
  -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# the port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
ase_read_sdc $::env(ASE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} {
  return [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
}

# north band taps
# Each root of the band (north_clock_root, and the clock pin of each gate moved there) takes its clock from the
# latest ungated tree net within 800 um that leaves its registers' mean arrival at most 0.03 ns after the mean over
# all registers, which the port budgets count from, and whose wire can run past the macros. Tree buffers in front
# of the root make up the rest. A tree buffer left without loads is removed, up the tree.
proc drop_unloaded {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$upper eq "NULL"} {
      return
    }
    set net $upper
  }
}
proc register_pins {net {depth 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || $depth > 20} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm Q] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[set output [$inst findITerm X]] ne "NULL" || [set output [$inst findITerm GCLK]] ne "NULL"} {
      if {[$output getNet] ne "NULL"} {
        lappend pins {*}[register_pins [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $pins
}
set north_pins [list [$north_root findITerm A]]
foreach gate $north_gates {
  lappend north_pins [$gate findITerm CLK]
}
# whether a wire from one point to another can run as an L past every macro, either way round
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc segment_clear {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 0
    }
  }
  return 1
}
proc path_clear {x0 y0 x1 y1} {
  return [expr {([segment_clear $x0 $y0 $x1 $y0] && [segment_clear $x1 $y0 $x1 $y1]) ||
                ([segment_clear $x0 $y0 $x0 $y1] && [segment_clear $x0 $y1 $x1 $y1])}]
}

# whether a clock net lies behind a clock gate
proc gated_net {net} {
  for {set level 0} {$level < 60} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 1
    }
  }
  return 1
}
set delay_master [[ord::get_db] findMaster [lindex $tree_cells 1]]
set delay_count 0
# a tree buffer in front of a clock pin, beside its cell
proc delay_pin {iterm} {
  set buffer_name "gate_delay_[incr ::delay_count]"
  set buffer [odb::dbInst_create $::block $::delay_master $buffer_name]
  set net [odb::dbNet_create $::block ${buffer_name}_clk]
  $net setSigType CLOCK
  set upper_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}
foreach root_pin $north_pins {
  set root_name "[[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]"
  set target [expr {[dict get [lindex [clock_arrival::measure core_clk] 2] slow] * 1e9}]
  set output [expr {[[$root_pin getInst] findITerm X] ne "NULL" ? "X" : "GCLK"}]
  set pins [register_pins [[[$root_pin getInst] findITerm $output] getNet]]
  set before [mean [lmap pin $pins {ase_clock_arrival $pin}]]
  set root_arrival [ase_clock_arrival [get_pins $root_name]]
  set depth [expr {$before - $root_arrival}]
  lassign [[$root_pin getInst] getLocation] root_x root_y
  # the latest ungated tree net near the root that does not bring its registers past the mean; tree buffers in
  # front of the root make up the rest
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || $net eq [$root_pin getNet]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [llength [$net getITerms]] > 8} {
      continue
    }
    lassign [$driver getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) > [ase_dbu 800] || ![path_clear $x $y $root_x $root_y]} {
      continue
    }
    set load [lsearch -inline -not [$net getITerms] [$net getFirstOutput]]
    set arrival [ase_clock_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
    # earlier than the root's present clock, so that the tap is no net of the root's own branch
    if {$arrival > $root_arrival - 0.05 || $arrival + $depth > $target + 0.03 || [gated_net $net]} {
      continue
    }
    if {$best eq "" || $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    puts [format "cts: %s keeps its clock, its registers at %.3f ns against a mean of %.3f ns" $root_name $before $target]
    continue
  }
  set old_net [$root_pin getNet]
  $root_pin disconnect
  $root_pin connect $best
  drop_unloaded $old_net
  estimate_parasitics -placement
  set tapped [mean [lmap pin $pins {ase_clock_arrival $pin}]]
  set after $tapped
  set buffers 0
  if {$after < $target - 0.05} {
    delay_pin $root_pin
    incr buffers
    estimate_parasitics -placement
    set after [mean [lmap pin $pins {ase_clock_arrival $pin}]]
    set step [expr {max(0.02, $after - $tapped)}]
    set more [expr {min(10, int(round(($target - $after) / $step)))}]
    if {$more > 0} {
      for {set count 0} {$count < $more} {incr count} {
        delay_pin $root_pin
      }
      incr buffers $more
      estimate_parasitics -placement
      set after [mean [lmap pin $pins {ase_clock_arrival $pin}]]
    }
  }
  puts [format "cts: %s on %s (%.3f ns) and %d buffers, %d registers at %.3f ns, were %.3f ns, mean of all registers %.3f ns" \
    $root_name [$best getName] $best_arrival $buffers [llength $pins] $after $before $target]
}

# SRAM clock advance
# Each SRAM is clocked at least 0.25 ns ahead of its read registers, which gives the read path that time and
# lowers the SRAM's hold requirement on its address and data. At 0.5 ns the combine's write data into bank 0
# missed setup by 0.89 ns after extraction, 0.85 ns of it clock skew. The SRAM's clock pin moves up its delay
# chain one buffer at a time, and a buffer left without loads is removed.
set sram_advance 0.25
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set clock_pin [$sram getName]/A_CLK
  while {1} {
    set register_arrivals {}
    foreach pair [ase_read_registers $sram] {
      lappend register_arrivals [ase_clock_arrival [get_pins [[lindex $pair 0] getName]/CLK]]
    }
    set advance [expr {[tcl::mathfunc::min {*}$register_arrivals] - [ase_clock_arrival [get_pins $clock_pin]]}]
    if {$advance >= $sram_advance} {
      break
    }
    set leaf_net [[$sram findITerm A_CLK] getNet]
    set buffer [[$leaf_net getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ni $tree_cells} {
      ase_fail "the clock of [$sram getName] has no buffer left to pass ([format %.3f $advance] ns ahead)"
    }
    disconnect_pin [$leaf_net getName] $clock_pin
    connect_pin [[[$buffer findITerm A] getNet] getName] $clock_pin
    if {[llength [$leaf_net getITerms]] == 1} {
      set leaf_name [$leaf_net getName]
      delete_instance [$buffer getName]
      delete_net $leaf_name
    }
    estimate_parasitics -placement
  }
}

# gated branches
# The tree builder balances a clock gate's branch only coarsely against the free registers, and left branches of
# up to 1,300 registers 0.3 to 0.7 ns early, which the enable and data paths into them lose. Tree buffers go in
# front of such a gate until its registers' mean arrival is within 0.1 ns of the median over all registers. The
# gate's own clock pin moves with them, so its enable gains the same time. A gate in the north band is brought to
# the mean instead, which its port registers must stay within 0.5 ns of; the median lay 0.2 to 0.4 ns later.
proc gate_of {clock_pin} {
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  for {set level 0} {$level < 40} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set branch_pins [dict create]
set register_arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  lappend register_arrivals [ase_clock_arrival $pin]
  set gate [gate_of $pin]
  if {$gate ne ""} {
    dict lappend branch_pins [$gate getName] $pin
  }
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set band_target [expr {[dict get [lindex [clock_arrival::measure core_clk] 2] slow] * 1e9}]
puts [format "cts: median register clock arrival %.3f ns, mean %.3f ns" $median $band_target]
proc delay_gate {gate} {
  set buffer_name "gate_delay_[incr ::delay_count]"
  set buffer [odb::dbInst_create $::block $::delay_master $buffer_name]
  set net [odb::dbNet_create $::block ${buffer_name}_clk]
  $net setSigType CLOCK
  set clock_iterm [$gate findITerm CLK]
  set upper_net [$clock_iterm getNet]
  $clock_iterm disconnect
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm X] connect $net
  $clock_iterm connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}

# One buffer measures the step, and the rest of the shortfall is made up in one chain.
dict for {gate_name pins} $branch_pins {
  set gate [$block findInst $gate_name]
  set target [expr {$gate in $north_gates ? $band_target : $median}]
  set before [mean [lmap pin $pins {ase_clock_arrival $pin}]]
  set branch_mean $before
  if {$before < $target - 0.1} {
    delay_gate $gate
    estimate_parasitics -placement
    set branch_mean [mean [lmap pin $pins {ase_clock_arrival $pin}]]
    set step [expr {max(0.02, $branch_mean - $before)}]
    set more [expr {min(10, int(ceil(($target - 0.05 - $branch_mean) / $step)))}]
    if {$more > 0} {
      for {set count 0} {$count < $more} {incr count} {
        delay_gate $gate
      }
      estimate_parasitics -placement
      set branch_mean [mean [lmap pin $pins {ase_clock_arrival $pin}]]
    }
  }
  puts [format "cts: %s branch of %d registers, mean arrival %.3f ns, was %.3f ns" $gate_name [llength $pins] $branch_mean $before]
}
detailed_placement
estimate_parasitics -placement
puts "cts: $delay_count buffers in front of clock gates and the north band's roots"

# partition clock pins
# Each partition's clk pin loads 0.242 pF in the partition's view (the net from the pin to the partition's own tree
# root), and the tree builder clusters these pins as leaves: in build rel_4 one sg13g2_buf_8 drove u_part2/clk and
# u_part3/clk through 0.29 pF of wire, 0.70 ns of slew at the slow corner, and the tree stage's estimate of build
# rel_5 read 1.06 to 1.48 ns at three of the four pins. The partition is signed off with its clk port driven by a
# sg13g2_buf_4, and its view gives its clock tree as one latency whatever the slew, so only flat timing saw the slow
# edge. A sg13g2_buf_16 just outside the halo beside each pin drives that pin alone. This comes after every other
# change to the tree, and the pins are then brought back to the arrivals that the tree builder gave them, on which
# the balance between the partitions and the top's registers rests: a pin now late takes its driver's input from
# the tree net one level up (at most eight sinks a net), and a pin now early gets tree buffers in front of its
# driver, one at a time, until it is within 0.05 ns. The four drivers go in first and the pins are balanced in
# rounds, since taking a pin's load off a leaf that also feeds another pin's branch moves that pin too (u_part1/clk
# by 0.33 ns when u_part3/clk got its driver, on build rel_5's placement).
set part_drive_master [[ord::get_db] findMaster [lindex $tree_cells end]]
set part_drives {}
set parts [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] ase_part]
set parts [lmap pair $parts {lindex $pair 0}]
# every target before any driver goes in, since a pin timed after another's driver went in reads that net unestimated
foreach part $parts {
  set pin [get_pins [$part getName]/clk]
  dict set part_target [$part getName] [ase_clock_arrival $pin]
  dict set part_slew [$part getName] [get_property $pin slew_max]
}
foreach part $parts {
  set iterm [$part findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set outline [$part getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set x [expr {[$outline xMin] - [ase_dbu 13.0]}]
  } else {
    set x [expr {[$outline xMax] + [ase_dbu 10.0]}]
  }
  set name "partition_clock_drive_[expr {[llength $part_drives] + 1}]"
  set drive [odb::dbInst_create $block $part_drive_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set upper_net [$iterm getNet]
  $iterm disconnect
  [$drive findITerm A] connect $upper_net
  [$drive findITerm X] connect $net
  $iterm connect $net
  $drive setLocation $x $y
  $drive setPlacementStatus PLACED
  lappend part_drives [list [$part getName] $drive]
}
detailed_placement
estimate_parasitics -placement
# a pin's distance from its target, positive when late
proc part_offset {part} {
  return [expr {[ase_clock_arrival [get_pins $part/clk]] - [dict get $::part_target $part]}]
}
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach pair $part_drives {
    lassign $pair part drive
    set levels 0
    while {[part_offset $part] > 0.05 && $levels < 3} {
      set input [$drive findITerm A]
      set tap_net [$input getNet]
      if {[$tap_net getFirstOutput] eq "NULL"} {
        break
      }
      set tap_driver [[$tap_net getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$tap_driver getMaster] getName]]} {
        break
      }
      set upper [[$tap_driver findITerm A] getNet]
      if {$upper eq "NULL" || [llength [$upper getITerms]] > 8} {
        break
      }
      $input disconnect
      $input connect $upper
      drop_unloaded $tap_net
      incr levels
      estimate_parasitics -placement
    }
    set buffers 0
    while {[part_offset $part] < -0.05 && $buffers < 12} {
      delay_pin [$drive findITerm A]
      incr buffers
      estimate_parasitics -placement
    }
    if {$levels || $buffers} {
      set changed 1
      detailed_placement
      estimate_parasitics -placement
    }
    puts [format "cts: round %d, %s/clk driven by %s, %d levels up and %d tree buffers, %+.3f ns from its target" \
      $round $part [$drive getName] $levels $buffers [part_offset $part]]
  }
  if {!$changed} {
    break
  }
}
foreach pair $part_drives {
  set part [lindex $pair 0]
  set pin [get_pins $part/clk]
  puts [format "cts: %s/clk slew %.3f ns (was %.3f ns), clock %.3f ns (target %.3f ns)" $part \
    [get_property $pin slew_max] [dict get $part_slew $part] [ase_clock_arrival $pin] [dict get $part_target $part]]
}

# clock arrival at each macro against the registers it talks to
set lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set clock_pin [expr {[$master getName] eq "ase_part" ? "clk" : "A_CLK"}]
  set arrival [ase_clock_arrival [get_pins [$inst getName]/$clock_pin]]
  set readers [lmap pair [ase_read_registers $inst] {ase_clock_arrival [get_pins [[lindex $pair 0] getName]/CLK]}]
  if {[llength $readers]} {
    lappend lines [format "%s %s clock %.3f ns, read registers %.3f to %.3f ns" [$inst getName] [$master getName] \
      $arrival [tcl::mathfunc::min {*}$readers] [tcl::mathfunc::max {*}$readers]]
  } else {
    lappend lines [format "%s %s clock %.3f ns" [$inst getName] [$master getName] $arrival]
  }
}
ase_report cts_macros $lines

ase_report_stage cts_tree
tee -file $::env(ASE_REPORTS)/cts_tree_paths.rpt -quiet {report_checks -path_delay max -corner slow -group_path_count 20 -digits 3}
tee -file $::env(ASE_REPORTS)/cts_tree_paths.rpt -append -quiet {report_checks -path_delay min -corner fast -group_path_count 20 -digits 3}
tee -file $::env(ASE_REPORTS)/cts_tree_paths.rpt -append -quiet {report_clock_min_period}
ase_write
