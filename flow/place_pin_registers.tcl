# Pin registers of sncp beside their pins, ahead of global placement
#
# The placer pulled most of the protect stream's pin registers across the bank band towards
# their loads, which left 180 um of wire from the pin. Each pin register is put here at the
# row of its pin, just inside the core edge, and held while the rest is placed around it.
# place_resize_pre.tcl releases them, so that detailed placement legalizes them.
source flow/pin_registers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h [expr {[$site getHeight] / double($dbu)}]

# Clear of the taps and end caps at the row ends
set inset 2.0
set taken {}
set count 0
set placed {}
foreach {port inst} [sncp_pin_registers $block] {
  # Synthesis merges the registers of pins that carry the same value, such as address
  # bits that no register reads, so one register can stand for several pins.
  if {[dict exists $placed [$inst getName]]} continue
  dict set placed [$inst getName] 1
  lassign [sncp_pin_centre [$block findBTerm $port]] pin_x pin_y
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$pin_x <= $core_x0} {
    set x [expr {$core_x0 + $inset}]
    set y $pin_y
    set step $width
  } elseif {$pin_x >= $core_x1} {
    set x [expr {$core_x1 - $inset - $width}]
    set y $pin_y
    set step [expr {-$width}]
  } else {
    set x $pin_x
    set y [expr {$pin_y <= $core_y0 ? $core_y0 + $inset : $core_y1 - $inset}]
    set step 0.0
  }
  set row [expr {int(round(($y - $core_y0) / $row_h))}]
  # Registers of neighbouring pins that land on one row stand side by side, or in the next
  # rows on the north and south edges.
  while {[dict exists $taken $row,[expr {round($x / $site_w)}]]} {
    if {$step == 0.0} {
      incr row [expr {$pin_y <= $core_y0 ? 1 : -1}]
    } else {
      set x [expr {$x + $step}]
    }
  }
  dict set taken $row,[expr {round($x / $site_w)}] 1
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_w) * $site_w}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_y0 + $row * $row_h) * $dbu)}]
  $inst setPlacementStatus FIRM
  incr count
}
puts "sncp pins: $count pin registers placed beside their pins"

# clk_cfg root mux
# Its flops stand in the south band under the register port, but the placer drew the mux to
# the north edge beside scan_clk. The clk_cfg tree then came 130 ps before the clk_core tree
# in shift at FF, and every path from the register port into the core took that much hold
# padding. Beside the clk_cfg pin, scan_clk reaches it over the core's height, as late as
# the trunk reaches the clk_core flops.
set mux [sncp_cfg_root_mux $block]
lassign [sncp_pin_centre [$block findBTerm clk_cfg]] pin_x pin_y
set x [expr {$core_x0 + round(($pin_x + 2.0 - $core_x0) / $site_w) * $site_w}]
$mux setLocation [expr {round($x * $dbu)}] [expr {round(($core_y0 + 4 * $row_h) * $dbu)}]
$mux setPlacementStatus FIRM
puts "sncp pins: clk_cfg root mux [$mux getName] placed beside its pin"

# clk_core root mux
# Nothing but the clock pulls on the mux during global placement, and the placer left it in
# the south band, 260 um from its pin, which put 264 ps of wire and mux on every clock path
# at SS. It is held below its pin, beside the trunk's first stage.
set mux [sncp_root_mux $block clk_core]
lassign [sncp_pin_centre [$block findBTerm clk_core]] pin_x pin_y
set x [expr {$core_x0 + round(($pin_x - $core_x0) / $site_w) * $site_w}]
set y [expr {$core_y0 + (round(($core_y1 - $core_y0) / $row_h) - 3) * $row_h}]
$mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$mux setPlacementStatus FIRM
puts "sncp pins: clk_core root mux [$mux getName] placed below its pin"
