source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
top_open
source $::env(ASE_TECH_DIR)/route_adjust.tcl

set block [ord::get_db_block]
set reports $::env(ASE_REPORTS)
file mkdir $reports

# global placement
# The band is a third full on average. At a target density of 0.70 its centre packed to over 70% in 100 um
# tiles, and global routing had not removed the overflow after 35 extra rounds.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# scan chains follow the placement
source $::env(ASE_ROOT)/flow/ase_top/scan.tcl
global_connect

# repair at the slow corner
# The smallest buffers are kept out of electrical repair. On the reset and scan_en nets of several thousand
# loads they formed chains of up to ten stages at 0.4 to 0.9 ns each.
estimate_parasitics -placement
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Legalizing the repaired cells has cost from 0.5 to 2 ns of setup, so setup is repaired again from each legal
# placement, the last round by sizing only so that legalization moves little.
foreach sequence {{} {} {unbuffer sizeup swap}} {
  estimate_parasitics -placement
  if {$sequence eq ""} {
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap -max_passes 100
  } else {
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap -max_passes 100 -sequence [join $sequence ,]
  }
  detailed_placement
  estimate_parasitics -placement
  puts "place: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns after legalization"
}
optimize_mirroring
check_placement -verbose

# timing
estimate_parasitics -placement
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.rpt

# worst endpoints with their start and logic depth
set worst [open $reports/place_worst_endpoints.rpt w]
puts $worst "slack_ns levels startpoint endpoint"
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
  set levels 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  puts $worst [format "%.3f %d %s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/place_hold_paths.rpt
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
ase_write_endpoints place
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts "place: worst setup slack [format %.3f $setup_slack] ns, total [format %.3f $setup_tns] ns, worst hold slack [format %.3f $hold_slack] ns"

# The placement guard band is -0.42 ns of setup at the slow corner. A miss is reported for the pending list but
# does not stop the flow, since later stages start from this database. Hold is repaired after the tree.
set band [open $reports/place_slack.rpt w]
puts $band [format "setup_slack_ns %.3f\nsetup_tns_ns %.3f\nhold_slack_ns %.3f\nband_ns -0.42" $setup_slack $setup_tns $hold_slack]
puts $band [expr {$setup_slack < -0.42 ? "verdict MISS" : "verdict MET"}]
close $band
if {$setup_slack < -0.42} {
  puts "place: MISS worst setup slack [format %.3f $setup_slack] ns is below the placement band of -0.42 ns"
}

source $::env(ASE_ROOT)/flow/ase_top/place_checks.tcl

if {[llength $failures]} {
  write_db $::env(ASE_OUT).failed
  foreach failure $failures {
    puts "place: FAIL $failure"
  }
  ase_fail "placement checks failed"
}
set stem [regsub {\.odb(\.partial)?$} $::env(ASE_OUT) ""]
write_def $stem.def
write_verilog $stem.v
ase_write
puts "place: all placement checks pass"
