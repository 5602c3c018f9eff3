# Stitches the scan registers into chains by location, once they have places. The registers are cut into
# horizontal strips of equal count, one a chain, north first. Each chain runs east along the upper half of its
# strip and back west along the lower half, so that it starts and ends near its ports on the west edge.
proc ase_stitch_chains {chains} {
  set block [ord::get_db_block]

  set registers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set registers [lsort -integer -decreasing -index 2 $registers]
  set count [llength $registers]

  set lengths {}
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set strip [lrange $registers $first [expr {$first + $size - 1}]]
    incr first $size

    set half [expr {($size + 1) / 2}]
    set upper [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set lower [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      ase_fail "scan ports of chain $chain are missing"
    }

    set previous [ase_port_net $scan_in]
    foreach register [concat $upper $lower] {
      set inst [lindex $register 0]
      [$inst findITerm SCD] connect $previous
      set previous [ase_output_net $inst Q]
    }
    ase_drive_port $scan_out $previous
    lappend lengths $size
  }
  return $lengths
}

proc ase_port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc ase_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The RTL drives each scan output low from a tie cell. The tie goes, and the last register drives the port.
proc ase_drive_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set drivers {}
      foreach iterm [$old getITerms] {
        lappend drivers [$iterm getInst]
      }
      odb::dbNet_destroy $old
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
    }
  }
  $bterm connect $net
}
