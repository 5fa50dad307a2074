# Floorplan picture of sncp from a DEF: macros, each unit's cells in a colour of its own, and
# the clk_core trunk, without the signal wires and the power grid
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Units by highlight group
set units {
  0 {^u_ingress_w[./]}
  1 {^u_ingress_p[./]}
  2 {^u_(cmp|arb)[./]}
  3 {^u_sel[./]}
  4 {^u_bank[0-7][./]}
  5 {^u_(regs|cfg_port)[./]}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach {group pattern} $units {
    if {[regexp $pattern $name]} {
      gui::highlight_inst $name $group
      break
    }
  }
}

# Trunk: the nets from the root to the gates and taps, with their buffers and the gates
foreach net [$block getNets] {
  if {[regexp {^clk_(trunk|tap)} [$net getName]]} { gui::highlight_net [$net getName] 7 }
}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_trunk|clk_tap)|^u_clocks[./]u_gate_} [$inst getName]]} { gui::highlight_inst [$inst getName] 7 }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -resolution 0.25 $::env(PICTURE)
