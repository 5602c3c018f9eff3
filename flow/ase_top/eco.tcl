source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
source $::env(ASE_ROOT)/flow/ase_top/relocate.tcl
set ::clock_tree_built 1
top_open
set_propagated_clock [all_clocks]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]

# Parasitics come from the extraction stage's files. Extraction in this session would drop the router's patches
# from the wires that the router reads back below.
proc eco_read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ASE_SPEF_[string toupper $corner])
  }
}

# The budgets are measured again on the extracted tree, and the SPEF read once more, since a load that the SDC
# sets after the SPEF is timed wrongly until then.
eco_read_parasitics
top_read_budgets
eco_read_parasitics
ase_report_stage eco_before
ase_report_paths eco_before

# The third round repairs only where the second round's extraction misses timing. In build rel_19 the second
# round, which no extraction follows, took setup from +0.010 to -0.010 ns on an envelope product.
if {[info exists ::env(ASE_ECO_IF_MISSED)]} {
  set setup [sta::worst_slack -corner slow -max]
  set hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
  if {$setup >= 0.02 && $hold >= 0.01} {
    ase_report eco [list "skipped: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns on the extraction"]
    ase_write
    exit
  }
}

# every net's pins and their places, to find the nets that the repair touches
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Repair on the extracted parasitics. Cells present now stay where they are; only new and resized cells are
# legalised.
remove_fillers
set before [eco_net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# Clock-pin slew must stay under 150 ps at typical, which the slow corner reads 1.2 to 1.3 times higher. A tree
# driver whose register sinks see more than 0.18 ns at the slow corner on the extracted wires is sized up once
# (run top_route_pipelined: 272 ps at typical on a trunk net that also drives two antenna diodes and a register).
# The ratio is lower where the wire sets the slew: build rel_15's u_post.memory_write_data[36], at the end of a
# 0.21 pF net from a sg13g2_buf_16, read 0.197 ns at the slow corner and 158 ps at typical in sign-off, after the
# ECO had passed it at the 0.19 ns that this step used then.
set tree_cells [ase_cell_list clock_tree]
set upsized [dict create]
set slow_sinks {}
proc eco_size_up {inst} {
  upvar tree_cells tree_cells upsized upsized
  set master [[$inst getMaster] getName]
  set index [lsearch $tree_cells $master]
  if {$index < 0 || $index == [llength $tree_cells] - 1 || [dict exists $upsized [$inst getName]]} {
    return
  }
  replace_cell [$inst getName] [lindex $tree_cells [expr {$index + 1}]]
  dict set upsized [$inst getName] $master
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0.0
  set slow_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Q] ne "NULL"} {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > 0.18} {
          lappend slow_pins $pin
        }
      }
    }
  }
  if {$worst > 0.18} {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] eq [lindex $tree_cells end]} {
      lappend slow_sinks {*}$slow_pins
    } else {
      eco_size_up $driver
    }
  }
}
puts "eco: [dict size $upsized] clock drivers sized up for slew"

# A register whose driver is already the largest gets a leaf buffer of its own beside it (run
# top_route_pipelined: a register on a trunk net, 236 ps at typical behind an sg13g2_buf_16).
set leaf_buffers 0
set leaf_master [[ord::get_db] findMaster [lindex $tree_cells 0]]
foreach pin $slow_sinks {
  set register [sta::sta_to_db_inst [$pin instance]]
  set clock_pin [$register findITerm [lindex [split [get_full_name $pin] /] end]]
  set upper_net [$clock_pin getNet]
  while {[$block findInst eco_clock_[incr leaf_buffers]] ne "NULL"} {}
  set buffer [odb::dbInst_create $block $leaf_master eco_clock_$leaf_buffers]
  set net [odb::dbNet_create $block eco_clock_net_$leaf_buffers]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
}
puts "eco: [llength $slow_sinks] registers given a leaf buffer of their own for slew"

