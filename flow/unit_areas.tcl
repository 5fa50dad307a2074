# Placement areas of the units for global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Units by name
# A register or clock gate belongs to the unit that its name starts with.
set units {u_ingress_w u_ingress_p u_cmp u_arb u_sel u_regs u_bank0 u_bank1 u_bank2 u_bank3
  u_bank4 u_bank5 u_bank6 u_bank7 u_cfg_port u_clocks}
set unit_of [dict create]
set movable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend movable $inst
  if {![regexp {^(u_[a-z_0-9]+)[./]} [$inst getName] -> unit] || $unit ni $units} continue
  if {[$master isSequential] || [string match ICG* [$master getName]]} { dict set unit_of $inst $unit }
}
puts "sncp areas: [dict size $unit_of] registers and gates named by unit"

# Units by neighbours
# Every other cell takes the unit that most of its neighbours have, over nets of up to 40
# pins, round by round until no cell changes. Wider nets (resets, enables, selects) would
# pull whole units together.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 40} continue
  lappend nets [lmap iterm $iterms { $iterm getInst }]
}
set fixed_units $unit_of
for {set round 1} {$round <= 20} {incr round} {
  set votes [dict create]
  foreach insts $nets {
    set here [lmap inst $insts { if {![dict exists $unit_of $inst]} continue; dict get $unit_of $inst }]
    if {![llength $here]} continue
    foreach inst $insts {
      if {[dict exists $fixed_units $inst]} continue
      foreach unit $here { dict incr votes "$inst $unit" }
    }
  }
  set best [dict create]
  dict for {key count} $votes {
    lassign $key inst unit
    if {![dict exists $best $inst] || [lindex [dict get $best $inst] 1] < $count} { dict set best $inst [list $unit $count] }
  }
  set changed 0
  dict for {inst pick} $best {
    set unit [lindex $pick 0]
    if {![dict exists $unit_of $inst] || [dict get $unit_of $inst] ne $unit} {
      dict set unit_of $inst $unit
      incr changed
    }
  }
  puts "sncp areas: round $round, $changed cells took or changed their unit"
  if {!$changed} break
}
set loose [expr {[llength $movable] - [dict size $unit_of]}]
puts "sncp areas: [dict size $unit_of] of [llength $movable] cells in a unit, $loose in none"

# Per-ODU share of each unit
# A register array is per-ODU when it has one entry for each ODU, as the register file's ODU
# rows do. NUM_ODU is the number of those rows. A unit's logic is taken to scale with the
# share of its flops that are per-ODU.
set rows {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs[./]g_odu_row\\?\[(\d+)\\?\]} [$inst getName] -> row]} { dict set rows $row 1 }
}
set odus [dict size $rows]
if {$odus < 2} { error "found no ODU rows of the register file" }
set bits [dict create]
dict for {inst unit} $fixed_units {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ ""} [regsub {\$.*$} [$inst getName] ""]]
  if {[string match {u_regs?g_odu_row\[*} $name]} {
    set array "$unit rows"
  } else {
    set array "$unit [regsub -all {\[\d+\]} $name {[]}]"
  }
  dict incr bits $array
}
set share [dict create]
foreach unit $units {
  set per_odu 0
  set all 0
  dict for {array count} $bits {
    if {[lindex $array 0] ne $unit} continue
    incr all $count
    if {[lindex $array 1] eq "rows" || $count % $odus == 0} { incr per_odu $count }
  }
  dict set share $unit [expr {$all ? double($per_odu) / $all : 0.0}]
}

# Areas
# Boxes follow the bank band and the bank columns as placed, and are sized for the cells at
# 80 ODUs. The ingress units take the west ends of their bands, with the arbiter beside the
# working one in the north band and the register file and comparator beside the protect one
# in the south band. The selector takes the east strip beside the egress pins, 24 um into the
# north band, and no more, since its sinks must keep within a box of 200 um width and height
# together. A bank controller takes the half of its channel on its bank's side, as tall as
# its bank. Gaps of a row between areas take the cells of no unit.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  if {![regexp {^u_bank([0-7])[./]} [$inst getName] -> index]} { error "bank macro [$inst getName] lies in no u_bankN" }
  dict set banks $index [$inst getBBox]
}
set band_y0 [tcl::mathfunc::min {*}[lmap box [dict values $banks] { um [$box yMin] }]]
set band_y1 [tcl::mathfunc::max {*}[lmap box [dict values $banks] { um [$box yMax] }]]
set column_x0 [lsort -real -unique [lmap box [dict values $banks] { um [$box xMin] }]]
set column_x1 [lsort -real -unique [lmap box [dict values $banks] { um [$box xMax] }]]
set strip_x0 [lindex $column_x1 3]

