source $::env(ASE_ROOT)/flow/common/stage.tcl

# One corner a session. With several loaded, the fast view would take the slow clock-to-output and hide hold
# misses at the next level.
set corner $::env(ASE_VIEW_CORNER)
define_corners $corner
foreach lib $::env(ASE_[string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ASE_IN)
source $::env(ASE_TECH_DIR)/route_layers.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts an input's driving cell into every arc, so the views are written without one
set ::clock_tree_built 1
rename set_driving_cell ase_set_driving_cell
proc set_driving_cell {args} {}
ase_read_sdc $::env(ASE_SDC)
rename set_driving_cell {}
rename ase_set_driving_cell set_driving_cell

# The parasitics are read after the SDC, since a load set after them is timed wrongly until they are read again,
# which made every clock-to-output of the views 60 to 73 ps late. The views take no port budget.
read_spef $::env(ASE_SPEF)

# the built tree, so the arcs carry the top's clock latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ASE_VIEWS)
set view $::env(ASE_VIEWS)/ase_top_$corner.lib
write_timing_model -library_name ase_top_$corner $view

# write_timing_model finds the earliest and latest sink of a clock with the partitions' own insertion delay, but
# writes only the delay to the partition's clock pin (0.485 ns for 1.105 ns at the fast corner of build rel_1). The
# clock tree paths are written again from the latency report, which counts the partitions' trees.
proc insertion_delays {clock} {
  tee -variable text -quiet "report_clock_latency -clock [get_name $clock] -include_internal_latency -digits 5"
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set edges "$from $to"
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      dict set found $edges min $low
      dict set found $edges max $high
    }
  }
  return $found
}

# The report runs after write_timing_model, since a report ahead of it moved some clock-to-output arcs of the
# fast view by up to 30 ps. It is taken without the derates, which write_timing_model leaves out too.
unset_timing_derate
set insertion {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set insertion [get_full_name $source] [insertion_delays $clock]
  }
}

set file [open $view]
set lines [split [read -nonewline $file] \n]
close $file
set pin ""
set sense ""
set side ""
set replaced 0
set rewritten {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set side ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set side ""
  } elseif {[regexp {^\s*timing_sense : (positive|negative)_unate;} $line -> sense]} {
  } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> side]} {
  } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> to]} {
    set from $to
    if {$sense eq "negative"} {
      set from [expr {$to eq "rise" ? "fall" : "rise"}]
    }
    set edges "$from $to"
  } elseif {$side ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
    if {![dict exists $insertion $pin $edges $side]} {
      ase_fail "$view: no $side insertion delay of $pin from $edges in the latency report"
    }
    set line "$head[dict get $insertion $pin $edges $side]$tail"
    incr replaced
  }
  lappend rewritten $line
}
if {$replaced == 0} {
  ase_fail "$view: no clock tree path to rewrite"
}
set file [open $view w]
puts $file [join $rewritten \n]
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ASE_VIEWS)/ase_top.lef
}
