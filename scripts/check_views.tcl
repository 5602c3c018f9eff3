source $::env(ASE_ROOT)/flow/common/stage.tcl

# The view is written from the routed database by the same timing engine, so the two should differ only by the
# linear interpolation of the view's load tables (below 1 ps). 20 ps is well above that, and well below the
# 50 ps hold uncertainty that every path across the boundary carries.
set tolerance 0.020

proc fail {message} {
  lappend ::failures $message
}

# timing arcs of one Liberty view, {pin {{related_pin kind rise|fall} {index values}}}, and its output pins' own
# capacitance, which the next level adds to the load on the pin
proc read_view {path} {
  set arcs {}
  set capacitances {}
  set cell ""
  set pin ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      dict set arcs $pin {}
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
      dict set capacitances $pin $value
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set type ""
      set table ""
      set index {}
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^\s*index_2} $line]} {
      close $file
      error "$path: two-dimensional table under $pin $type, which the check does not read"
    } elseif {[regexp {^\s*values\s*\(} $line]} {
      if {![regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*$} $line -> numbers]} {
        close $file
        error "$path: unread values line under $pin $type: [string trim $line]"
      }
      if {[string match *transition $table]} continue
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      dict set arcs $pin [list $related $type $edge] [list $index [split [string map {" " ""} $numbers] ,]]
    }
  }
  close $file
  return [list $cell $arcs $capacitances]
}

