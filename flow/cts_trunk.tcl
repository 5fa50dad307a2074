# Clock trunk of sncp, from the root mux to the twelve regional gates and the ungated taps
#
# The trunk is built and placed here, and the tree builder then works only below each gate and
# tap, with the gates as non-leaf sinks that have a target of their own, as in "Digital IC
# back-end CTS in practice: skew group partitioning and engine tuning", sections 2.2 and 3.4.
# The flow sources this file inside a procedure, so the names that the procedures below share
# are global.
global block db dbu row_h sram_clocks macros band_y0 band_y1 core_x0 third strip_x middle_x channel_spans gate_master
global slot_w slot_h core_y0 slot_nx slot_ny slots_taken slots_area slot_block slots_macro rows_east
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]

# Pin registers
# Legalizing the tree's buffers moved an east pin register 2.4 um, to 13 um from its pin
# (route-51a), so the pin registers stay where placement left them from here on.
source flow/pin_registers.tcl
foreach {port inst} [sncp_pin_registers $block] { $inst setPlacementStatus FIRM }

# Regional gates and the root
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_clocks[./]u_gate_([a-z_]+[0-9]?)[./]} [$inst getName] -> name]} { dict set gates $name $inst }
}
if {[dict size $gates] != 12} { error "found [dict size $gates] regional gates, expected 12" }

# The gates drive a whole region's tree, so they take the strongest single-stage ICG.
dict for {name gate} $gates { $gate swapMaster $gate_master }

# The register file's row gates clock rows of about 29 flops spread among their readers. An
# RVT ICGx1 took 36 to 47 ps there, so they take the SLVT ICGx2.
set row_gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in [dict values $gates]} continue
  $inst swapMaster $row_gate_master
}
set root_net [[[dict get $gates bank0] findITerm CLK] getNet]
dict for {name gate} $gates {
  if {[[$gate findITerm CLK] getNet] ne $root_net} { error "gate $name is not on the root net [$root_net getName]" }
}
set root_driver [$root_net getFirstOutput]
set root_mux [$root_driver getInst]
puts "sncp trunk: root [$root_mux getName] ([[$root_mux getMaster] getName]) drives [llength [$root_net getITerms]] pins"

# The root mux joins the trunk's first stage, so it is SLVT too.
set mux_master [$db findMaster [regsub {_ASAP7_75t_(R|L|SL)$} [[$root_mux getMaster] getName] _ASAP7_75t_SL]]
if {$mux_master ne "NULL"} { $root_mux swapMaster $mux_master }

# Root mux as AO22
# Synthesis builds the root mux as an OA222 with a consensus term, (s | b) & (s' | a) & (a | b),
# which took 39 ps at SS. test_mode is static, so the consensus term guards against no glitch,
# and the same function as (a & s) | (b & s') in an AO22 is faster.
if {[string match OA222* [[$root_mux getMaster] getName]]} {
  set terms {}
  foreach term {A B C} { dict set terms $term [list [[$root_mux findITerm ${term}1] getNet] [[$root_mux findITerm ${term}2] getNet]] }
  set uses {}
  dict for {term nets} $terms { foreach net $nets { dict incr uses $net } }
  set selects {}
  dict for {term nets} $terms {
    set once [lmap net $nets { if {[dict get $uses $net] == 1} { set net } else continue }]
    if {[llength $once] == 1} { lappend selects [list [lindex $once 0] [lindex [lsearch -all -inline -not -exact $nets [lindex $once 0]] 0]] }
  }
  if {[llength $selects] != 2} { error "root mux [$root_mux getName] is not a consensus mux" }
  lassign $selects first second
  set location [$root_mux getLocation]
  set ao22 [odb::dbInst_create $block [$db findMaster AO22x2_ASAP7_75t_SL] clk_root_mux]
  [$ao22 findITerm A1] connect [lindex $first 1]
  [$ao22 findITerm A2] connect [lindex $second 0]
  [$ao22 findITerm B1] connect [lindex $second 1]
  [$ao22 findITerm B2] connect [lindex $first 0]
  foreach term {A1 A2 B1 B2 C1 C2 Y} { [$root_mux findITerm $term] disconnect }
  [$ao22 findITerm Y] connect $root_net
  odb::dbInst_destroy $root_mux
  set root_mux $ao22
  $root_mux setLocation {*}$location
  $root_mux setPlacementStatus PLACED
  puts "sncp trunk: root mux rebuilt as [$root_mux getName] (AO22x2)"
}

