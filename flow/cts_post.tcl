# After the tree builder: SRAM clocks, constraints on the built tree, and timing repair

# SRAM clock pins
# Each takes its gate's output through one buffer beside the macro's clock pin, ahead of the
# leaf tree that now clocks the registers driving its pins, so that the macro's input hold
# comes mostly from the tree. The buffer keeps the wire to the macro off the gate's own edge.
set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach entry $::sram_clocks {
  lassign $entry pin net
  set macro [$pin getInst]
  set name clk_sram_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set buffer [odb::dbInst_create $block $sram_master ${name}_buf]
  set sram_net [odb::dbNet_create $block $name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  set pin_box [$pin getBBox]
  set macro_box [$macro getBBox]
  set x [expr {[$pin_box xMin] <= [$macro_box xMin] ? [$macro_box xMin] - 2000 - [[$buffer getMaster] getWidth] : [$macro_box xMax] + 2000}]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # A context SRAM stands about 200 um from its gate, and that wire on the gate's output slowed
  # the whole ingress tree by about 35 ps. A second buffer a quarter of the way out, clear of
  # the banks, drives it instead. Beside the gate, the SRAM's clock fell behind its registers.
  set gate_box [[[$net getFirstOutput] getInst] getBBox]
  if {abs([$gate_box xMin] - $x) + abs([$gate_box yMin] - [$pin_box yMin]) > [dbu 100]} {
    set near [odb::dbInst_create $block $sram_master ${name}_near_buf]
    set near_net [odb::dbNet_create $block ${name}_near]
    $near_net setSigType CLOCK
    [$near findITerm A] connect $net
    [$near findITerm Y] connect $near_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $near_net
    set near_x [um [expr {0.75 * [$gate_box xMin] + 0.25 * $x}]]
    set near_y [um [expr {0.75 * [$gate_box yMin] + 0.25 * [$pin_box yMin]}]]
    lassign [clear_of_macros $near_x $near_y] near_x near_y
    $near setLocation [dbu $near_x] [dbu $near_y]
    $near setPlacementStatus PLACED
  }
}
global_connect

# The port budgets count from the mean register clock arrival, which the SDC reads from the
# tree once it is built.
set ::clock_tree_built 1
source $::env(SNCP_SDC)
set_propagated_clock [all_clocks]
source flow/clock_rc.tcl
estimate_parasitics -placement

# Repair on the built tree, setup first, then hold at both corners
# The tree's buffers and nets stay as built, so that repair works on the data paths alone
# and spends no skew on them.
set tree_cells [lmap inst [$block getInsts] { if {![string match clkbuf_* [$inst getName]]} continue; $inst getName }]
set_dont_touch $tree_cells
set_dont_touch [lmap name $tree_cells { [[[$block findInst $name] findITerm Y] getNet] getName }]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
