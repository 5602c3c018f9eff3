source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl

# repair runs in a session of its own after the tree, as in the partition's flow
set ::clock_tree_built 1
top_open
set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_read_budgets -placement

# useful skew
# Registers that miss setup because their leaf is clocked early, and that have time to spare on the paths they
# launch, get their leaf cluster delayed by tree buffers in front of its leaf buffer.
set tree_cells [ase_cell_list clock_tree]
set skew_master [[ord::get_db] findMaster [lindex $tree_cells 1]]
set skew_count 0
set block [ord::get_db_block]

# Registers on port paths keep the tree's arrival, since the port budgets count from the mean arrival: every
# register that an input reaches or that reaches an output. The test controls and the resets, which reach nearly
# every register, are left out. (Taken from the 5,000 worst input paths, most of them from scan_en, the search
# missed the scan_in[3] chain head, whose leaf was then delayed by 2 ns.)
set port_registers [dict create]
set data_inputs [get_ports -quiet {smp_* srf_ready reg_req reg_we reg_addr* reg_wdata* scan_in*}]
foreach pin [sta::find_fanout_pins [sta::get_port_pins_error from $data_inputs] 1 1 0 0 0 0] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach pin [sta::find_fanin_pins [sta::get_port_pins_error to [all_outputs]] 1 1 0 0 0 0] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
puts "cts_repair: [dict size $port_registers] registers on port paths"

# A second round catches the leaves that one round of buffers left short.
for {set round 0} {$round < 2} {incr round} {
  set leaves [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] {
    set capture [get_property $path_end endpoint_clock_pin]
    if {$capture eq "" || [get_name [get_property $path_end endpoint_clock]] ne "core_clk"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$capture instance]]
    if {[[$inst getMaster] isBlock] || [$inst findITerm Q] eq "NULL"} {
      continue
    }
    set leaf_net [[$inst findITerm CLK] getNet]
    dict set leaves [$leaf_net getName] [expr {min([get_property $path_end slack], [dict exists $leaves [$leaf_net getName]] ? [dict get $leaves [$leaf_net getName]] : 0.0)}]
  }
  dict for {leaf_name slack} $leaves {
    set leaf_net [$block findNet $leaf_name]
    set driver [[$leaf_net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ni $tree_cells} {
      continue
    }
    # time to spare on every path that the cluster's registers launch
    set spare 100.0
    foreach iterm [$leaf_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set register [$iterm getInst]
      if {[dict exists $port_registers [$register getName]]} {
        set spare -1.0
      }
      foreach output {Q Q_N} {
        set pin [get_pins -quiet [$register getName]/$output]
        if {$pin ne ""} {
          set spare [expr {min($spare, [get_property $pin slack_max])}]
        }
      }
    }
    set shift [expr {min(-$slack + 0.05, $spare - 0.15, 0.6)}]
    if {$shift < 0.05} {
      continue
    }
    set count [expr {int(ceil($shift / 0.1))}]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $skew_master "skew_delay_[incr skew_count]"]
      set net [odb::dbNet_create $block "skew_delay_${skew_count}_clk"]
      $net setSigType CLOCK
      set input [$driver findITerm A]
      set upper_net [$input getNet]
      $input disconnect
      [$buffer findITerm A] connect $upper_net
      [$buffer findITerm X] connect $net
      $input connect $net
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
    }
    puts [format "cts_repair: leaf %s slack %.3f ns, spare %.3f ns, %d buffers" $leaf_name $slack $spare $count]
  }
  estimate_parasitics -placement
}
detailed_placement
top_read_budgets -placement
puts "cts_repair: $skew_count buffers for useful skew"

# Clock-pin slew must stay under 150 ps at the typical corner. A leaf buffer whose sinks see more than 0.22 ns at
# the slow corner, about that at typical, is sized up once.
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [lrange $tree_cells 0 end-1]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  if {$worst > 0.22} {
    set master [[[$driver getInst] getMaster] getName]
    replace_cell [[$driver getInst] getName] [lindex $tree_cells [expr {[lsearch $tree_cells $master] + 1}]]
    incr resized
  }
}
top_read_budgets -placement
puts "cts_repair: $resized clock buffers sized up for slew"

# Every port that switches gets its own buffer, so that the block's edge sees one known load and driver.
buffer_ports -inputs -outputs

# The flow's own slew limit keeps weak gates off long wires. The SDC sets none, so sign-off is not affected.
# The SRAMs' read data are held to 40 fF in the flow against the SDC's 64 fF, because extraction read up to
# 75.6 fF where repair on estimates had left them under 50 (run top_route_repaired).
set_max_transition 0.75 [current_design]
set_max_capacitance 0.040 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
repair_design -slew_margin 20 -cap_margin 20

# setup, then hold at both corners with the hold cells alone
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_pin_swap
detailed_placement

ase_buffers_only hold
repair_timing -hold -hold_margin 0.06
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
top_check_constraints

estimate_parasitics -placement
ase_report_stage cts
ase_report_paths cts
ase_write_endpoints cts

write_verilog [string map {.odb.partial .v} $::env(ASE_OUT)]
ase_write
