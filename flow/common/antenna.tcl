# A diode beside each SRAM input, before global routing, at both levels.
#
# A stricter copy of the kit's antenna deck (a diode counts only where a metal at or below the layer joins it) read
# six SRAM input gates of build rel_6 over the ratio of 200 (200.6 to 207.4): nets that the router's own antenna
# check had passed without a diode, or whose diodes only a higher metal joined. A diode put in front of the pin,
# just outside the bank's keep-out, joins the net next to the gate, on the layer of the pin. Clock nets and nets
# that a tie cell drives are left out: the first are on the tree, the second are a few microns long.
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
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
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
    }
  }
  return $count
}