# Registers on port paths must lie within 0.5 ns of the mean clock arrival. The leaf drivers of those more than
# 0.42 ns late at the slow corner are sized up once (5 registers 2 ps over the limit in run top_route_pipelined).
set port_registers [top_port_registers]
set before_skew [dict size $upsized]
lassign [clock_arrival::measure core_clk] clock_name clock_pins clock_means
set mean [dict get $clock_means slow]
dict for {pin corners} $clock_pins {
  if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
    continue
  }
  if {[dict get $corners slow] - $mean > 0.42e-9} {
    set driver [[[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      eco_size_up [$driver getInst]
    }
  }
}
puts "eco: [expr {[dict size $upsized] - $before_skew}] leaf drivers of late port registers sized up"

# A port register still more than 0.45 ns after the mean moves its clock pin to an earlier net of an ungated branch
# whose driver lies within 150 um, one that brings it no later than 0.3 ns after the mean: at most three such
# registers a net, and no net past eight sinks. In build rel_4 the register tree outside the north band extracted
# 0.3 ns later against the mean than the tree stage had estimated, and four port registers on it came 0.50 to
# 0.53 ns late (u_sample.smp_ready among them), where sizing gains tens of picoseconds. (Feeding whole leaves from
# earlier nets, up to seven on one net and 400 um away, made the nets' other leaves later in build rel_3.)
proc eco_gated_net {net} {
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
set late_registers {}
dict for {pin corners} $clock_pins {
  set lateness [expr {([dict get $corners slow] - $mean) * 1e9}]
  if {$lateness > 0.45 && [dict exists $port_registers [get_full_name [$pin instance]]]} {
    lappend late_registers [list [$pin instance] [get_full_name [$pin instance]] $lateness]
  }
}
set early_nets {}
if {[llength $late_registers]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [eco_gated_net $net]} {
      continue
    }
    set load [lsearch -inline -not [$net getITerms] [$net getFirstOutput]]
    if {$load eq ""} {
      continue
    }
    set arrival [ase_clock_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
    lappend early_nets [list $net [expr {$arrival - $mean * 1e9}] {*}[$driver getLocation]]
  }
}
set rehung 0
set rehung_names [dict create]
set added [dict create]
foreach late $late_registers {
  lassign $late instance name lateness
  set register [sta::sta_to_db_inst $instance]
  set clock_pin [$register findITerm CLK]
  # the earlier clock comes off the setup slack of the register's data
  set data_slack [get_property [$instance find_pin D] slack_max]
  lassign [$register getLocation] register_x register_y
  set best ""
  foreach early $early_nets {
    lassign $early net offset x y
    set count [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
    if {$net eq [$clock_pin getNet] || $offset > 0.3 || $offset < -0.3 || $count >= 3 ||
        $data_slack < $lateness - $offset + 0.2 ||
        [llength [$net getITerms]] + $count >= 9 ||
        abs($x - $register_x) + abs($y - $register_y) > [ase_dbu 150]} {
      continue
    }
    if {$best eq "" || $offset > $best_offset} {
      set best $net
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    puts [format "eco: port register %s stays, %.3f ns after the mean, no earlier net within 150 um" $name $lateness]
    continue
  }
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr added [$best getName]
  dict set rehung_names $name 1
  incr rehung
  puts [format "eco: port register %s, %.3f ns after the mean, clocked from %s (%+.3f ns)" $name $lateness \
    [$best getName] $best_offset]
}
puts "eco: $rehung late port registers clocked from earlier nets"

# A port register that no earlier net nearby serves gets a tree buffer of its own, one for the late registers of a
# leaf, fed from a net further up its own clock path: the lowest such net that brings them no later than 0.25 ns
# after the mean, taking the path from that net to the register as the leaf buffer's stage alone. The buffer stands
# beside that net's pin nearest the registers and drives the wire to them on its own net: placed beside the
# registers in builds rel_16 and rel_17, it hung 514 um of wire on the trunk net, and the reset synchronizer further
# down that branch came 0.13 ns later, which the global-route estimate did not see (two of rel_17's five RC misses).
# The walk climbs buffers only, so the registers stay behind every clock gate they were behind. The net keeps at
# most eight sinks, the Liberty's fanout limit, and reaches within 600 um of the registers; the registers' data
# keep 0.2 ns of setup slack beyond the clock that they gain. In build rel_15 three of u_sample's port registers
# (smp_ready, first_q, valid_q) sat west of the image banks at the end of a register-tree branch that ran north and
# back south again; the nearest earlier nets were all over 150 um away, and sign-off read them 0.774 ns after the
# mean against 0.5.
set tap_groups [dict create]
foreach late $late_registers {
  lassign $late instance name lateness
  if {[dict exists $rehung_names $name]} {
    continue
  }
  set leaf [[[sta::sta_to_db_inst $instance] findITerm CLK] getNet]
  dict lappend tap_groups [$leaf getName] $late
}
set tapped 0
set tap_master [[ord::get_db] findMaster [lindex $tree_cells 1]]
dict for {leaf_name group} $tap_groups {
  set leaf [$block findNet $leaf_name]
  set lateness 0.0
  set data_slack 1e9
  set sum_x 0
  set sum_y 0
  set tap_pins {}
  foreach late $group {
    lassign $late instance name register_lateness
    set lateness [expr {max($lateness, $register_lateness)}]
    set data_slack [expr {min($data_slack, [get_property [$instance find_pin D] slack_max])}]
    set register [sta::sta_to_db_inst $instance]
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend tap_pins [$register findITerm CLK]
  }
  set tap_x [expr {$sum_x / [llength $group]}]
  set tap_y [expr {$sum_y / [llength $group]}]
  set register_arrival [ase_clock_arrival [get_pins [get_full_name [lindex $group 0 0]]/CLK]]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set leaf_stage [expr {$register_arrival - [ase_clock_arrival [get_pins [$leaf_driver getName]/A]]}]
  set net $leaf
  set choice ""
  for {set level 0} {$level < 20} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getSigType] ne "CLOCK"} {
      break
    }
    set upper_arrival [ase_clock_arrival [get_pins [[$driver getInst] getName]/A]]
    set gain [expr {$register_arrival - ($upper_arrival + $leaf_stage)}]
    set distance 1e12
    foreach iterm [$upper getITerms] {
      if {[string match eco_tap_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $tap_x) + abs($y - $tap_y) < $distance} {
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        set near [list $x $y]
      }
    }
    if {$lateness - $gain <= 0.25 && [llength [$upper getITerms]] <= 8 && [llength [$upper getBTerms]] == 0 &&
        $distance <= [ase_dbu 600] && $data_slack >= $gain + 0.2} {
      set choice $upper
      set choice_near $near
      break
    }
    set net $upper
  }
  if {$choice eq ""} {
    puts [format "eco: late port registers on %s stay, %.3f ns after the mean: no net up their path serves" \
      $leaf_name $lateness]
    continue
  }
  while {[$block findInst eco_tap_[incr tapped]] ne "NULL"} {}
  set buffer [odb::dbInst_create $block $tap_master eco_tap_$tapped]
  set tap_net [odb::dbNet_create $block eco_tap_net_$tapped]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $choice
  [$buffer findITerm X] connect $tap_net
  foreach clock_pin $tap_pins {
    $clock_pin disconnect
    $clock_pin connect $tap_net
  }
  # beside the net's nearest pin, so that the long wire hangs on the tap's own net, not on the trunk
  $buffer setLocation {*}$choice_near
  $buffer setPlacementStatus PLACED
  top_remove_empty_clock_buffers eco $leaf
  puts [format "eco: %d port registers of %s, %.3f ns after the mean, clocked through eco_tap_%d from %s (%.3f ns earlier, %.0f um away)" \
    [llength $group] $leaf_name $lateness $tapped [$choice getName] $gain [ase_microns $distance]]
}
puts "eco: $tapped tree buffers for late port registers"

