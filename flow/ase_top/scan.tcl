set block [ord::get_db_block]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A port that the RTL drives low keeps its tie cell until here, when the port moves to the chain's end.
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Chains are ordered along a serpentine over 100 um tiles, so each chain stays in one part of the die.
proc serpentine {insts} {
  set tile [expr {100.0 * [$::block getDefUnits]}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {int($y / $tile)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

# A chain must not end on the first stage of a synchronizer, so such a register trades places with its
# predecessor.
proc safe_end {chain} {
  set last [lindex $chain end]
  if {[string match "*stage1*" [$last getName]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

proc stitch {chain first_net} {
  set net $first_net
  foreach inst $chain {
    connect_input $inst SCD $net
    connect_input $inst SCE $::scan_enable
    set net [output_net $inst Q]
  }
  return $net
}

set scan_enable [port_net scan_en]

# registers of each domain
set domain(core_clk) {}
set domain(reg_clk) {}
foreach clock {core_clk reg_clk} {
  foreach sta_inst [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $sta_inst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend domain($clock) $inst
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    ase_fail "register [$inst getName] ($master) has no scan twin"
  }
}

# chains 0 to 3: top segment, then one chain of every partition in turn
set core_order [serpentine $domain(core_clk)]
set count [llength $core_order]
for {set chain 0} {$chain < 4} {incr chain} {
  set first [expr {$chain * $count / 4}]
  set last [expr {($chain + 1) * $count / 4 - 1}]
  set segment [safe_end [lrange $core_order $first $last]]
  set net [stitch $segment [port_net "scan_in\[$chain\]"]]
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $part]
    connect_input $inst "scan_in\[$chain\]" $net
    set net [output_net $inst "scan_out\[$chain\]"]
  }
  drive_port "scan_out\[$chain\]" $net
  puts "scan: chain $chain has [llength $segment] top registers and the four partitions"
}

# chain 4: the register port domain
set segment [safe_end [serpentine $domain(reg_clk)]]
drive_port "scan_out\[4\]" [stitch $segment [port_net "scan_in\[4\]"]]
puts "scan: chain 4 has [llength $segment] registers"

set stitched [expr {$count + [llength $segment]}]
set registers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr registers
  }
}
if {$stitched != $registers} {
  ase_fail "scan: [expr {$registers - $stitched}] scan registers are in neither clock domain"
}
