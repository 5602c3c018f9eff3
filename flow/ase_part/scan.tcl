source $::env(ASE_ROOT)/flow/common/stage.tcl
source $::env(ASE_ROOT)/flow/ase_part/settings.tcl
ase_open

# IHP's scan_replace crashes once the power grid exists, so the registers are swapped here, ahead of it.
scan_replace

# Every scan register takes scan_en on its enable. The scan inputs stay open until placement, where the chains
# are stitched by location.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set registers 0
set plain {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [ase_cell_list clock_gate]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  $enable connect $scan_enable
  incr registers
}
if {[llength $plain]} {
  ase_fail "registers without a scan equivalent: [lrange $plain 0 9]"
}

ase_report scan [list "scan registers $registers"]

ase_write