# A port register more than 0.45 ns before the mean takes its clock through leaf buffers of its own beside it, one
# for each 0.1 ns by which it is more than 0.3 ns early and at most four, where its output paths keep 0.2 ns of
# setup slack beyond that. The window runs both ways: in build rel_15, behind the three late registers above,
# u_delay.sqrt_arg[3] sat 0.566 ns before the mean in sign-off, the only miss once they were answered (run t16).
set delayed 0
dict for {pin corners} $clock_pins {
  set lateness [expr {([dict get $corners slow] - $mean) * 1e9}]
  set name [get_full_name [$pin instance]]
  if {$lateness >= -0.45 || ![dict exists $port_registers $name]} {
    continue
  }
  set register [sta::sta_to_db_inst [$pin instance]]
  set stages [expr {min(4, int(ceil((-0.3 - $lateness) / 0.1)))}]
  set output_slack [get_property [get_pins $name/Q] slack_max]
  if {$output_slack < 0.1 * $stages + 0.2} {
    puts [format "eco: port register %s stays, %.3f ns before the mean, output slack %.3f ns" $name [expr {-$lateness}] \
      $output_slack]
    continue
  }
  set clock_pin [$register findITerm CLK]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set upper_net [$clock_pin getNet]
    while {[$block findInst eco_clock_[incr leaf_buffers]] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $leaf_master eco_clock_$leaf_buffers]
    set net [odb::dbNet_create $block eco_clock_net_$leaf_buffers]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
  }
  incr delayed
  puts [format "eco: port register %s, %.3f ns before the mean, clocked through %d leaf buffers of its own" $name \
    [expr {-$lateness}] $stages]
}
puts "eco: $delayed early port registers given a later clock"

