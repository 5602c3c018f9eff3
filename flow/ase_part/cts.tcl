source $::env(ASE_ROOT)/flow/common/stage.tcl
source $::env(ASE_ROOT)/flow/ase_part/settings.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
ase_open

set block [ord::get_db_block]

# clock tree
# The Liberty's fanout limit of 8 binds clock nets too, so leaves are clusters of at most eight sinks. Leaves take
# the smallest tree buffer and the root the largest, as the clock-tree list gives them. Dummy loads are left out
# because an inverter on a clock net is no clock-tree cell.
estimate_parasitics -placement
ase_buffers_only clock_tree
set tree_cells [ase_cell_list clock_tree]
clock_tree_synthesis -buf_list [lrange $tree_cells 0 end-1] -root_buf [lindex $tree_cells end] \
  -sink_clustering_enable -sink_clustering_size $part(cts_cluster_size) \
  -sink_clustering_max_diameter $part(cts_cluster_diameter) -sink_clustering_buffer [lindex $tree_cells 0] \
  -distance_between_buffers $part(cts_buffer_distance) -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# The port budgets count from the mean clock arrival, which exists only now, so the SDC is read again.
set ::clock_tree_built 1
ase_read_sdc $::env(ASE_SDC)
ase_free_test_controls
set_propagated_clock [all_clocks]
estimate_parasitics -placement
ase_report_banks cts_banks_balanced

# The tree builder balances each bank against the registers with a private chain of delay buffers. Buffers are
# taken off the end of that chain until the bank is clocked at least the advance ahead of its read registers, which
# gives the read path time and lowers the bank's hold requirement on its data inputs.
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} {
    continue
  }
  set clock_pin [$bank findITerm A_CLK]
  while {1} {
    set bank_arrival [ase_clock_arrival [get_pins [$bank getName]/A_CLK]]
    set register_arrivals {}
    foreach pair [ase_read_registers $bank] {
      lappend register_arrivals [ase_clock_arrival [get_pins [[lindex $pair 0] getName]/CLK]]
    }
    if {[tcl::mathfunc::min {*}$register_arrivals] - $bank_arrival >= $part(bank_clock_advance)} {
      break
    }
    set leaf_net [$clock_pin getNet]
    set buffer [[$leaf_net getFirstOutput] getInst]
    if {[[$buffer getMaster] getName] ni $tree_cells || [llength [$leaf_net getITerms]] != 2} {
      ase_fail "the clock of [$bank getName] has no private buffer left to remove"
    }
    set upper_net [[[$buffer findITerm A] getNet] getName]
    set pin [$bank getName]/A_CLK
    disconnect_pin [$leaf_net getName] $pin
    delete_instance [$buffer getName]
    delete_net [$leaf_net getName]
    connect_pin $upper_net $pin
    estimate_parasitics -placement
  }
}
ase_report_banks cts_banks

ase_report_stage cts_tree
ase_write
