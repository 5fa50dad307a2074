# Outline and macro placement of sncp
set block [ord::get_db_block]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# Macros by master and by instance name
set banks {}
set contexts {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq "fakeram7_256x256"} {
    if {![regexp {(?:^|[./])u_bank([0-7])[./]} $name -> index]} { error "bank macro $name lies in no u_bankN" }
    dict set banks $index $inst
  } elseif {[$master getName] eq "ram_1r1w_128x64"} {
    if {![regexp {(?:^|[./])u_(?:ingress|ctx)_([wp])[./]} $name -> side]} { error "context macro $name lies in no ingress unit" }
    dict set contexts $side $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {[dict size $banks] != 8 || [dict size $contexts] != 2} {
  error "found [dict size $banks] banks and [dict size $contexts] context SRAMs, expected 8 and 2"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_w [um [$bank_master getWidth]]
set bank_h [um [$bank_master getHeight]]
set context_master [[dict get $contexts w] getMaster]
set context_w [um [$context_master getWidth]]
set context_h [um [$context_master getHeight]]
set macro_area [expr {8 * $bank_w * $bank_h + 2 * $context_w * $context_h}]

# Outline
# The flow has made the frozen outline from DIE_AREA and CORE_AREA. Its x steps are whole
# sites and M5 tracks (0.432 um), its y steps whole rows and M4 tracks (2.16 um), so that
# rows, tracks and macro pins line up from the die's corner.
set x_grid 0.432
set y_grid 2.16
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set die [$block getDieArea]
puts [format "sncp outline: cells %.0f um2, macros %.0f um2 (%.1f%% of the core), core %.3f x %.3f um (%.2f:1), die %.3f x %.3f um" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}] $core_w $core_h \
  [expr {$core_h / $core_w}] [um [$die dx]] [um [$die dy]]]

# Bank columns
# From west to east the columns are MY, R0, MY, R0, so columns 1 and 2 face channel A and
# columns 3 and 4 face channel B with their pins. Columns 2 and 3 stand back to back, and a
# strip on the east side takes the read return and the east port registers. The two channels
# share what width is left.
# Macros that abut leave their blockages a few nm apart, which breaks the spacing rules on
# M1 to M4, and hem in the pins at their corners. Back-to-back columns stand two sites
# apart and the two rows one M4 pitch group apart.
set east_strip 20.0
set column_gap [expr {2 * $x_grid}]
set row_gap $y_grid
set channel [expr {($core_w - 4 * $bank_w - $east_strip - $column_gap) / 2}]
if {$channel < 20.0} { error [format "pin channels of %.1f um are too narrow for the bank controllers" $channel] }
set column_x [list $core_x \
  [expr {$core_x + $bank_w + $channel}] \
  [expr {$core_x + 2 * $bank_w + $channel + $column_gap}] \
  [expr {$core_x + 3 * $bank_w + 2 * $channel + $column_gap}]]
set column_orient {MY R0 MY R0}
set band_h [expr {2 * $bank_h + $row_gap}]
set band_y [snap_down [expr {$core_y + ($core_h - $band_h) / 2}] $y_grid]
puts [format "sncp banks: channels %.2f um, east strip %.2f um, band %.2f to %.2f um" \
  $channel [expr {$core_x + $core_w - [lindex $column_x 3] - $bank_w}] $band_y [expr {$band_y + $band_h}]]

# Bank b stands in column b / 2, in the north row if b is even. Every macro keeps a halo of
# 1 um, as wide as the rows' own keep-out, so that no cell touches its pins.
set halo 1.0
proc place_fixed {inst x y orient halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set grow [expr {round($halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $grow $grow $grow $grow
}
dict for {index inst} $banks {
  set column [expr {$index / 2}]
  set row [expr {$index % 2 == 0 ? 1 : 0}]
  set x [lindex $column_x $column]
  # A mirrored bank keeps its pins on M5 tracks when its right edge, less the pin, is on one.
  if {[lindex $column_orient $column] eq "MY"} {
    set x [expr {[snap_up [expr {$x + $bank_w - 0.024}] 0.048] - $bank_w + 0.024}]
  } else {
    set x [snap_up $x 0.048]
  }
  place_fixed $inst $x [expr {$band_y + $row * ($bank_h + $row_gap)}] [lindex $column_orient $column] $halo
}

# Context SRAMs
# Each stands in the west end of its band, pins facing west towards its ingress unit, with a
# strip as wide as a bank channel between it and the west edge for the port registers.
set north_y [expr {$band_y + $band_h}]
set north_h [expr {$core_y + $core_h - $north_y}]
set south_h [expr {$band_y - $core_y}]
set context_x [snap_up [expr {$core_x + $channel}] 0.048]
place_fixed [dict get $contexts w] $context_x [snap_down [expr {$north_y + ($north_h - $context_h) / 2}] 0.048] R0 $halo
place_fixed [dict get $contexts p] $context_x [snap_down [expr {$core_y + ($south_h - $context_h) / 2}] 0.048] R0 $halo

foreach inst [concat [dict values $banks] [dict values $contexts]] {
  set box [$inst getBBox]
  puts [format "  %-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Keep-outs
# The channels carry about 2,000 bank pins each on M4, so the placer may fill them to 60%
# at most and leaves room for the hold buffers of the macro inputs.
foreach column {0 2} {
  set x0 [expr {[lindex $column_x $column] + $bank_w + $halo}]
  set x1 [expr {[lindex $column_x [expr {$column + 1}]] - $halo}]
  create_blockage -region [list $x0 $band_y $x1 [expr {$band_y + $band_h}]] -max_density 60
}