# Each SRAM read-data pin keeps its first load beside it. A buffer that repair placed far along the wire left
# 71 fF on the pin after extraction (run top_route_pipelined), so it moves next to the pin.
set moved 0
set moved_buffers [dict create]
set read_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1} {
      continue
    }
    set load [[lindex $loads 0] getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$load getLocation] load_x load_y
    if {!$found || abs($pin_x - $load_x) + abs($pin_y - $load_y) < [ase_dbu 40]} {
      continue
    }

    # a register loaded straight from the pin gets a buffer beside the pin (image bank 0's A_DOUT[4] read 72.7 fF
    # against 64 fF in build rel_3, with its register 267 um along the bank's edge)
    if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
      set load_pin [get_pins [$load getName]/[[[lindex $loads 0] getMTerm] getName]]
      if {abs($pin_x - $load_x) + abs($pin_y - $load_y) < [ase_dbu 120] || [get_property $load_pin slack_max] < 0.3} {
        continue
      }
      while {[$block findInst eco_read_[incr read_buffers]] ne "NULL"} {}
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $load_pin] \
        -location [list [ase_microns $pin_x] [ase_microns $pin_y]] -buffer_name eco_read_$read_buffers \
        -net_name eco_read_net_$read_buffers
      incr moved
      continue
    }
    $load setLocation $pin_x $load_y
    dict set moved_buffers [$load getName] 1
    incr moved
  }
}
puts "eco: $moved SRAM read-data pins given their first load beside them"

# registers with setup misses move beside their logic (relocate.tcl)
top_relocate_registers eco moved_buffers $port_registers

set_max_transition 0.75 [current_design]
set_max_capacitance 0.040 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
# Hold buffers keep their cells, as at global route: electrical repair's sizing is undone behind a buffer of
# its own, and setup repair leaves them alone (the delay cells on setup misses are shortened below).
set hold_masters [top_hold_masters]
# Slew is repaired with a 20% margin, as at global route, so SRAM inputs reach 80% of their slow view's limit
# (0.5952 ns). With 10% a net repaired to the limit came back longer from rerouting and antenna diodes: in build
# rel_4 a sg13g2_buf_4 reached four data pins of three banks through 0.27 pF of wire at 0.66 ns, and sign-off
# failed electrical on them. (The SDC cannot hold single pins to a slew limit; set_max_transition takes ports.)
# Sign-off counts no antenna diode against the Liberty's fanout limit of 8 ('signoff help timing', electrical),
# where OpenSTA counts every input pin. The routing stage's antenna repair takes some nets over 8 loads with its
# diodes alone (build rel_10: eight nets, up to ten diodes on one), and electrical repair then put a buffer in
# front of most of their loads: on net20095 it added 0.19 ns to nine paths of the spline that the global-route
# estimate cannot see. Such a net is held out of electrical repair, provided its pins meet the slew limit with the
# repair's margin of 20%; setup and hold repair still see it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set loads 0
  set diodes 0
  set slew_met 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[$iterm getInst] ne "NULL" && [[$iterm getInst] getMaster] eq $diode_master} {
      incr diodes
    }
  }
  if {$loads <= 8 || $loads - $diodes > 8} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin slew_max] > 0.8 * 0.75} {
      set slew_met 0
    }
  }
  if {$slew_met} {
    $net setDoNotTouch 1
    lappend diode_nets $net
    puts "eco: [$net getName] has $loads loads, $diodes of them antenna diodes; held out of electrical repair"
  }
}
repair_design -slew_margin 20 -cap_margin 10
foreach net $diode_nets {
  $net setDoNotTouch 0
}
top_restore_hold_cells $hold_masters

