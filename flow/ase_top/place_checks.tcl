set failures {}
set block [ord::get_db_block]

# constraints: every endpoint timed, every port on a timed path, every exception on a path
top_check_constraints
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  # clocks, test_mode, which the flow holds at 0, supplies, and inputs that drive nothing
  if {$name in {clk reg_clk test_mode} || [[$block findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[get_property $port direction] eq "output"} {
    set paths [find_timing_paths -to $port -path_delay max]
  } else {
    set paths [find_timing_paths -from $port -path_delay max]
  }
  if {![llength $paths]} {
    lappend failures "port $name is on no timed path"
  }
}
foreach {from_to description} {
  {-from [get_ports rst_n]} "rst_n bound"
  {-from [get_ports reg_rst_n]} "reg_rst_n bound"
  {-from [get_clocks reg_clk] -to [get_clocks core_clk]} "register port crossing into the core"
  {-from [get_clocks core_clk] -to [get_clocks reg_clk]} "register port crossing out of the core"
} {
  if {[llength [eval find_timing_paths $from_to -path_delay max]] == 0} {
    lappend failures "the $description matches no path"
  }
}

# macros: inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# supplies: every supply pin on its net, and the grid whole
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}
