source $::env(ASE_ROOT)/flow/common/stage.tcl

# Like ase_open, but test_mode stays at 0. Freed, it would put every register's reset under the bound that
# rst_n has as an asynchronous input, which shift mode does not ask for.
proc top_open {} {
  ase_read_libraries
  read_db $::env(ASE_IN)
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    source $::env(ASE_TECH_DIR)/route_layers.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [get_lib_cells -quiet [ase_cell_list dont_use]]
  set_dont_use [get_lib_cells sg13g2_dlygate4sd*]
  ase_read_sdc $::env(ASE_SDC)
}

# The resets are asynchronous inputs, bounded by set_max_delay without an input delay. Every other finding of
# check_setup fails the stage.
proc top_check_constraints {} {
  tee -variable findings -quiet {check_setup -verbose}
  set kept {}
  set heading ""
  foreach line [split $findings "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      if {$name ni {rst_n reg_rst_n} || ![string match "*input ports missing set_input_delay*" $heading]} {
        lappend kept "$heading: $name"
      }
    } elseif {[string trim $line] ne ""} {
      set heading $line
    }
  }
  if {[llength $kept]} {
    puts $findings
    ase_fail "check_setup is not clean: [lrange $kept 0 9]"
  }
}

# Port budgets count from the mean clock arrival, which the SDC measures when it is read. top_open reads it before
# the tree's wires have parasitics, so each stage reads it again once they do; with the budgets of the first read,
# repair left input hold misses of up to 0.46 ns that sign-off found (run top_route_repaired).
proc top_read_budgets {args} {
  ase_read_sdc $::env(ASE_SDC)
  set_propagated_clock [all_clocks]
  if {[llength $args]} {
    estimate_parasitics {*}$args
  }
}
