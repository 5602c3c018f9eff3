# registers on port paths, whose clock the port budgets count from
proc top_port_registers {} {
  set registers [dict create]
  set data_inputs [get_ports -quiet {smp_* srf_ready reg_req reg_we reg_addr* reg_wdata* scan_in*}]
  foreach pin [concat [sta::find_fanout_pins [sta::get_port_pins_error from $data_inputs] 1 1 0 0 0 0] \
                 [sta::find_fanin_pins [sta::get_port_pins_error to [all_outputs]] 1 1 0 0 0 0]] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return $registers
}

# A register whose data comes from logic on the far side of a bank row moves beside that logic, where the paths
# from its output keep room for the crossing. In build rel_2t the placer put the envelope's multiplier north of
# image bank 0 and its product registers south of it, and the last net of the multiplier detoured round the bank
# (0.31 pF, -0.64 ns extracted), which no sizing repairs. The register takes the nearest leaf of its own clock
# branch, so the tree's sinks stay within the fanout limit of eight.
proc top_logic_driver {iterm} {
  for {set step 0} {$step < 10} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

proc top_clock_branch {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc top_relocate_registers {stage skip_name port_registers} {
  upvar $skip_name skip
  set leaf_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Q] ne "NULL"} {
        incr registers
      }
    }
    if {$registers && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      lappend leaf_nets $net
    }
  }

  set relocated 0
  set branches [dict create]
  # the path ends are read first, since timing the clock arrivals below frees them
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    lappend misses [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  foreach miss $misses {
    lassign $miss pin slack
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set register [sta::sta_to_db_inst [$pin instance]]
    set logic [top_logic_driver [$register findITerm D]]
    # registers on port paths keep their clock, which the port budgets count from
    if {$logic eq "" || [$register findITerm Q] eq "NULL" || [dict exists $skip [$register getName]] ||
        [dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    lassign [$register getLocation] register_x register_y
    lassign [$logic getLocation] logic_x logic_y
    if {abs($register_x - $logic_x) + abs($register_y - $logic_y) < [ase_dbu 150]} {
      continue
    }

    # the latest leaf of the same branch within 150 um, so the capture does not come earlier
    set clock_pin [$register findITerm CLK]
    set branch [top_clock_branch [$clock_pin getNet]]
    set name [get_full_name [$pin instance]]
    set old_arrival [ase_clock_arrival [get_pins $name/CLK]]
    set best ""
    foreach net $leaf_nets {
      if {$net eq [$clock_pin getNet] || [llength [$net getITerms]] > 8} {
        continue
      }
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $logic_x) + abs($driver_y - $logic_y) > [ase_dbu 150]} {
        continue
      }
      if {![dict exists $branches [$net getName]]} {
        dict set branches [$net getName] [top_clock_branch $net]
      }
      if {[dict get $branches [$net getName]] ne $branch} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Q] ne "NULL"} {
          set arrival [ase_clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
          if {$best eq "" || $arrival > $new_arrival} {
            set best $net
            set new_arrival $arrival
          }
          break
        }
      }
    }
    if {$best eq "" || $new_arrival < $old_arrival - 0.05} {
      continue
    }

    # the output's paths take the later clock of the new leaf and about 0.5 ns for the crossing
    set output_slack [get_property [get_pins $name/Q] slack_max]
    if {$output_slack - ($new_arrival - $old_arrival) - 0.5 < 0.3} {
      puts [format "$stage: %s kept, output slack %.3f ns, clock %+.3f ns" $name $output_slack [expr {$new_arrival - $old_arrival}]]
      continue
    }
    set old_leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    foreach removed [top_remove_empty_clock_buffers $stage $old_leaf] {
      set leaf_nets [lsearch -all -inline -exact -not $leaf_nets $removed]
    }
    $register setLocation $logic_x $logic_y
    dict set skip [$register getName] 1
    incr relocated
    puts [format "$stage: %s moved %.0f um to its logic, slack %.3f ns, output slack %.3f ns, clock %+.3f ns" $name \
      [ase_microns [expr {abs($register_x - $logic_x) + abs($register_y - $logic_y)}]] $slack \
      $output_slack [expr {$new_arrival - $old_arrival}]]
  }
  puts "$stage: $relocated registers moved beside the logic that drives them"
  return $relocated
}

# A leaf that a move leaves without loads loses its buffer, and so does each buffer above it that is left without
# loads, up to the first that still drives something or is no plain buffer (a clock gate, the root). A buffer left
# driving nothing has a pin that no route guide visits, and detailed routing stopped on it (DRT-0222, first attempt
# of run top_gr_sized_band); keeping the last register on its leaf instead (commit 63080a9) kept one whose leaf
# also clocks a clock gate, and left build rel_14's global route at -0.738 ns on it. Returns the nets removed.
proc top_remove_empty_clock_buffers {stage net} {
  set removed {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $removed
    }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    puts "$stage: clock buffer [$buffer getName] removed, left without loads"
    odb::dbInst_destroy $buffer
    lappend removed $net
    odb::dbNet_destroy $net
    set net $upper
  }
  return $removed
}
