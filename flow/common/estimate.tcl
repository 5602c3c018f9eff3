# The merged wire estimate at global route (scripts/merge_parasitics.py): each signal or clock net under 100 um of
# route guides takes its placement estimate (a Steiner tree with the platform's wire RC), every other net the
# global-route estimate with the level's layer table, which must be loaded. The global-route estimate joins each
# pin to the centre of its gcell, so short nets read 1.3 to 2 times their extraction there
# (runs/top_rc_correlation.rst). Clock nets kept the global-route estimate up to build rel_17: the top's clock
# nets over 5 fF then read from 16% under to 49% over their extraction (5th and 95th percentiles, run t18; 13%
# under to 47% over when merged), and one endpoint whose launch and capture clocks ran through such nets read
# +0.280 ns against sign-off. Both estimates are written as SPEF under ASE_ESTIMATES, merged a corner at a time,
# and read back for both corners.
# The level's wire_caps.txt (scripts/wire_caps.py) scales the short nets' placement estimate to their extraction
# and, where it has layer lines, each long net's estimate by a capacitance a um that follows the global router's
# use of the gcells that the net crosses; the guides of every signal and clock net go to guides.txt for it, and
# each gcell's capacity and usage on Metal2 to Metal5 to gcells.txt.
proc ase_write_guides {path gcells_path} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    ase_fail "the database has no gcell grid"
  }
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  if {[llength $columns] < 2 || [llength $rows] < 2} {
    ase_fail "the gcell grid has fewer than two columns or rows"
  }
  set file [open $path w]
  puts $file "# dbu [$block getDbUnitsPerMicron] pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]\
    x0 [lindex $columns 0] y0 [lindex $rows 0]"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $file "$name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $file
  set file [open $gcells_path w]
  set tech [[ord::get_db] getTech]
  set last_column [expr {[llength $columns] - 1}]
  set last_row [expr {[llength $rows] - 1}]
  puts $file "# columns [llength $columns] rows [llength $rows]"
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    for {set column 0} {$column <= $last_column} {incr column} {
      for {set row 0} {$row <= $last_row} {incr row} {
        puts $file "$name $column $row [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]"
      }
    }
  }
  close $file
}
proc ase_merged_estimate {level_dir {threshold 100.0}} {
  set folder $::env(ASE_ESTIMATES)
  file mkdir $folder
  file delete $folder/guides.txt $folder/gcells.txt
  foreach estimate {placement global_route merged} {
    foreach corner {slow fast} {
      file delete $folder/${estimate}_$corner.spef
    }
  }
  set file [open $folder/guide_lengths.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    if {$length > 0} {
      puts $file "[$net getName] [format %.2f [ase_microns $length]]"
    }
  }
  close $file
  ase_write_guides $folder/guides.txt $folder/gcells.txt
  estimate_parasitics -placement -spef_file $folder/placement.spef
  estimate_parasitics -global_routing -spef_file $folder/global_route.spef
  foreach corner {slow fast} {
    foreach estimate {placement global_route} {
      if {![file exists $folder/${estimate}_$corner.spef]} {
        ase_fail "estimate_parasitics wrote no $folder/${estimate}_$corner.spef"
      }
    }
    if {[catch {exec python3 $::env(ASE_ROOT)/scripts/merge_parasitics.py \
                  --lengths $folder/guide_lengths.txt --threshold $threshold \
                  --placement $folder/placement_$corner.spef --global-route $folder/global_route_$corner.spef \
                  --wire-caps $level_dir/wire_caps.txt --guides $folder/guides.txt --gcells $folder/gcells.txt \
                  --layer-rc $level_dir/layer_rc.tcl \
                  --out $folder/merged_$corner.spef} output]} {
      ase_fail "merge_parasitics.py, $corner corner: $output"
    }
    puts $output
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $folder/merged_$corner.spef
  }
}