# clk_core port buffer
# The root mux stands beside the clk_core pin, so the port's own driver reaches the mux over a
# few microns, and the strong buffer between them only added its 17 ps at SS.
set port_net [[$block findBTerm clk_core] getNet]
set port_loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $port_loads] == 1 && [string match port_buf* [[[lindex $port_loads 0] getInst] getName]]} {
  set port_buffer [[lindex $port_loads 0] getInst]
  set buffered [[$port_buffer findITerm Y] getNet]
  set loads [lmap iterm [$buffered getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [[lindex $loads 0] getInst] eq $root_mux} {
    $port_buffer setDoNotTouch 0
    set mux_pin [lindex $loads 0]
    $mux_pin disconnect
    odb::dbInst_destroy $port_buffer
    odb::dbNet_destroy $buffered
    $mux_pin connect $port_net
    puts "sncp trunk: clk_core reaches the root mux without its port buffer"
  }
}

# Placement helpers
set row_h [[lindex [$block getRows] 0] getSite]
set row_h [um [$row_h getHeight]]
proc snap_row {y} {
  set core_y [um [[$::block getCoreArea] yMin]]
  expr {$core_y + round(($y - $core_y) / $::row_h) * $::row_h}
}
proc place_at {inst x y} {
  set site_w [um [[[lindex [$::block getRows] 0] getSite] getWidth]]
  set core_x [um [[$::block getCoreArea] xMin]]
  set x [expr {$core_x + round(($x - $core_x) / $site_w) * $site_w}]
  $inst setLocation [dbu $x] [dbu [snap_row $y]]
  $inst setPlacementStatus PLACED
}
proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer of the trunk: driven from net 'from', it takes the given load pins onto a net of its
# own. The net takes the name and the buffer adds _buf to it, since a netlist cannot give
# one name to a wire and a cell.
proc add_buffer {name master from loads x y} {
  set inst [odb::dbInst_create $::block $master ${name}_buf]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $inst
}

# Bank gates
# Each stands at the middle of its bank's pin edge, outside the halo, so that the macro clock
# pin and the controller's flops are close.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  if {![regexp {(?:^|[./])u_bank([0-7])[./]} [$inst getName] -> index]} { error "bank macro [$inst getName] lies in no u_bankN" }
  dict set banks $index $inst
}
set gate_w [um [[[dict get $gates bank0] getMaster] getWidth]]
set halo 1.0
dict for {index bank} $banks {
  set box [$bank getBBox]
  set y [expr {[um [$box yMin]] + [um [$box dy]] / 2}]
  if {[$bank getOrient] eq "MY"} {
    set x [expr {[um [$box xMax]] + $halo + 0.5}]
  } else {
    set x [expr {[um [$box xMin]] - $halo - 0.5 - $gate_w}]
  }
  place_at [dict get $gates bank$index] $x $y
}