# Nets that repair creates have no parasitics in this session, so a buffer that repair put in front of SRAM
# inputs is sized by the span of its net (top_size_sram_drivers, setup.tcl). In round 2 of build rel_4's ECO, fanout
# repair put a sg13g2_buf_4 in front of eight loads spread over 800 um (an antenna diode of round 1 had made them
# nine), and its net extracted at 0.27 pF, 0.66 ns at image bank 1's A_DIN[8] against 0.5952. Nets that were there
# before repair are held to the slew margin above.
puts "eco: [top_size_sram_drivers eco $before] buffers in front of SRAM inputs sized up for their span"
set_dont_touch [get_cells -quiet hold*]
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_pin_swap -max_passes 30
unset_dont_touch [get_cells -quiet hold*]
ase_buffers_only hold
repair_timing -hold -hold_margin 0.05

# Hold repair leaves some endpoints that it will not buffer (RSZ-0064), among them the boundary registers behind
# the partitions' outputs. Each gets a delay cell in front of its pin, the longer one where the miss is large,
# provided setup keeps twice the added delay.
set patched 0
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.02] {
      set pin [get_property $path_end endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      set slack [get_property $path_end slack]
      set name [get_full_name $pin]
      if {![dict exists $pins $name] || [lindex [dict get $pins $name] 1] > $slack} {
        dict set pins $name [list $pin $slack]
      }
    }
  }
  if {![dict size $pins]} {
    break
  }
  dict for {name found} $pins {
    lassign $found pin slack
    set cell [expr {$slack < -0.15 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    set added [expr {$slack < -0.15 ? 1.2 : 0.5}]
    if {[get_property $pin slack_max] < 2 * $added} {
      continue
    }
    set location [lmap value [[sta::sta_to_db_inst [$pin instance]] getLocation] {ase_microns $value}]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
      -buffer_name eco_hold_[incr patched] -net_name eco_hold_net_$patched
  }
}
puts "eco: $patched delay cells on endpoints that hold repair left"

# A delay cell on a setup path within 0.05 ns of its limit is swapped for the shortest one where the hold slack
# through it keeps 0.35 ns. Setup repair read such a path met on its estimates in both rounds of run
# top_route_pipelined, and extraction read it 0.035 ns short (an image bank's data pin behind two
# sg13g2_dlygate4sd3_1, with 0.54 ns of hold slack at the fast corner). The slacks are read at each cell's output,
# since expanding the timer's paths after hold repair crashed OpenROAD (PathExpanded::expand).
set shortened {}
foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1} {
  foreach cell [get_cells -quiet -filter "ref_name == $master"] {
    set pin [get_pins [get_full_name $cell]/X]
    if {[get_property $pin slack_max] < 0.05 && [get_property $pin slack_min] > 0.35} {
      lappend shortened [get_full_name $cell]
    }
  }
}
foreach name $shortened {
  replace_cell $name sg13g2_dlygate4sd1_1
}
puts "eco: [llength $shortened] delay cells on setup misses made shorter"

