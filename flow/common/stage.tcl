source $::env(ASE_TECH_DIR)/settings.tcl

proc ase_fail {message} {
  puts stderr "\[ERROR ASE\] $message"
  exit 1
}

proc ase_cell_list {name} {
  set cells {}
  set file [open $::env(ASE_ROOT)/flow/common/$name.list]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lappend cells [lindex [split [string trim $line]] 0]
  }
  close $file
  return $cells
}

proc ase_read_libraries {} {
  define_corners slow fast
  foreach lib $::env(ASE_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(ASE_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Reads the SDC and stops on any name that matches nothing, since OpenSTA only warns and drops the constraint.
proc ase_read_sdc {sdc} {
  tee -variable messages -quiet "read_sdc $sdc"
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) STA-} $messages]} {
    ase_fail "$sdc does not read cleanly"
  }
}

# Scan registers take their shift path from scan_en, which the mode SDCs hold constant. The flow leaves both
# test controls free so that the shift paths are timed and repaired at the functional period too.
proc ase_free_test_controls {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

proc ase_open {} {
  ase_read_libraries
  read_db $::env(ASE_IN)
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    source $::env(ASE_TECH_DIR)/route_layers.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # delay cells serve hold repair only, so synthesis and setup repair never see them
  set_dont_use [get_lib_cells -quiet [ase_cell_list dont_use]]
  set_dont_use [get_lib_cells sg13g2_dlygate4sd*]

  ase_read_sdc $::env(ASE_SDC)
  ase_free_test_controls
}

proc ase_write {} {
  write_db $::env(ASE_OUT)
}

proc ase_report {name lines} {
  file mkdir $::env(ASE_REPORTS)
  set file [open $::env(ASE_REPORTS)/$name.rpt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# Fails on an unconstrained endpoint, an input without a delay or any other finding of check_setup.
proc ase_check_constraints {} {
  tee -variable findings -quiet {check_setup -verbose}
  if {[string trim $findings] ne ""} {
    puts $findings
    ase_fail "check_setup is not clean"
  }
}

# registers whose data input a macro output drives directly
proc ase_read_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend registers [list [$load getInst] $iterm]
      }
    }
  }
  return $registers
}

proc ase_microns {value} {
  return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}

proc ase_dbu {microns} {
  return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}
