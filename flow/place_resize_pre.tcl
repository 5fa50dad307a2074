# Placement repair of sncp: ahead of repair_design

# The partial keep-outs over the bank pin channels hold their density during global placement.
# The legality check counts the channels' own taps and end caps as cells under them, so they
# go once the cells have their places.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# The functional SDC holds scan_en at 0, so the timer sees no slew on it and repair_design
# would leave its 22,000 scan-enable pins on one net from the port. Freed for this step
# alone, the net gets a buffer tree like any other.
unset_case_analysis [get_ports scan_en]

# The pin registers and both root muxes were held in place through global placement.
# Detailed placement may now move them to legal sites.
source flow/pin_registers.tcl
foreach {port inst} [sncp_pin_registers [ord::get_db_block]] { $inst setPlacementStatus PLACED }
[sncp_cfg_root_mux [ord::get_db_block]] setPlacementStatus PLACED
[sncp_root_mux [ord::get_db_block] clk_core] setPlacementStatus PLACED

# The unit areas hold for global placement alone. Repair and legalization may use the gaps.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}