# Points clear of the macros
# A point on a macro, or within 3 um of it, moves to the nearest point beside it.
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
proc clear_of_macros {x y} {
  foreach macro $::macros {
    set box [$macro getBBox]
    set x0 [expr {[um [$box xMin]] - 3.0}]
    set x1 [expr {[um [$box xMax]] + 3.0}]
    set y0 [expr {[um [$box yMin]] - 3.0}]
    set y1 [expr {[um [$box yMax]] + 3.0}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# Copies of the unit gates by region
# The placer spreads the flops of the ingress, comparator and selector units over the core,
# because many of their registers face the banks, the selector or the east strip. One gate
# for such a unit drives a tree of about 300 um, so a unit gate can get a copy in every
# region of the core that holds at least SNCP_GATE_COPY_FLOPS of its flops (none at 0), on
# the same enable and test enable. The regions are the thirds of the north and south bands,
# the two pin channels and the east strip. A unit or bank gate also gets a copy in a region
# that holds SNCP_GATE_COPY_FAR of its flops more than 100 um from every other copy, as a
# bank's read registers beside the selector do. Flops in a region without a copy join the
# nearest copy, and the gate itself takes the region with the most.
set band_boxes [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue; $inst getBBox }]
set band_y0 [tcl::mathfunc::min {*}[lmap box $band_boxes { um [$box yMin] }]]
set band_y1 [tcl::mathfunc::max {*}[lmap box $band_boxes { um [$box yMax] }]]
set columns [lsort -real -unique [lmap box $band_boxes { um [$box xMin] }]]
set bank_w [um [[lindex $band_boxes 0] dx]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set third [expr {[um [$core dx]] / 3.0}]
set strip_x [expr {[lindex $columns 3] + $bank_w}]
set middle_x [expr {([lindex $columns 1] + $bank_w + [lindex $columns 2]) / 2}]
proc region_of {x y} {
  global band_y0 band_y1 core_x0 third strip_x middle_x
  if {$y >= $band_y1 || $y <= $band_y0} {
    set band [expr {$y >= $band_y1 ? "north" : "south"}]
    return ${band}_[lindex {west middle east} [expr {min(2, int(($x - $core_x0) / $third))}]]
  }
  if {$x >= $strip_x} { return east }
  expr {$x < $middle_x ? "channel_a" : "channel_b"}
}

# Each unit gate and copy stands in the pin channel nearest the centre of its flops, so
# that the trunk reaches every gate over the same channel wiring and the long wire to its
# flops is the tree's, after the gate.
set channel_spans [list [list [expr {[lindex $columns 0] + $bank_w}] [lindex $columns 1]] \
  [list [expr {[lindex $columns 2] + $bank_w}] [lindex $columns 3]]]
proc into_channel {x y} {
  global band_y0 band_y1 channel_spans
  set gate_w [um [$::gate_master getWidth]]
  set best_x ""
  foreach span $channel_spans {
    lassign $span x0 x1
    set cx [expr {min(max($x, $x0 + 3.0), $x1 - 3.0 - $gate_w)}]
    if {$best_x eq "" || abs($cx - $x) < abs($best_x - $x)} { set best_x $cx }
  }
  list $best_x [expr {min(max($y, $band_y0 + 3.0), $band_y1 - 3.0)}]
}

# SRAM launch registers
# The registers that drive an SRAM's inputs go with the SRAM to its gate or copy, since the
# SRAM's clock is set to lead that gate's tree (flow/cts_post.tcl). Ten of them on a far copy
# left bank 5's lead at 9.6 ps at FF (route-51b).
set sram_launch {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x256 ram_1r1w_128x64}} continue
  set name [string map {\\ ""} [$inst getName]]
  set clock_pin [get_pins $name/clk]
  set inputs [lsearch -all -inline -not -exact [get_pins -of_objects [get_cells $name] -filter "direction == input"] $clock_pin]
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $start is_register_clock]} { dict set sram_launch [get_full_name [get_cells -of_objects $start]] $name }
  }
}
puts "sncp trunk: [dict size $sram_launch] registers launch into the SRAMs"

# Far launch registers
# A launch register goes with its SRAM, so one that the placer left far from it stretches the
# tree of the gate or copy that clocks the SRAM. The protect context SRAM's address and write
# registers stood up to 320 um from it, and that copy's tree set insertion (cts-54a). A
# register of the SRAM's own unit more than 100 um from the macro moves beside its clock pin,
# and repair after the tree buffers its input.
set far_launch {}
dict for {register macro_name} $sram_launch {
  set owner [regsub {\.u_ram\.u_macro$} $macro_name ""]
  if {![string match $owner.* $register]} continue
  set inst [sta::sta_to_db_inst [get_cells $register]]
  set macro [sta::sta_to_db_inst [get_cells $macro_name]]
  set box [$macro getBBox]
  lassign [centre $inst] x y
  set dx [expr {max(0.0, max([um [$box xMin]] - $x, $x - [um [$box xMax]]))}]
  set dy [expr {max(0.0, max([um [$box yMin]] - $y, $y - [um [$box yMax]]))}]
  if {$dx + $dy <= 100.0} continue
  set pin_box [[$macro findITerm clk] getBBox]
  place_at $inst {*}[clear_of_macros [um [$pin_box xMin]] [um [$pin_box yMin]]]
  dict incr far_launch $macro_name
}
dict for {macro_name count} $far_launch {
  puts "sncp trunk: $count far launch registers of $macro_name moved beside it"
}

proc region_centre {entries} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
}

