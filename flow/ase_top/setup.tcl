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
  # The platform's clock wire (2.49 ohm and 0.145 fF a um) put the tree stage's clock arrivals of build rel_9 up to
  # 0.44 ns off its extraction, early on the register trunk along the spine and late on the compact gated trunk, so
  # the north band was balanced 0.3 ns early and missed the port skew. Extraction gives about 0.44 ohm and 0.21 fF
  # a um on Metal4 and Metal5 (layer_rc.tcl); with those values the port registers' offsets from the mean on the
  # same database read within 0.16 ns of extraction, against 0.36 ns.
  set_wire_rc -clock -resistance 4.39E-04 -capacitance 2.08E-04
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

# Hold buffers keep a cell from hold.list. Electrical repair sizes some of them up to drive their wires (build
# rel_3: four, to sg13g2_buf_4, at global route and in the ECO), so repair is bracketed: the masters are taken
# before it, and each hold buffer that it sized up goes back to its cell and drives a buffer of the size that repair
# chose, which takes over its loads.
proc top_hold_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}
proc top_restore_hold_cells {masters} {
  set hold_cells [ase_cell_list hold]
  set block [ord::get_db_block]
  set restored 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] in $hold_cells} {
      continue
    }
    set sized [[$inst getMaster] getName]
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getBTerms]]} {
      ase_fail "hold buffer $name, sized up to $sized, drives a port"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    replace_cell $name $master
    while {[$block findInst hold_drive_[incr ::top_hold_drives]] ne "NULL"} {}
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $sized -load_pins $loads -location [list [ase_microns $x] [ase_microns $y]] \
      -buffer_name hold_drive_$::top_hold_drives -net_name hold_drive_net_$::top_hold_drives
    incr restored
  }
  puts "hold cells: $restored that repair sized up are restored, each with a buffer for its loads"
}
set ::top_hold_drives 0

# A buffer in front of SRAM inputs whose net's pins span more than 300 um becomes at least sg13g2_buf_8, and
# sg13g2_buf_16 beyond 600 um. Nets named in skip (a dict by net name) and clock nets are left alone. Returns the
# number of buffers sized up.
proc top_size_sram_drivers {stage skip} {
  set block [ord::get_db_block]
  set sized 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driver [[$net getFirstOutput] getInst]
      if {[dict exists $skip [$net getName]] || [$net getSigType] eq "CLOCK" ||
          ![regexp {^sg13g2_buf_(1|2|4|8)$} [[$driver getMaster] getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach pin [$net getITerms] {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span [ase_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      set size [expr {$span > 600 ? 16 : ($span > 300 ? 8 : 0)}]
      if {$size && [string range [[$driver getMaster] getName] 11 end] < $size} {
        replace_cell [$driver getName] sg13g2_buf_$size
        incr sized
        puts [format "%s: %s drives SRAM inputs over %.0f um, now sg13g2_buf_%d" $stage [$driver getName] $span $size]
      }
    }
  }
  return $sized
}
