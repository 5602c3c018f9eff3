# A diode beside each SRAM input, before global routing, at both levels.
#
# A stricter copy of the kit's antenna deck (a diode counts only where a metal at or below the layer joins it) read
# six SRAM input gates of build rel_6 over the ratio of 200 (200.6 to 207.4): nets that the router's own antenna
# check had passed without a diode, or whose diodes only a higher metal joined. A diode put in front of the pin,
# just outside the bank's keep-out, joins the net next to the gate, on the layer of the pin. Nets that a tie cell
# drives are left out, since they are a few microns long. The banks' clock pins get a diode too: in build rel_13 the
# tree's leaf net to the clock pin of one partition bank ran 177 um on Metal3 from a via down from its buffer, and
# the pin's two gates read 205.1 in the strict deck (m2 28.0 and m3 176.2), while the router's check counts the
# buffer's drain, which only Metal4 joins.
#
# Each diode is created PLACED at the pin's x, beyond the keep-out on the side of the bank's pin edge; the caller
# legalizes them (detailed_placement) and connects their supplies (global_connect).
proc ase_sram_input_diodes {master keepout} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $master]
  if {$diode_master eq "NULL"} {
    ase_fail "no master $master"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
        set y [expr {[$outline yMin] - [ase_dbu $keepout] - $row_height}]
      } else {
        set y [expr {[$outline yMax] + [ase_dbu $keepout]}]
      }
      set diode [odb::dbInst_create $block $diode_master "sram_diode_[incr count]"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      dict set ::ase_sram_diode_pins [$diode getName] [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $count
}

# A diode beside each gate that an input port drives, inside the partition, once global route's repairs have made
# the last buffers and hold cells on those nets. The top reaches a partition input with nets of up to 1.3 mm, and
# the gate behind the port is the partition's: the top's abstract of the partition holds no antenna values, so
# the router's check at the top never sees that gate, and the top's diode for the pin stands outside the
# partition's 15 um halo, joined to the net wherever the router joins it. In build rel_17 the router joined it
# by Metal5 while a 1.3 mm Metal4 wire reached the pin by Metal3, and the strict antenna deck read the two gates
# of the hold cell behind u_part3's cap_data[10] at 1898.5 (Metal4, cumulative). A diode beside the gate is joined
# to it on the lowest metals, so no metal of the net reaches the gate without it. Each diode is created PLACED on
# the pin; the caller legalizes them and connects their supplies.
proc ase_port_input_diodes {master} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $master]
  if {$diode_master eq "NULL"} {
    ase_fail "no master $master"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} {
        continue
      }
      set box [$iterm getBBox]
      while {[$block findInst port_diode_[incr ::ase_port_diodes]] ne "NULL"} {}
      set diode [odb::dbInst_create $block $diode_master port_diode_$::ase_port_diodes]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
  return $count
}

# Repair that buffers a net of SRAM inputs splits its loads over new nets, and a diode can end up on a net whose
# pins lie in front of another bank input than its own: 31 of 560 in the partition of run part_diode_reconnect,
# where each of those pins had lost its diode. Each diode goes back onto the net of the pin it stands in front of.
proc ase_sram_diodes_reconnect {} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name pin} $::ase_sram_diode_pins {
    lassign $pin inst_name mterm_name
    set diode [$block findInst $name]
    set net [[[$block findInst $inst_name] findITerm $mterm_name] getNet]
    set terminal [$diode findITerm A]
    if {$net ne "NULL" && [$terminal getNet] ne $net} {
      $terminal disconnect
      $terminal connect $net
      incr moved
    }
  }
  return $moved
}

# Antenna repair on the detailed routes, at both levels. The router's check passes a net up to the ratio of 200,
# and the strict deck read gates over 200 on two nets of build rel_13's partition that the check had passed at
# 183.6 and 199.3: a bank's clock pin, whose own metal the two count differently, and a packer register's data pin.
# repair_antennas on detailed routes gave no diode to pins within its -ratio_margin of the ratio (six pins of run
# s14 between 160 and 184), so each pin whose cumulative ratio, with no diode below the layer, comes within margin
# percent of its limit gets a diode beside it here, and the nets that gained one are routed again (the script
# route, run in the caller's scope), for at most three rounds. Every other cell stays where it is. Diodes take the
# place of fill, so the fill is lifted and put back. The caller checks the result.
proc ase_route_antennas {master margin fill_cells route} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $master]
  for {set round 1} {$round <= 3} {incr round} {
    set pins [ase_antenna_pins_near $margin $::env(ASE_REPORTS)/antennas_route_$round.rpt]
    puts "route: antenna round $round, [llength $pins] pins within $margin% of their ratio without a diode"
    if {![llength $pins]} {
      break
    }
    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set nets {}
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
        ase_fail "the antenna report names pin $pin, which the database does not hold"
      }
      set box [$iterm getBBox]
      while {[$block findInst route_diode_[incr ::ase_route_diodes]] ne "NULL"} {}
      set diode [odb::dbInst_create $block $diode_master route_diode_$::ase_route_diodes]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$iterm getNet]
      lappend nets [$iterm getNet]
      puts "route: diode [$diode getName] beside $pin"
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    uplevel 1 $route
  }
}

# Pins (inst/pin names) whose cumulative antenna ratio on a layer, by the router's check, is at least
# (100 - margin)% of the limit that applies with no diode joined below that layer. The limit is read from the
# check's own report, line by line; a report without a single cumulative limit fails.
proc ase_antenna_pins_near {margin report} {
  check_antennas -verbose -report_file $report
  set file [open $report]
  set pins [dict create]
  set ratio ""
  set limits 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set ratio ""
    } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)\s*$} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      incr limits
      if {$ratio ne "" && $limit > 0 && $ratio >= $limit * (1 - $margin / 100.0)} {
        dict set pins $pin 1
      }
      set ratio ""
    } elseif {[regexp {Required ratio} $line]} {
      set ratio ""
    }
  }
  close $file
  if {!$limits} {
    ase_fail "$report holds no cumulative antenna limit"
  }
  return [dict keys $pins]
}