set gap 2.0
set north_y0 [expr {$band_y1 + $gap}]
set south_y1 [expr {$band_y0 - $gap}]
set west_x1 [expr {[lindex $column_x0 1] + 15.0}]
set arb_x1 [expr {$strip_x0 - 1.0}]
set regs_x1 [expr {[lindex $column_x1 2] + 2.0}]
set boxes [dict create \
  u_ingress_w [list [list $core_x0 $north_y0 $west_x1 $core_y1]] \
  u_arb [list [list [expr {$west_x1 + $gap}] $north_y0 $arb_x1 $core_y1]] \
  u_sel [list [list [expr {$strip_x0 + 1.0}] [expr {$band_y0 + 14.0}] $core_x1 [expr {$north_y0 + 24.0}]]] \
  u_ingress_p [list [list $core_x0 $core_y0 [expr {$west_x1 - 2.0}] $south_y1]] \
  u_regs [list [list $west_x1 $core_y0 $regs_x1 $south_y1]] \
  u_cmp [list [list [expr {$regs_x1 + $gap}] $core_y0 $core_x1 $south_y1]]]
set channels [list [lindex $column_x1 0] [lindex $column_x0 1] [lindex $column_x1 2] [lindex $column_x0 3]]
dict for {index box} $banks {
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  foreach {west east} $channels {
    set middle [expr {($west + $east) / 2}]
    if {abs($x1 - $west) < 1.0} { dict set boxes u_bank$index [list [list $west $y0 [expr {$middle - $gap / 4}] $y1]] }
    if {abs($x0 - $east) < 1.0} { dict set boxes u_bank$index [list [list [expr {$middle + $gap / 4}] $y0 $east $y1]] }
  }
  if {![dict exists $boxes u_bank$index]} { error "bank $index faces no pin channel" }
}

# The register port shares the register file's area. The clock unit's enables and reset
# copies stay free, beside the gates that the trunk places.
set area_of [dict create u_cfg_port u_regs]
foreach unit [dict keys $boxes] { dict set area_of $unit $unit }

# The bank areas fill the pin channels at about a third, below the placer's target density,
# so the channels' partial keep-outs go here. Left in, they would take 40% of each bank
# area away from its own controller.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# Room in each area: its boxes less the macros with their halos and the cells already fixed
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? 1.0 : 0.0}]
  lappend taken [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
set room [dict create]
dict for {area list} $boxes {
  set free 0.0
  foreach box $list {
    lassign $box x0 y0 x1 y1
    set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
    foreach other $taken { set free [expr {$free - [overlap $box $other]}] }
  }
  dict set room $area $free
}

# Regions and groups
# Each area is a region of its own with the unit's movable cells as its group. Global
# placement keeps every other cell out of a region, so the gaps between areas take the cells
# of no unit. place_resize_pre.tcl removes the regions before repair and legalization.
set groups {}
dict for {area list} $boxes {
  set region [odb::dbRegion_create $block sncp_area_$area]
  foreach box $list {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  dict set groups $area [odb::dbGroup_create $region sncp_area_$area]
}
dict for {inst unit} $unit_of {
  if {[$inst isFixed] || ![dict exists $area_of $unit]} continue
  [dict get $groups [dict get $area_of $unit]] addInst $inst
}

# Utilization of each area, as placed at NUM_ODU and scaled to 80 ODUs
set unit_area [dict create]
set unit_cells [dict create]
dict for {inst unit} $unit_of {
  if {[$inst isFixed]} continue
  dict incr unit_cells $unit
  if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [cell_area $inst]}]
}
puts [format "sncp areas: %-12s %-31s   %7s %8s %8s %6s %8s %6s" area "box (um)" cells um2 "um2 @80" util free "@80"]
dict for {area list} $boxes {
  set cells 0
  set now 0.0
  set later 0.0
  dict for {unit home} $area_of {
    if {$home ne $area || ![dict exists $unit_area $unit]} continue
    set part [dict get $share $unit]
    incr cells [dict get $unit_cells $unit]
    set now [expr {$now + [dict get $unit_area $unit]}]
    set later [expr {$later + [dict get $unit_area $unit] * (1.0 - $part + $part * 80.0 / $odus)}]
  }
  set free [dict get $room $area]
  foreach box $list {
    puts [format "sncp areas: %-12s %7.1f %7.1f %7.1f %7.1f   %7d %8.0f %8.0f %5.1f%% %8.0f %5.1f%%" $area {*}$box \
      $cells $now $later [expr {100.0 * $now / $free}] $free [expr {100.0 * $later / $free}]]
  }
}
dict for {unit part} $share {
  if {![dict exists $unit_area $unit]} continue
  puts [format "sncp areas: unit %-12s %6d cells %8.0f um2, per-ODU share %4.2f" $unit \
    [dict get $unit_cells $unit] [dict get $unit_area $unit] $part]
}
