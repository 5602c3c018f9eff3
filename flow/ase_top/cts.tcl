source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
top_open

set block [ord::get_db_block]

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
# gate's own clock pin moves with them, so its enable gains the same time.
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
proc mean {values} {
  return [expr {[tcl::mathfunc::double [expr [join $values +]]] / [llength $values]}]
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
set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "cts: median register clock arrival %.3f ns" $target]
set delay_master [[ord::get_db] findMaster [lindex $tree_cells 1]]
set delay_count 0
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
puts "cts: $delay_count buffers in front of clock gates"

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