set least_copy $::env(SNCP_GATE_COPY_FLOPS)
set far_copy $::env(SNCP_GATE_COPY_FAR)
set copied {ing_w ing_p cmp sel}
if {$far_copy > 0} { lappend copied {*}[lsort [lmap name [dict keys $gates] { if {![string match bank* $name]} continue; set name }]] }
puts "sncp trunk: copies at $least_copy flops, far copies at $far_copy flops, for $copied"
foreach name $copied {
  set unit_least [expr {[string match bank* $name] ? 0 : $least_copy}]
  set gate [dict get $gates $name]
  set gclk [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    dict lappend members [region_of $x $y] [list $iterm $x $y]
  }
  set regions [lsort -command [list apply {{members a b} {
    expr {[llength [dict get $members $b]] - [llength [dict get $members $a]]}
  }} $members] [dict keys $members]]
  set kept [list [lindex $regions 0]]
  foreach region [lrange $regions 1 end] {
    if {$unit_least > 0 && [llength [dict get $members $region]] >= $unit_least} { lappend kept $region }
  }
  if {$far_copy > 0} {
    foreach region $regions {
      if {$region in $kept || [llength [dict get $members $region]] < $far_copy} continue
      lassign [region_centre [dict get $members $region]] rx ry
      set nearest 1e9
      foreach other $kept {
        lassign [region_centre [dict get $members $other]] ox oy
        set nearest [expr {min($nearest, abs($rx - $ox) + abs($ry - $oy))}]
      }
      if {$nearest > 100.0} { lappend kept $region }
    }
  }

  set centres {}
  foreach region $kept {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry [dict get $members $region] {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set count [llength [dict get $members $region]]
    dict set centres $region [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set homes {}
  dict for {region list} $members {
    foreach entry $list {
      lassign $entry iterm x y
      set home $region
      if {$region ni $kept} {
        set best 1e9
        dict for {other xy} $centres {
          set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
          if {$distance < $best} {
            set best $distance
            set home $other
          }
        }
      }
      dict set homes $iterm $home
    }
  }
  set macro_homes {}
  dict for {iterm home} $homes {
    if {[[[$iterm getInst] getMaster] isBlock]} { dict set macro_homes [string map {\\ ""} [[$iterm getInst] getName]] $home }
  }
  set clusters {}
  dict for {region list} $members {
    foreach entry $list {
      set iterm [lindex $entry 0]
      set home [dict get $homes $iterm]
      set register [string map {\\ ""} [[$iterm getInst] getName]]
      if {[dict exists $sram_launch $register]} {
        set macro [dict get $sram_launch $register]
        set home [expr {[dict exists $macro_homes $macro] ? [dict get $macro_homes $macro] : [lindex $kept 0]}]
      }
      dict lappend clusters $home $entry
    }
  }

  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  foreach region $kept {
    if {$region eq [lindex $kept 0]} {
      set copy $gate
      set key $name
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$region"]
      set net [odb::dbNet_create $block "[$gclk getName]_$region"]
      $net setSigType CLOCK
      [$copy findITerm CLK] connect $root_net
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test_enable
      [$copy findITerm GCLK] connect $net
      foreach entry [dict get $clusters $region] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      set key ${name}_$region
      dict set gates $key $copy
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach entry [dict get $clusters $region] {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set count [llength [dict get $clusters $region]]
    place_at $copy {*}[into_channel [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    puts [format "sncp trunk: gate %-22s %5d sinks in %s" $key [llength [dict get $clusters $region]] $region]
  }
}

# Pin channels
# The channels are the gaps between the first and second and between the third and fourth
# bank columns; the trunk comes down the middle of each.
set band_mid [expr {($band_y0 + $band_y1) / 2}]
set channel_a [expr {([lindex $columns 0] + $bank_w + [lindex $columns 1]) / 2}]
set channel_b [expr {([lindex $columns 2] + $bank_w + [lindex $columns 3]) / 2}]

# Row gates
# Each register file row gate moves to the centre of its flops before it is given a tap, so
# that its tree stays short. The flops of an ODU row lie among their readers, so each ODU
# row's flops move together as a block, six to a row of sites, and the legalizer then gives
# them their places. Each block takes a slot of its own on a grid of block-sized slots: the
# slot nearest the row's centre that lies clear of the macros by 0.5 um and whose
# neighbourhood of 3 x 3 slots, with the cells already there and the blocks placed before,
# stays under 50% full. When the register file lies east of the bank columns, so do its
# readers, and the blocks stay there too: wires from blocks across the fourth bank column
# broke the slew limit and took the setup margin. Blocks that share a place are spread by
# the legalizer over tens of microns, and blocks packed where the cells stand dense leave
# detailed routing with more than it can close (run record "Register file row slots").
set row_flops [dict create]
set flop_w 0.0
foreach inst [$block getInsts] {
  if {[string match u_regs?g_odu_row* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    dict set row_flops $inst 1
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      dict set row_flops [$sink getInst] 1
      set flop_w [expr {max($flop_w, [um [[[$sink getInst] getMaster] getWidth]])}]
    }
  }
}
set row_sum_x 0.0
dict for {inst one} $row_flops { set row_sum_x [expr {$row_sum_x + [lindex [centre $inst] 0]}] }
set rows_east [expr {$row_sum_x / [dict size $row_flops] > $strip_x}]
set slot_w [expr {6.0 * $flop_w + 0.6}]
set slot_h [expr {5.0 * $row_h}]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set slot_nx [expr {int(($core_x1 - $core_x0) / $slot_w)}]
set slot_ny [expr {int(($core_y1 - $core_y0) / $slot_h)}]
set slot_block [expr {30.0 * $flop_w * $row_h}]
set slots_taken [dict create]
set slots_macro [dict create]
set slots_area [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set i0 [expr {int(floor(([um [$box xMin]] - 0.5 - $core_x0) / $slot_w))}]
    set i1 [expr {int(floor(([um [$box xMax]] + 0.5 - $core_x0) / $slot_w))}]
    set j0 [expr {int(floor(([um [$box yMin]] - 0.5 - $core_y0) / $slot_h))}]
    set j1 [expr {int(floor(([um [$box yMax]] + 0.5 - $core_y0) / $slot_h))}]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        dict set slots_taken $i,$j 1
        dict set slots_macro $i,$j 1
      }
    }
    continue
  }
  if {[dict exists $row_flops $inst]} continue
  set key [expr {int(floor(([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_x0) / $slot_w))}],[expr {int(floor(([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_y0) / $slot_h))}]
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  if {[dict exists $slots_area $key]} { set area [expr {$area + [dict get $slots_area $key]}] }
  dict set slots_area $key $area
}
proc slot_room {i j} {
  global slot_w slot_h slot_nx slot_ny slots_area slot_block slots_macro
  set used $slot_block
  set room 0.0
  for {set a [expr {$i - 1}]} {$a <= $i + 1} {incr a} {
    for {set b [expr {$j - 1}]} {$b <= $j + 1} {incr b} {
      if {$a < 0 || $b < 0 || $a >= $slot_nx || $b >= $slot_ny || [dict exists $slots_macro $a,$b]} continue
      set room [expr {$room + 0.50 * $slot_w * $slot_h}]
      if {[dict exists $slots_area $a,$b]} { set used [expr {$used + [dict get $slots_area $a,$b]}] }
    }
  }
  expr {$used <= $room}
}
proc free_slot {x y} {
  global slot_w slot_h core_x0 core_y0 slot_nx slot_ny slots_taken slots_area slot_block rows_east strip_x
  set ci [expr {int(floor(($x - $core_x0) / $slot_w))}]
  set cj [expr {int(floor(($y - $core_y0) / $slot_h))}]
  for {set ring 0} {$ring < 80} {incr ring} {
    set best {}
    for {set i [expr {$ci - $ring}]} {$i <= $ci + $ring} {incr i} {
      for {set j [expr {$cj - 5 * $ring}]} {$j <= $cj + 5 * $ring} {incr j} {
        if {$i < 0 || $j < 0 || $i >= $slot_nx || $j >= $slot_ny || [dict exists $slots_taken $i,$j]} continue
        set sx [expr {$core_x0 + ($i + 0.5) * $slot_w}]
        set sy [expr {$core_y0 + ($j + 0.5) * $slot_h}]
        if {$rows_east && $sx < $strip_x - 5.0} continue
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best ne {} && $distance >= [lindex $best 0]} continue
        if {![slot_room $i $j]} continue
        set best [list $distance $i $j $sx $sy]
      }
    }
    if {$best ne {}} {
      lassign $best distance i j sx sy
      dict set slots_taken $i,$j 1
      set area $slot_block
      if {[dict exists $slots_area $i,$j]} { set area [expr {$area + [dict get $slots_area $i,$j]}] }
      dict set slots_area $i,$j $area
      return [list $sx $sy]
    }
  }
  list $x $y
}

set row_gates 0
set packed_rows 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact [dict values $gates] $inst] >= 0} continue
  set sum_x 0.0
  set sum_y 0.0
  set flops {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isOutputSignal]} continue
    lassign [centre [$sink getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend flops [$sink getInst]
  }
  if {![llength $flops]} continue
  lassign [clear_of_macros [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]] row_x row_y
  if {[string match u_regs?g_odu_row* [$inst getName]]} {
    lassign [free_slot $row_x $row_y] row_x row_y
    set index 0
    foreach flop $flops {
      set width [um [[$flop getMaster] getWidth]]
      place_at $flop [expr {$row_x + ($index % 6 - 3) * $width}] [expr {$row_y + ($index / 6 - 2) * $row_h}]
      incr index
    }
    incr packed_rows
  }
  place_at $inst $row_x [expr {$row_y + 3 * $row_h}]
  incr row_gates
}
puts "sncp trunk: $row_gates row gates at the centre of their flops, $packed_rows ODU rows packed"

# Ungated taps
# Every other load of the root (port registers, gate enables, reset synchronizers, the register
# file's row gates) goes to a tap beside the nearest regional gate, so that taps and gates
# hang at the same depth of the trunk. The row gates get a tap of their own, so that their
# clock pins are not balanced against the flops of the tap, which sit one gate lower.
set taps {}
set row_taps {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact [dict values $gates] $inst] >= 0} continue
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e9
  dict for {name gate} $gates {
    lassign [centre $gate] gx gy
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend row_taps $best $iterm
  } else {
    dict lappend taps $best $iterm
  }
}

