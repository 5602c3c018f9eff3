set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures {}
set notes {}
set figures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL: $reason"
}

proc figure {name value} {
  lappend ::figures [list $name $value]
}

proc write_summary {} {
  set file [open $::reports/summary.txt w]
  puts $file "mode $::mode"
  puts $file "corner $::corner"
  foreach pair $::figures {
    puts $file [join $pair " "]
  }
  foreach note $::notes {
    puts $file "note $note"
  }
  foreach reason $::failures {
    puts $file "failure $reason"
  }
  close $file
}

proc finish {} {
  write_summary
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# Runs a command with its messages captured and kept in a log of the reports, so that a warning can fail the
# run. Returns the messages, with a Tcl error as the last line.
proc captured {log command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "Error: $result\n"
  }
  set file [open $::reports/$log a]
  puts -nonewline $file $text
  close $file
  return $text
}

proc warnings {text} {
  return [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $text]
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# every input must exist before the tool reads any of it
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set part_spefs $::env(FLAT_PART_SPEFS)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_SDC)]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
foreach spef $part_spefs {
  lappend inputs $spef
}

# kit cells, and the SRAM views with their pin limits fixed
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $kit_lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  set view build/common/lib/${macro}_$macro_corner.lib
  if {![file exists $view]} {
    set view $kit_lib/${macro}_$macro_corner.lib
    lappend notes "$macro read from the kit's view, since no run-time copy exists"
  }
  lappend libraries $view
}

foreach path [concat $inputs $libraries] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}
if {[llength $failures]} {
  finish
}

define_corners $corner
foreach lib $libraries {
  read_liberty -corner $corner $lib
}

# both netlists, the partition kept as one module under four instances
set text [captured link.log "read_verilog $::env(FLAT_PART_NETLIST); read_verilog $::env(FLAT_TOP_NETLIST); link_design ase_top"]
foreach line [warnings $text] {
  fail "link: $line"
}
if {[llength $failures]} {
  finish
}
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {$instance eq "" || [get_property $instance ref_name] ne "ase_part"} {
    fail "$partition is not an instance of ase_part"
  }
}
if {[llength $failures]} {
  finish
}

# The top's SPEF is read first. Read after the partitions' files, it replaces each boundary net's parasitics,
# together with the part inside the partition, instead of joining them at the partition's pin.
if {$top_spef ne ""} {
  set text [captured spef.log "read_spef $top_spef"]
  set spef_warnings [warnings $text]
  figure top_spef_warnings [llength $spef_warnings]
  foreach line [lrange $spef_warnings 0 4] {
    fail "top SPEF: $line"
  }
} else {
  lappend notes "no SPEF for the top: its wires are unannotated, so these figures are not sign-off figures"
}
if {[llength $part_spefs] == 1} {
  set part_spefs [lrepeat 4 [lindex $part_spefs 0]]
}
foreach partition $partitions spef $part_spefs {
  set text [captured spef.log "read_spef -path $partition $spef"]
  set spef_warnings [warnings $text]
  figure ${partition}_spef_warnings [llength $spef_warnings]
  if {[llength $spef_warnings]} {
    fail "$partition SPEF $spef gives [llength $spef_warnings] warnings, the first: [lindex $spef_warnings 0]"
  }
}

# Annotation. A line with one leading space is a driver, and under a partly annotated driver a line with two
# is a load that its parasitics do not reach. A driver without loads times nothing and is only counted.
# Without the top's SPEF, a net that leaves its partition lacks the top's share, which is not held against the
# partition.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $pins finish
  return $count
}

set text [captured annotation.rpt "report_parasitic_annotation -report_unannotated"]
set top_missing 0
set unloaded 0
foreach partition $partitions {
  set missing($partition) {}
}
set kind ""
set driver ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set kind [expr {$partly eq "" ? "driver" : "load"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    set owner [lindex [split $driver /] 0]
    if {$kind ne "driver"} {
      continue
    } elseif {[load_count $driver] == 0} {
      incr unloaded
    } elseif {$owner in $partitions} {
      lappend missing($owner) $driver
    } else {
      incr top_missing
    }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    set owner [lindex [split $load /] 0]
    if {$top_spef eq "" && $owner ne [lindex [split $driver /] 0]} {
      continue
    }
    if {$owner in $partitions} {
      lappend missing($owner) "$driver to $load"
    } else {
      incr top_missing
    }
  }
}
foreach partition $partitions {
  figure ${partition}_unannotated [llength $missing($partition)]
  if {[llength $missing($partition)]} {
    fail "$partition: [llength $missing($partition)] drivers or loads without parasitics, the first: [lindex $missing($partition) 0]"
  }
}
figure top_unannotated $top_missing
figure unloaded_drivers $unloaded
if {$top_spef ne "" && $top_missing} {
  fail "top: $top_missing drivers or loads without parasitics"
}

# Every path between core_clk and reg_clk is bounded by set_max_delay and has no hold check, in both modes,
# so the two clocks need no common period.
suppress_msg 1010

