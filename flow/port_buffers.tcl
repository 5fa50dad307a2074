# Buffers beside the input pins of sncp
#
# The placer's port buffering leaves out the clock inputs, and the scan chains are stitched
# after it, so some inputs still meet logic straight from the pin. Each such input gets a
# buffer beside its pin. The clock pins take a strong one, since their wires run to the
# root muxes across the core.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {!$direct} continue
  set name [$bterm getName]
  set cell [expr {$name in {clk_core clk_cfg scan_clk} ? "BUFx12f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_R"}]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $name]] -location [list $x $y] \
    -buffer_name port_buf -net_name port_net
  puts "sncp ports: $name buffered with $cell"
}

# Repair would take them out again as needless on some paths, so they are held.
foreach inst [$block getInsts] {
  if {[string match port_buf* [$inst getName]]} { $inst setDoNotTouch 1 }
}
