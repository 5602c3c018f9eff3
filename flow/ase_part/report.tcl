proc ase_buffers_only {list} {
  set_dont_use [get_lib_cells {sg13g2_buf_* sg13g2_dlygate4sd*}]
  unset_dont_use [get_lib_cells [ase_cell_list $list]]
}

proc ase_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + [ase_microns [$master getWidth]] * [ase_microns [$master getHeight]]}]
  }
  return $area
}

proc ase_report_stage {name {extra {}}} {
  set lines [list \
    "setup_slack_ns [format %.3f [sta::worst_slack -corner slow -max]]" \
    "setup_tns_ns [format %.3f [sta::total_negative_slack -corner slow -max]]" \
    "hold_slack_slow_ns [format %.3f [sta::worst_slack -corner slow -min]]" \
    "hold_slack_fast_ns [format %.3f [sta::worst_slack -corner fast -min]]" \
    "cell_area_um2 [format %.0f [ase_cell_area]]" \
    "instances [llength [[ord::get_db_block] getInsts]]"]
  ase_report $name [concat $lines $extra]
}

proc ase_report_paths {name} {
  set file $::env(ASE_REPORTS)/${name}_paths.rpt
  tee -file $file -quiet {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 3}
  tee -file $file -append -quiet {report_checks -path_delay min -corner slow -group_path_count 5 -digits 3}
  tee -file $file -append -quiet {report_checks -path_delay min -corner fast -group_path_count 10 -digits 3}
  tee -file $file -append -quiet {report_clock_skew -setup}
}

# Clock arrival at each bank against its read registers, slow corner. A bank must be clocked no later than the
# registers that capture its read.
proc ase_report_banks {name} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bank_pin [get_pins [$inst getName]/A_CLK]
    set bank_arrival [ase_clock_arrival $bank_pin]
    set register_arrivals {}
    foreach pair [ase_read_registers $inst] {
      lappend register_arrivals [ase_clock_arrival [get_pins [[lindex $pair 0] getName]/CLK]]
    }
    set earliest [tcl::mathfunc::min {*}$register_arrivals]
    set latest [tcl::mathfunc::max {*}$register_arrivals]
    lappend lines [format "%s clock %.3f ns, read registers %.3f to %.3f ns, advance %.3f ns" \
      [$inst getName] $bank_arrival $earliest $latest [expr {$earliest - $bank_arrival}]]
  }
  ase_report $name $lines
  return $lines
}

# latest rising arrival at a clock pin, slow corner
proc ase_clock_arrival {pin} {
  sta::worst_slack -max
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq "slow"} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    ase_fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# setup slack of the worst endpoints at the slow corner, for the comparison with extracted timing
proc ase_write_endpoints {name {count 1000}} {
  set file [open $::env(ASE_REPORTS)/${name}_endpoints.txt w]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $file "[get_full_name [get_property $path_end endpoint]] [format %.4f [get_property $path_end slack]]"
  }
  close $file
}

# wire capacitance in fF of every signal net with more than 100 um of route guides, and the guides' length a layer
proc ase_write_net_caps {name {min_length 100.0}} {
  set file [open $::env(ASE_REPORTS)/${name}_net_caps.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set lengths {}
    set total 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [ase_microns [expr {max([$box dx], [$box dy])}]]
      set layer [[$guide getLayer] getName]
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
      set total [expr {$total + $length}]
    }
    if {$total < $min_length} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    set capacitance [expr {1e15 * [$sta_net wire_capacitance [sta::find_scene slow] max]}]
    puts $file "[$net getName] [format %.3f $capacitance] $lengths"
  }
  close $file
}