# Port budgets count from the mean clock arrival at the top's own registers, as in the top's sign-off, where the
# partitions are seen through their views. Flat, at_mean_arrival would take in the partitions' registers too and
# move every port's budget, so the mode's SDC is read through a copy that calls at_top_mean_arrival instead.
proc at_top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set times {}
  dict for {pin corners} $pins {
    if {[lindex [split [sta::get_full_name $pin] /] 0] in $::partitions} {
      continue
    }
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $times]} {
    error "at_top_mean_arrival: $name reaches no register of the top"
  }
  set top_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    if {[lindex [split $label /] 0] in $::partitions} {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      if {[dict exists $top_means $corner]} {
        set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
      }
    }
    lappend ranked [list $off $label $pin]
  }
  if {![llength $ranked]} {
    error "at_top_mean_arrival: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  return [list -clock $name -reference_pin $pin]
}

set source_file [open $::env(FLAT_SDC)]
set sdc_text [read $source_file]
close $source_file
set calls [regsub -all {\mat_mean_arrival\M} $sdc_text at_top_mean_arrival sdc_text]
figure sdc_mean_arrival_calls $calls
set flat_sdc $reports/[file tail $::env(FLAT_SDC)]
set flat_file [open $flat_sdc w]
puts -nonewline $flat_file $sdc_text
close $flat_file

# The mode's constraints, after the tree so that port budgets count from the built clock.
set ::clock_tree_built 1
set text [captured sdc.log "read_sdc $flat_sdc"]
set sdc_warnings [warnings $text]
figure sdc_warnings [llength $sdc_warnings]
foreach line $sdc_warnings {
  fail "read_sdc: $line"
}
if {[llength $sdc_warnings]} {
  finish
}
set_propagated_clock [all_clocks]

# The two resets are asynchronous inputs bounded by set_max_delay with no input delay, as in the top's flow.
set text [captured check_setup.rpt "check_setup -verbose"]
set heading ""
set findings 0
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    if {$name ni {rst_n reg_rst_n} || ![string match "*set_input_delay*" $heading]} {
      incr findings
      if {$findings <= 5} {
        fail "check_setup: $heading $name"
      }
    }
  } elseif {[string trim $line] ne ""} {
    set heading [string trim $line]
  }
}
figure check_setup_findings $findings

# mean arrival over every register and over the top's own, which the port budgets count from
set latencies [::clock_arrival::latencies]
foreach clock {core_clk reg_clk} {
  set means [lindex [::clock_arrival::measure $clock] 2]
  if {[dict exists $means $corner]} {
    figure ${clock}_mean_arrival_ns [ns [dict get $means $corner]]
  }
  set top_arrivals {}
  if {[dict exists $latencies $clock]} {
    dict for {pin corners} [dict get $latencies $clock] {
      if {[lindex [split [get_full_name $pin] /] 0] ni $partitions} {
        lappend top_arrivals [dict get $corners $corner]
      }
    }
    figure ${clock}_registers [dict size [dict get $latencies $clock]]
  }
  figure ${clock}_top_registers [llength $top_arrivals]
  if {[llength $top_arrivals]} {
    figure ${clock}_top_mean_arrival_ns [ns [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]]
  }
}
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock pin
  figure ${clock}_reference_pin $pin
}
figure sram_capacitance_limit_cells [llength [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]]

# slack, total negative slack and violating endpoints
foreach {kind side} {setup max hold min} {
  set worst [ns [sta::worst_slack_cmd $side]]
  set total [ns [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  figure ${kind}_wns_ns $worst
  figure ${kind}_tns_ns $total
  figure ${kind}_violations $count
  if {$count} {
    fail "$count $kind violations, worst $worst ns"
  }
}

proc write_paths {file side through} {
  set options [list -format full_clock_expanded -fields {hierarchical_pins capacitance slew fanout} -digits 3]
  sta::parse_report_path_options report_checks options full 0
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1 {*}$through]
  sta::redirect_file_begin $::reports/$file
  sta::report_path_ends [lrange $ends 0 9]
  sta::redirect_file_end
}

proc worst_end {side pins} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1 -through $pins]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

write_paths setup_paths.rpt max {}
write_paths hold_paths.rpt min {}

# A path crosses a boundary where it passes a partition's pin. The clock pin carries no data.
set boundary {}
set table [open $reports/boundary.rpt w]
puts $table [format "%-8s %-9s %-5s %9s  %s" instance direction check slack "startpoint -> endpoint"]
foreach partition $partitions {
  foreach direction {input output} {
    set pins [get_pins -filter "direction == $direction" $partition/*]
    set pins [lsearch -all -inline -not -exact $pins [get_pins $partition/clk]]
    lappend boundary {*}$pins
    foreach {kind side} {setup max hold min} {
      set worst [worst_end $side $pins]
      if {![llength $worst]} {
        puts $table [format "%-8s %-9s %-5s %9s" $partition $direction $kind none]
        continue
      }
      lassign $worst slack start end
      puts $table [format "%-8s %-9s %-5s %9s  %s -> %s" $partition $direction $kind $slack $start $end]
      figure ${partition}_${direction}_${kind}_ns $slack
    }
  }
}
close $table
foreach {kind side} {setup max hold min} {
  set worst [worst_end $side $boundary]
  if {[llength $worst]} {
    figure boundary_${kind}_wns_ns [lindex $worst 0]
  }
}
write_paths boundary_setup_paths.rpt max [list -through $boundary]
write_paths boundary_hold_paths.rpt min [list -through $boundary]

finish