# Trunk
# The first stage stands beside the root mux. On each side a repeater halfway along the
# 200 um run drives two buffers in the middle of the channel, one for the gates of each half
# of the channel. Such a buffer clocks its gates and their taps.
lassign [centre $root_mux] root_x root_y
set first [add_buffer clk_trunk_root $trunk_master $root_net [list] $root_x [expr {$root_y - 2 * $row_h}]]
set first_net [[$first findITerm Y] getNet]
set trunk_buffers [list $first]
set channel_nets {}
foreach side {a b} channel_x [list $channel_a $channel_b] {
  # The run goes across the north band and then down the channel.
  set across [expr {abs($root_x - $channel_x)}]
  set half [expr {($across + abs($root_y - $band_mid)) / 2}]
  if {$half <= $across} {
    set x [expr {$root_x + ($channel_x > $root_x ? $half : -$half)}]
    set y $root_y
  } else {
    set x $channel_x
    set y [expr {$root_y - ($half - $across)}]
  }
  set repeater [add_buffer clk_trunk_${side}_run $trunk_master $first_net [list] {*}[clear_of_macros $x $y]]
  lappend trunk_buffers $repeater
  dict set channel_nets $side [[$repeater findITerm Y] getNet]
}

# Gate groups
# A group is the gates of one half of one channel.
set groups {}
dict for {name gate} $gates {
  lassign [centre $gate] gx gy
  set side [expr {abs($gx - $channel_a) <= abs($gx - $channel_b) ? "a" : "b"}]
  dict lappend groups [list $side [expr {$gy >= $band_mid ? "north" : "south"}]] $name
}
set groups [lmap {key members} $groups { list [lindex $key 0] $members }]