# A register still short of setup whose output paths and data hold keep room takes its clock through leaf
# buffers of its own, one for each 0.1 ns it lacks and at most three. In build rel_3 the relocated envelope products
# were left -0.141 ns short on a multiplier of 35 levels, which sizing had already shortened, with over 5 ns to
# spare on their outputs.
set skewed 0
set misses {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
  lappend misses [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
foreach miss $misses {
  lassign $miss pin slack
  if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set register [sta::sta_to_db_inst [$pin instance]]
  set name [get_full_name [$pin instance]]
  if {[$register findITerm Q] eq "NULL" || [string match eco_clock_net_* [[[$register findITerm CLK] getNet] getName]] ||
      [dict exists $port_registers $name]} {
    continue
  }
  set stages [expr {min(3, int(ceil((0.05 - $slack) / 0.1)))}]
  set output_slack [get_property [get_pins $name/Q] slack_max]
  set hold_slack [get_property $pin slack_min]
  if {$output_slack < 0.1 * $stages + 0.5 || $hold_slack < 0.1 * $stages + 0.2} {
    puts [format "eco: %s kept on its leaf, output slack %.3f ns, hold slack %.3f ns" $name $output_slack $hold_slack]
    continue
  }
  set clock_pin [$register findITerm CLK]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set upper_net [$clock_pin getNet]
    while {[$block findInst eco_clock_[incr leaf_buffers]] ne "NULL"} {}
    set buffer [odb::dbInst_create $block $leaf_master eco_clock_$leaf_buffers]
    set net [odb::dbNet_create $block eco_clock_net_$leaf_buffers]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm X] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
  }
  incr skewed
  puts [format "eco: %s clocked through %d leaf buffers of its own, slack %.3f ns, output slack %.3f ns, hold slack %.3f ns" \
    $name $stages $slack $output_slack $hold_slack]
}
puts "eco: $skewed registers given a later clock"

set resized 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] getName] eq $master && ![dict exists $moved_buffers $name]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr resized
  }
}
puts "eco: $resized cells resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net whose pins changed or moved are routed afresh
set after [eco_net_pins]
set touched 0
dict for {name places} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $places} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets routed afresh"
global_route -end_incremental -congestion_report_file $::env(ASE_REPORTS)/congestion_eco.rpt

# The router can't read back some of its own wires from a database that was written and read again: segments
# at the partitions' pins and the ports that it takes for diagonal (DRT-1010, 44 nets on run top_route_repaired).
# Those nets lose their wires and are routed again from their guides.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    if {![catch {tee -variable messages [list detailed_route -output_drc $::env(ASE_REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1]}]} {
      return [detailed_route_num_drvs]
    }
    set names {}
    foreach line [split $messages "\n"] {
      if {[regexp {DRT-1010\].* on net (\S+)\s*$} $line -> name]} {
        lappend names $name
      }
    }
    if {![llength $names]} {
      ase_fail "detailed routing stopped: [lindex [split [string trim $messages] "\n"] end]"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        ase_fail "detailed routing named net $name, which the database does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [llength $names] nets with unreadable wires routed again"
  }
  ase_fail "detailed routing still stops after ten attempts"
}

# The unreadable segments sit where wires meet the partitions' pins and the ports, and the router names them only
# a few dozen at a time, so every net on such a pin loses its wires before the first attempt.
set edge_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set on_edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_edge 1
    }
  }
  if {$on_edge} {
    odb::dbWire_destroy [$net getWire]
    incr edge_nets
  }
}
puts "eco: $edge_nets nets on partition pins and ports routed again"
set violations [eco_detailed_route]

# antennas, with the fill lifted for the diodes
tee -variable antennas {check_antennas}
for {set round 0} {$round < 2 && ![regexp {Found 0 net violations} $antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  check_placement -verbose
  set violations [eco_detailed_route]
  tee -variable antennas {check_antennas}
}
regexp {Found (\d+) net violations} $antennas found antenna_nets

filler_placement $fill_cells
check_placement -verbose
global_connect

# timing after the ECO comes from the finishing stage's extraction
ase_report eco [list \
  "hold_delay_cells $patched" \
  "cells_resized $resized" \
  "nets_rerouted $touched" \
  "edge_nets_rerouted $edge_nets" \
  "router_violations $violations" \
  "antenna_nets $antenna_nets"]
ase_write
