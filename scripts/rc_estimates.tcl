# Wire capacitance and endpoint slack of the top under each estimate, for the RC correlation record
# (runs/rc_short_nets.rst). Two sessions, by ASE_RC_MODE:
#   global_route  ASE_IN is 5_global_route.odb. Each signal net's wire capacitance from the global-route estimate
#                 with the level's table, and again with Metal2's capacitance set to zero (which gives the share
#                 that the estimate puts on Metal2); then the 1,000 worst endpoints a path group under the placement
#                 estimate of the same database.
#   routed        ASE_IN is 6_route.odb, the routed top before its ECO, with its extraction (ASE_SPEF_SLOW and
#                 ASE_SPEF_FAST). Each signal net's extracted wire capacitance, and the worst endpoints.
# Writes rc_estimates_<mode>_nets.txt (net, pins, guide length in um, capacitances in fF at the slow corner) and
# rc_estimates_<mode>_endpoints.txt to ASE_REPORTS.
source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
set ::clock_tree_built 1
top_open
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set scene [sta::find_scene slow]
set mode $::env(ASE_RC_MODE)

proc net_records {} {
  set records {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    set length 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {$length + [ase_microns [expr {max([$box dx], [$box dy])}]]}]
    }
    lappend records [list [$net getName] $sta_net [llength [$net getITerms]] $length]
  }
  return $records
}
proc capacitance {sta_net} {
  return [format %.3f [expr {1e15 * [$sta_net wire_capacitance $::scene max]}]]
}

set records [net_records]
set file [open $::env(ASE_REPORTS)/rc_estimates_${mode}_nets.txt w]
if {$mode eq "global_route"} {
  source $::env(ASE_TECH_DIR)/route_adjust.tcl
  source $::env(ASE_ROOT)/flow/ase_top/layer_rc.tcl
  estimate_parasitics -global_routing
  set estimates {}
  foreach record $records {
    lappend estimates [capacitance [lindex $record 1]]
  }
  set_layer_rc -layer Metal2 -capacitance 1e-12
  estimate_parasitics -global_routing
  foreach record $records estimate $estimates {
    lassign $record name sta_net pins length
    puts $file "$name $pins [format %.1f $length] $estimate [capacitance $sta_net]"
  }
  close $file
  source $::env(ASE_ROOT)/flow/ase_top/layer_rc.tcl
  top_read_budgets -placement
} elseif {$mode eq "routed"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ASE_SPEF_[string toupper $corner])
  }
  # the port budgets count from the mean clock arrival, so they are read once the wires have parasitics
  top_read_budgets
  foreach record $records {
    lassign $record name sta_net pins length
    puts $file "$name $pins [format %.1f $length] [capacitance $sta_net]"
  }
  close $file
} else {
  ase_fail "ASE_RC_MODE is $mode, not global_route or routed"
}
ase_write_endpoints rc_estimates_$mode