# Group buffers and taps
# A group buffer stands on the channel's run at the height of its gates' middle, and each
# tap beside its gate. A row tap stands among its row gates.
proc middle {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  clear_of_macros [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
set index 0
foreach group $groups {
  lassign $group side members
  set x [expr {$side eq "a" ? $channel_a : $channel_b}]
  set y [lindex [middle [lmap name $members { dict get $gates $name }]] 1]
  set pins [lmap name $members { [dict get $gates $name] findITerm CLK }]
  set group_buffer [add_buffer clk_trunk_group_$index $trunk_master [dict get $channel_nets $side] $pins $x $y]
  lappend trunk_buffers $group_buffer
  set group_net [[$group_buffer findITerm Y] getNet]
  puts [format "sncp trunk: group %d (%s) at %6.1f %6.1f" $index [join $members ,] $x $y]
  foreach name $members {
    lassign [centre [dict get $gates $name]] gx gy
    if {[dict exists $taps $name]} {
      add_buffer clk_tap_$name $tap_master $group_net [dict get $taps $name] \
        [expr {$gx - [um [$tap_master getWidth]] - 0.5}] [expr {$gy + $row_h}]
      puts [format "sncp trunk: tap %-6s %4d loads" $name [llength [dict get $taps $name]]]
    }
    # A row tap stands beside its group buffer, and the tree below the tap reaches the row
    # gates. Among its row gates, 100 um from the group buffer, the tap took 46 ps (cts-54b)
    # and its wire slowed the group's other loads, and beside the buffer insertion fell from
    # 359.1 to 352.6 ps (cts-54e, cts-54g).
    if {[dict exists $row_taps $name]} {
      set loads [dict get $row_taps $name]
      add_buffer clk_tap_rows_$name $tap_master $group_net $loads {*}[clear_of_macros [expr {$x + 2.0}] [expr {$y + 2 * $row_h}]]
      puts [format "sncp trunk: row tap %-6s %4d row gates" $name [llength $loads]]
    }
  }
  incr index
}
if {[llength [$root_net getITerms]] != 2} { error "the root net keeps [expr {[llength [$root_net getITerms]] - 1}] loads besides the trunk" }

# Test enables of moved gates
# The scan enable tree was buffered for the gates where the placer left them. A gate that
# now stands more than 60 um from its SE driver gets a buffer of its own halfway there,
# since 200 um of wire from a BUFx3 gave 359 ps of slew at the comparator gate's SE
# (route-48j), over the 320 ps limit.
set enable_master [$db findMaster BUFx4f_ASAP7_75t_R]
set enable_buffers {}
dict for {name gate} $gates {
  set pin [$gate findITerm SE]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [centre $gate] gx gy
  lassign [centre [$driver getInst]] dx dy
  if {abs($gx - $dx) + abs($gy - $dy) <= 60.0} continue
  set buffer [odb::dbInst_create $block $enable_master se_gate_${name}_buf]
  set branch [odb::dbNet_create $block se_gate_$name]
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  place_at $buffer {*}[clear_of_macros [expr {($gx + $dx) / 2}] [expr {($gy + $dy) / 2}]]
  lappend enable_buffers $buffer
  puts [format "sncp trunk: SE of gate %-6s buffered at %6.1f %6.1f, %5.1f um from its driver" $name \
    {*}[centre $buffer] [expr {abs($gx - $dx) + abs($gy - $dy)}]]
}

# Legal sites for the gates and the new buffers, which then stay where they are
detailed_placement
foreach inst [concat $trunk_buffers [dict values $gates]] { $inst setPlacementStatus FIRM }
foreach net [$block getNets] {
  if {[string match clk_tap_* [$net getName]]} {
    [[$net getFirstOutput] getInst] setPlacementStatus FIRM
  }
}

# Routing of the trunk
# The trunk nets run on M6 and M7 with four times the minimum spacing. The router keeps
# wide wires on M6 and M7 only at the least width and drops their spacing too (DRT-9973),
# so a rule of twice the width left route-48f's trunk at minimum width, with signal wires on
# the next track that added up to 18 fF to a run. The rule therefore sets spacing alone.
set trunk_nets [concat [list $root_net] [lmap inst $trunk_buffers { [$inst findITerm Y] getNet }]]
create_ndr -name clk_trunk -spacing {M6:M7 *4}
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
  $net setSigType CLOCK
}
set_net_routing -layers M6-M7 [lmap net $trunk_nets { $net getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]
set_dont_touch [concat [lmap inst $trunk_buffers { $inst getName }] [lmap inst [dict values $gates] { $inst getName }]]
global_connect

# Gate arrivals on the trunk alone, at the slow corner
source flow/clock_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {name gate} $gates {
  set pin [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"]
  lassign [centre $gate] x y
  puts [format "sncp trunk: gate %-6s at %6.1f %6.1f, clock %5.1f ps" $name $x $y [get_property $pin arrival_max_rise]]
}

proc gate_arrival {gate} {
  get_property [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"] arrival_max_rise
}

# Early gates
# A gate that stands near the root, as a copy of a unit gate in its region can, sees the
# edge long before the others. Each gate more than 8 ps ahead of the latest gets SLVT
# buffers in front of its clock pin, one a round and timed again, as long as the next one
# would not take it more than 4 ps past the latest. A buffer took 12 to 19 ps at SS in the
# trial, and cell delay shrinks at FF where wire does not, so the window needs both corners.
# The latest is taken again each round, since the pads move the gates that share their
# nets, and a gate whose pad went too far keeps that step for a later round.
set pad_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set pads {}
set arrivals [dict map {name gate} $gates { gate_arrival $gate }]
set steps [dict map {name gate} $gates { expr {15.0} }]
for {set round 1} {$round <= 8} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early [dict filter $arrivals script {name arrival} {
    expr {$latest - $arrival > 8.0 && $arrival + [dict get $steps $name] <= $latest + 4.0}
  }]
  if {![dict size $early]} break
  set added {}
  dict for {name arrival} $early {
    set gate [dict get $gates $name]
    set pin [$gate findITerm CLK]
    lassign [centre $gate] x y
    set from [[$pin getNet] getName]
    unset_dont_touch $from
    unset_dont_touch [$gate getName]
    set pad [add_buffer clk_pad_${name}_$round $pad_master [$pin getNet] [list $pin] $x [expr {$y + $row_h}]]
    dict set added $name [list $pad [$pin getNet] $from]
    set_dont_touch $from
    set_dont_touch [$gate getName]
  }
  estimate_parasitics -placement

  # A pad that took its gate more than 4 ps past the latest comes out again, and that gate
  # waits until the latest has moved on by its step: one BUFx4f took a bank gate 10 ps
  # past (cts-51j).
  set undone 0
  dict for {name arrival} $early {
    set gate [dict get $gates $name]
    set now [gate_arrival $gate]
    if {$now > $latest + 4.0} {
      lassign [dict get $added $name] pad pad_net from
      set pin [$gate findITerm CLK]
      unset_dont_touch [$gate getName]
      unset_dont_touch $from
      unset_dont_touch [$pad_net getName]
      $pin disconnect
      $pin connect [$block findNet $from]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      set_dont_touch $from
      set_dont_touch [$gate getName]
      dict set steps $name [expr {$now - $arrival}]
      incr undone
      continue
    }
    lappend pads [lindex [dict get $added $name] 0]
    dict set steps $name [expr {$now - $arrival}]
    dict set arrivals $name $now
  }
  puts [format "sncp trunk: pad round %d against %.1f ps, %d gates, %d taken out" $round $latest [dict size $early] $undone]
  if {$undone} { estimate_parasitics -placement }
  set arrivals [dict map {name gate} $gates { gate_arrival $gate }]
}
if {[llength $pads]} {
  detailed_placement
  foreach pad $pads {
    $pad setPlacementStatus FIRM
    set net [[$pad findITerm Y] getNet]
    assign_ndr -ndr clk_trunk -net [$net getName]
    $net setSigType CLOCK
  }
  set_net_routing -layers M6-M7 [lmap pad $pads { [[$pad findITerm Y] getNet] getName }]
  set_dont_touch [lmap pad $pads { [[$pad findITerm Y] getNet] getName }]
  set_dont_touch [lmap pad $pads { $pad getName }]
  estimate_parasitics -placement
}
dict for {name gate} $gates {
  puts [format "sncp trunk: gate %-6s clock %5.1f ps after %d pad buffers" $name [gate_arrival $gate] \
    [llength [lsearch -all -glob [lmap pad $pads { $pad getName }] clk_pad_${name}_*]]]
}

# SRAM clock pins
# The tree builder would balance the ten SRAM clock pins with the flops. They are taken off
# their gate's net here and hung from it again, ahead of the leaf tree, once the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x256 ram_1r1w_128x64}} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

if {$::env(SNCP_OWN_TREES)} { source flow/cts_leaf.tcl }

# Register file row trees
# An ODU row's 29 flops lie among their readers over about 125 um, and the tree builder gave
# them three levels and 69 ps below the gate, which made the rows the latest roots by 27 ps
# (cts-54b). Each ODU row gate gets the script's own leaves instead (flow/cts_leaf.tcl),
# which it drives directly. Driven by an ICGx2 the rows came out 8 ps later still
# (cts-54c), so these gates take the regional gates' cell.
set regional_gates $gates
set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_regs?g_odu_row* [$inst getName]]} continue
  $inst swapMaster $gate_master
  dict set gates [regsub -all {[^A-Za-z0-9]+} [regsub {^u_regs.g_} [$inst getName] ""] _] $inst
}
set own_top_span 200
source flow/cts_leaf.tcl
unset own_top_span
set row_tree_gates [dict values $gates]
set gates $regional_gates