# A table of one row is read at the load given, linearly between its points and beyond its ends, as STA does.
proc table_value {table load} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The view's worst value over its arcs of the given kinds, or "" where it has none.
proc view_value {arcs pin related types edge {load 0}} {
  set worst ""
  dict for {key table} [dict get $arcs $pin] {
    lassign $key arc_related type arc_edge
    if {$arc_related ne $related || $type ni $types || $arc_edge ne $edge} continue
    set value [table_value $table $load]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Setup and hold at an input port as write_timing_model forms them from an input delay of 0: the data delay
# from the port less the capture clock's latency plus the register's check, worst over the endpoints. A path
# under set_max_delay into a register counts too, as it does in the view.
proc input_margin {port edge clock side} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
    set bounded [expr {[$end is_path_delay] && [$end target_clk] ne "NULL"}]
    if {![$end is_check] && ![$end is_gated_clock] && !$bounded} continue
    set path [$end path]
    set data [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
    set latency [expr {[$end target_clk_delay] * 1e9}]
    set check [expr {[$end margin] * 1e9}]
    set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

# Clock to output port: the arrival at the port from the launching clock's edge at 0, latest or earliest.
proc output_delay {port edge clock side} {
  set found ""
  foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 10 -endpoint_path_count 10] {
    if {![$end is_output_delay]} continue
    set arrival [expr {[[$end path] arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  return $found
}

# Insertion delay of a clock, {rise min max fall min max}, to its sequential sinks, those inside the partitions
# included. Without -include_internal_latency the report stops at each partition's clock pin, and its earliest
# sink then depends on the order in which the pins are visited (u_part0/clk at 0.528 ns where u_part3/clk is at
# 0.485 ns in rel_1 at the fast corner).
proc insertion_delays {clock} {
  tee -variable text -quiet "report_clock_latency -clock [get_name $clock] -include_internal_latency -digits 5"
  set found {}
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      dict set found $edge [list $low $high]
      set edge ""
    }
  }
  return $found
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc compare {pin check edge view database derated} {
  if {$view eq "" && $database eq ""} {
    return
  }
  set shown {}
  foreach value [list $view $database $derated] {
    lappend shown [if {$value eq ""} {string cat -} {format %.4f $value}]
  }
  if {$view eq "" || $database eq ""} {
    set side [expr {$view eq "" ? "database" : "view"}]
    lappend ::rows [format "%-22s %-16s %-4s %9s %9s %8s %9s  only in the %s" $pin $check $edge {*}[lrange $shown 0 1] - \
      [lindex $shown 2] $side]
    fail "$pin $check $edge: only in the $side"
    return
  }
  set difference [expr {$view - $database}]
  set verdict [expr {abs($difference) > $::tolerance ? "over" : ""}]
  lappend ::rows [format "%-22s %-16s %-4s %9s %9s %8.1f %9s  %s" $pin $check $edge {*}[lrange $shown 0 1] \
    [expr {$difference * 1000}] [lindex $shown 2] $verdict]
  dict lappend ::differences $check [list [expr {abs($difference)}] "$pin $edge"]
  if {$derated ne ""} {
    dict lappend ::derate_effects [lindex $check 0] [list [expr {$derated - $view}] "$pin $edge"]
  }
  if {$verdict ne ""} {
    fail [format "%s %s %s: view %.4f ns, database %.4f ns, %+.1f ps" $pin $check $edge $view $database \
      [expr {$difference * 1000}]]
  }
}

# Every figure of the view, timed in the database: {{pin check edge} ns}
proc measure {clocks} {
  set found {}
  dict for {name clock} $clocks {
    set delays [insertion_delays $clock]
    foreach edge {rise fall} {
      if {[dict exists $delays $edge]} {
        lassign [dict get $delays $edge] low high
        dict set found [list $name "insertion min" $edge] $low
        dict set found [list $name "insertion max" $edge] $high
      }
    }
  }
  foreach port [port_names [all_inputs]] {
    if {[dict exists $clocks $port]} continue
    dict for {related clock} $clocks {
      foreach edge {rise fall} {
        dict set found [list $port "setup $related" $edge] [input_margin [get_ports $port] $edge $clock max]
        dict set found [list $port "hold $related" $edge] [input_margin [get_ports $port] $edge $clock min]
      }
    }
  }
  foreach port [port_names [all_outputs]] {
    dict for {related clock} $clocks {
      foreach edge {rise fall} {
        dict set found [list $port "clock-out $related" $edge] [output_delay [get_ports $port] $edge $clock max]
        dict set found [list $port "clock-out early $related" $edge] [output_delay [get_ports $port] $edge $clock min]
      }
    }
  }
  return $found
}

set failures {}
set rows {}
set differences {}
set derate_effects {}

# one corner a session, as the views are written
set corner $::env(ASE_VIEW_CORNER)
define_corners $corner
foreach lib $::env(ASE_[string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ASE_IN)
source $::env(ASE_TECH_DIR)/route_layers.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ASE_SPEF)

# the session's constraints are those of the views, without driving cells and with the built tree
set ::clock_tree_built 1
rename set_driving_cell ase_set_driving_cell
proc set_driving_cell {args} {}
ase_read_sdc $::env(ASE_SDC)
rename set_driving_cell {}
rename ase_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

lassign [read_view $::env(ASE_VIEW)] cell arcs capacitances
set design [[ord::get_db_block] getName]
if {$cell ne $design} {
  fail "the view describes cell '$cell', the database $design"
}

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clocks [get_full_name $source] $clock
  }
}

# every port of the database must be a pin of the view
foreach name [port_names [get_ports *]] {
  if {![dict exists $arcs $name]} {
    fail "$name: no pin in the view"
    dict set arcs $name {}
  }
}
dict for {pin pin_arcs} $arcs {
  if {[get_ports -quiet $pin] eq ""} {
    fail "$pin: pin of the view without a port in the database"
  }
  dict for {key table} $pin_arcs {
    lassign $key related type
    if {$related ne "" && ![dict exists $clocks $related]} {
      fail "$pin: arc related to $related, which is no clock of the constraints"
    }
    if {$type ni {setup_rising hold_rising recovery_rising removal_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
      fail "$pin: arc $type, which the check does not compare"
    }
  }
}

# write_timing_model leaves out the derates, and the next level applies its own to the view's delays, so the
# view is held to the database without them. The figures with them are reported, since they show what the
# view's checks can't carry.
set derated [measure $clocks]
unset_timing_derate
set nominal [measure $clocks]

dict for {key database} $nominal {
  lassign $key pin check edge
  set with_derate [dict get $derated $key]
  set related [lindex $check end]
  switch -glob $check {
    "insertion min" { set view [view_value $arcs $pin "" min_clock_tree_path $edge] }
    "insertion max" { set view [view_value $arcs $pin "" max_clock_tree_path $edge] }
    "setup *" { set view [view_value $arcs $pin $related {setup_rising recovery_rising} $edge] }
    "hold *" { set view [view_value $arcs $pin $related {hold_rising removal_rising} $edge] }
    "clock-out early *" {
      continue
    }
    "clock-out *" {
      set object [get_ports $pin]
      set load [expr {([sta::port_ext_pin_cap $object max] + [sta::port_ext_wire_cap $object max]) * 1e12}]
      if {[dict exists $capacitances $pin]} {
        set load [expr {$load + [dict get $capacitances $pin]}]
      }
      set view [view_value $arcs $pin $related rising_edge $edge $load]
      set early [dict get $nominal [list $pin "clock-out early $related" $edge]]
      if {$view ne "" && $early ne ""} {
        lappend earliest [list [expr {$view - $early}] "$pin $edge"]
      }
    }
  }
  compare $pin $check $edge $view $database $with_derate
}

set report $::env(ASE_REPORTS)/view_check_$corner.rpt
file mkdir $::env(ASE_REPORTS)
set file [open $report w]
puts $file "view $::env(ASE_VIEW)\ndatabase $::env(ASE_IN)\nparasitics $::env(ASE_SPEF)\ncorner $corner\n"
puts $file "Database figures without and with the constraints' derates. The difference is the view's less the first.\n"
puts $file [format "%-22s %-16s %-4s %9s %9s %8s %9s" pin check edge "view ns" "db ns" "diff ps" "derated"]
puts $file [join $rows \n]
close $file

puts [format "%-24s %7s %12s  %s" check compared "worst (ps)" "at"]
foreach check [lsort [dict keys $differences]] {
  set worst [lindex [lsort -real -decreasing -index 0 [dict get $differences $check]] 0]
  puts [format "%-24s %7d %12.1f  %s" $check [llength [dict get $differences $check]] [expr {[lindex $worst 0] * 1000}] \
    [lindex $worst 1]]
}
if {[info exists earliest]} {
  set worst [lindex [lsort -real -decreasing -index 0 $earliest] 0]
  puts [format "The view gives the latest clock-to-output. The earliest path to an output is at most %.1f ps sooner (%s)." \
    [expr {[lindex $worst 0] * 1000}] [lindex $worst 1]]
}
foreach check [lsort [dict keys $derate_effects]] {
  set worst [lindex [lsort -real -decreasing -index 0 [dict get $derate_effects $check]] 0]
  puts [format "With the derates, the database's %s figures exceed the view's by up to %.1f ps (%s)." $check \
    [expr {[lindex $worst 0] * 1000}] [lindex $worst 1]]
}
puts "[llength $rows] figures compared, table in $report, tolerance [expr {$tolerance * 1000}] ps"
if {[llength $rows] == 0} {
  fail "nothing compared"
}
foreach failure $failures {
  puts "miss: $failure"
}
if {[llength $failures]} {
  puts "VIEW CHECK FAIL $design $corner: [llength $failures] misses"
  exit 1
}
puts "VIEW CHECK PASS $design $corner"