# Trees below the gates and taps
# Every clock gate's output, the regional gates and the register file's row gates alike, and every
# tap gets a tree of its own, as does the clk_cfg root.
# The clk_cfg pin reaches its root mux through the port buffer.
proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] drives nothing"
}
set cfg_mux [first_load [[$block findBTerm clk_cfg] getNet]]
while {[string match BUF* [[$cfg_mux getMaster] getName]]} {
  set cfg_mux [first_load [[$cfg_mux findITerm Y] getNet]]
}
set tree_nets {}
foreach iterm [$cfg_mux getITerms] {
  if {[$iterm isOutputSignal]} { lappend tree_nets [[$iterm getNet] getName] }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {$::env(SNCP_OWN_TREES) && $inst in [dict values $gates]} continue
  if {$inst in $row_tree_gates} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
foreach net [$block getNets] {
  if {[string match clk_tap_* [$net getName]]} { lappend tree_nets [$net getName] }
}
puts "sncp trunk: [llength $tree_nets] nets get a tree below the trunk"

# The flow's tree step takes its options from CTS_ARGS alone. The trees below the gates span
# most of the core, so they are built from SLVT buffers, which took 34 to 50 ps off them.
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $tree_buffers \
  -max_skew $::env(CTS_MAX_SKEW)]
