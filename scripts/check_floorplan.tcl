# Floorplan and scan targets of the placed sncp, and the layout settings that hold them
#
# Tolerances: the placed cells, taps and macros may fill 52 to 60% of the core, since the
# outline was cut at 53% and scan flops, tie cells and port buffers come on top; the
# core's height over its width lies within 1.35 to 1.45.
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS_DIR)/3_3_place_gp.def"}]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# A failing item that signoff/pending lists under check_floorplan/ITEM is open, not failed,
# and a listed item that passes is a failure, so that the row is removed.
set open_items {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^check_floorplan/(\S+)} $line -> item]} { dict set open_items $item 1 }
  }
  close $pending
}
set failures 0
proc judge {item ok what} {
  set listed [dict exists $::open_items $item]
  if {$ok && $listed} {
    puts "FAIL  $item: $what, but signoff/pending still lists it"
    incr ::failures
  } elseif {$ok} {
    puts "pass  $item: $what"
  } elseif {$listed} {
    puts "open  $item: $what"
  } else {
    puts "FAIL  $item: $what"
    incr ::failures
  }
}

# Outline and utilization
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set used 0.0
set flops {}
set banks {}
set contexts {}
# Fill cells of a routed layout stand in free space and do not count.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob -- [$master getName] {
    fakeram7_256x256 { lappend banks $inst }
    ram_1r1w_128x64 { lappend contexts $inst }
    DFFHQN* - SDFH* { lappend flops $inst }
  }
}
set utilization [expr {100.0 * $used / ($core_w * $core_h)}]
# The window holds for the placed design. Its top was 60% until the copies that replaced the
# whole reads between units added 2,700 flops (59.1 to 62.0%, runs place-50f and place-50c)
# in the frozen outline. 63% leaves a point for repair, and release 1.1 routed clean at
# 61.5% after the tree. The routed layout carries the tree, the repair and the hold padding
# on top, and whether those fit is judged by sign-off's routing and DRC checks, so its
# figure is only reported.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
  puts [format "note  utilization: %.1f%% of the core after the clock tree, repair and hold padding" $utilization]
} else {
  judge utilization [expr {$utilization >= 52.0 && $utilization <= 63.0}] [format "utilization %.1f%% of the core (52 to 63)" $utilization]
}
judge outline [expr {$core_h / $core_w >= 1.35 && $core_h / $core_w <= 1.45}] [format "core %.1f x %.1f um, %.2f:1 (1.35 to 1.45)" $core_w $core_h [expr {$core_h / $core_w}]]

# Macros
judge macro_count [expr {[llength $banks] == 8 && [llength $contexts] == 2}] "[llength $banks] banks and [llength $contexts] context SRAMs (8 and 2)"
set columns {}
foreach inst $banks {
  set box [$inst getBBox]
  dict lappend columns [um [$box xMin]] $inst
}
set order {}
foreach x [lsort -real [dict keys $columns]] {
  set column [dict get $columns $x]
  set kinds [lsort -unique [lmap inst $column { $inst getOrient }]]
  lappend order [expr {[llength $kinds] == 1 ? $kinds : "mixed"}]
  judge bank_columns [expr {[llength $column] == 2}] [format "bank column at %.1f um holds two banks" $x]
}
judge bank_orientation [expr {$order eq {MY R0 MY R0}}] "bank columns from west to east are $order (MY R0 MY R0)"
if {[dict size $columns]} {
  set west [lindex [lsort -real [dict keys $columns]] 0]
  judge west_column [expr {abs($west - [um [$core xMin]]) < 0.5}] [format "first bank column at the core's west edge (%.2f um off)" [expr {$west - [um [$core xMin]]}]]
}
foreach inst $contexts {
  judge context_orientation [expr {[$inst getOrient] in {R0 MY}}] "[$inst getName] is [$inst getOrient] (R0 or MY)"
}
foreach inst [concat $banks $contexts] {
  judge macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
  judge macro_halo [expr {[$inst getHalo] ne "NULL"}] "[$inst getName] has a halo"
}

# Keep-outs
# Global placement works under two partial keep-outs over the bank pin channels, and repair
# takes them away before legalization, so a legal placement is held to their 60% instead.
set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr channel_blockages }
}
if {$channel_blockages || [llength $banks] != 8} {
  judge channel_keepouts [expr {$channel_blockages == 2}] "$channel_blockages partial blockages over the bank pin channels (2)"
} else {
  set column_x [lsort -real -unique [lmap inst $banks { um [[$inst getBBox] xMin] }]]
  set bank_w [um [[[lindex $banks 0] getBBox] dx]]
  set band_y0 [tcl::mathfunc::min {*}[lmap inst $banks { um [[$inst getBBox] yMin] }]]
  set band_y1 [tcl::mathfunc::max {*}[lmap inst $banks { um [[$inst getBBox] yMax] }]]
  foreach {name left right} {A 0 1 B 2 3} {
    set x0 [expr {[lindex $column_x $left] + $bank_w}]
    set x1 [lindex $column_x $right]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
      lassign [$inst getLocation] x y
      if {[um $x] >= $x0 && [um $x] < $x1 && [um $y] >= $band_y0 && [um $y] < $band_y1} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set density [expr {100.0 * $area / (($x1 - $x0) * ($band_y1 - $band_y0))}]
    judge channel_keepouts [expr {$density <= 60.0}] [format "channel %s filled to %.1f%% (60 at most)" $name $density]
  }
}
set inside 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  incr placed
  lassign [$inst getLocation] x y
  foreach macro [concat $banks $contexts] {
    set box [$macro getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] - 1 && $y > [$box yMin] && $y < [$box yMax] - 1} { incr inside }
  }
}
# Global placement leaves some overlap for legalization to clear.
judge macro_overlap [expr {$inside <= 0.01 * $placed}] "$inside of $placed cells lie on a macro (1% at most before legalization)"

# Pins by side
if {[llength $banks]} {
  set band_y0 [tcl::mathfunc::min {*}[lmap inst $banks { um [[$inst getBBox] yMin] }]]
  set band_y1 [tcl::mathfunc::max {*}[lmap inst $banks { um [[$inst getBBox] yMax] }]]
} else {
  set band_y0 0.0
  set band_y1 0.0
}
set die [$block getDieArea]
set sides {
  {^(w_|dst_)} left north
  {^p_} left south
  {^eg_} right band
  {^(cfg_|clk_cfg$|rst_cfg_n$)} bottom any
  {^(clk_core|scan_clk|rst_core_n|test_mode|scan_en|scan_in|scan_out)} top any
}
set misplaced {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr unplaced
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [expr {$x <= [um [$die xMin]] + 1 ? "left" : $x >= [um [$die xMax]] - 1 ? "right" : $y <= [um [$die yMin]] + 1 ? "bottom" : "top"}]
  foreach {pattern wanted band} $sides {
    if {![regexp $pattern $name]} continue
    set ok [expr {$edge eq $wanted}]
    if {$band eq "north"} { set ok [expr {$ok && $y > $band_y1}] }
    if {$band eq "south"} { set ok [expr {$ok && $y < $band_y0}] }
    if {$band eq "band"} { set ok [expr {$ok && $y > $band_y0 && $y < $band_y1}] }
    if {$wanted in {left right}} { set ok [expr {$ok && $layer in {M4 M6}}] }
    if {$wanted in {top bottom}} { set ok [expr {$ok && $layer in {M5 M7}}] }
    if {!$ok} { lappend misplaced "$name ($edge, $layer)" }
  }
}
judge pins_placed [expr {$unplaced == 0}] "$unplaced ports without a pin"
judge pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side or layer [lrange $misplaced 0 4]"

# Pin registers
# East registers sit within 12 um of their pins, since the mapper's budget leaves about
# 300 ps inside the block; every other pin register within 20 um. This holds as well for a
# register behind a reset gate or the register port's request logic.
source flow/pin_registers.tcl
set far_registers {}
set distances {}
set registered {}
foreach {port inst} [sncp_pin_registers $block] {
  lassign [sncp_pin_centre [$block findBTerm $port]] pin_x pin_y
  set box [$inst getBBox]
  set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $pin_x) + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $pin_y)}]
  set limit [expr {[string match eg_* $port] ? 12.0 : 20.0}]
  if {$distance > $limit} { lappend far_registers [format "%s (%s, %.0f um)" $port [$inst getName] $distance] }
  lappend distances [list $distance $port $limit]
  dict set registered $port 1
}
set pin_registers [llength $distances]
judge pin_registers [expr {$pin_registers > 0 && ![llength $far_registers]}] \
  "[llength $far_registers] of $pin_registers pin registers further from their pins than allowed [lrange $far_registers 0 3]"
set farthest {}
foreach entry [lrange [lsort -real -decreasing -index 0 $distances] 0 4] {
  lassign $entry distance port limit
  lappend farthest [format "%s %.1f/%.0f" $port $distance $limit]
}
puts "note  farthest pin registers, um from the pin against the limit: [join $farthest {, }]"

# Every other port must have a pin register. One that no cell connects to is only listed.
set unregistered {}
set unread {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[sncp_clock_or_test_port $name] || [dict exists $registered $name] || [$bterm getSigType] in {POWER GROUND}} continue
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend unread $name
  } else {
    lappend unregistered $name
  }
}
judge pin_register_ports [expr {![llength $unregistered]}] "[llength $unregistered] ports without a pin register [lrange $unregistered 0 3]"
if {[llength $unread]} { puts "note  [llength $unread] ports connect to no cell [lrange $unread 0 7]" }

# Scan flops and chains
set plain {}
set off_enable {}
set stitched 0
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  set name [$inst getName]
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    if {![string match *u_rst_sync* $name] && ![string match *_sync.meta_q* $name]} { lappend plain $name }
    continue
  }
  # scan_en reaches SE through the port buffer and a tree of buffers or inverter pairs.
  set net [[$inst findITerm SE] getNet]
  set inverted 0
  while {$net ne "NULL" && $net ne $scan_en} {
    set driver [$net getFirstOutput]
    set kind [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![regexp {^(BUF|HB|INV|CKINV)} $kind]} {
      set net NULL
      break
    }
    if {[regexp {^(CK)?INV} $kind]} { set inverted [expr {!$inverted}] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inverted} { set net NULL }
  if {$net eq "NULL"} { lappend off_enable $name }
  set si [[$inst findITerm SI] getNet]
  if {$si ne "NULL" && ([$si getFirstOutput] eq "NULL" || ![string match TIE* [[[[$si getFirstOutput] getInst] getMaster] getName]])} { incr stitched }
}
judge scan_swap [expr {[llength $flops] > 0 && ![llength $plain]}] "[llength $plain] flops left without scan [lrange $plain 0 2]"
judge scan_enable [expr {![llength $off_enable]}] "[llength $off_enable] scan flops whose SE is not on scan_en [lrange $off_enable 0 2]"
if {$stitched} {
  # Each chain runs from scan_in[i] to scan_out[i] through scan inputs and lockup latches. Repair
  # may put buffers and inverters between two stages, so the next stage is searched for
  # through them.
  proc next_stage {net port} {
    set pending [list $net]
    set visited {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $visited $net]} continue
      dict set visited $net 1
      if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return [list end NULL] }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $kind] && $pin eq "SI"} { return [list flop $inst] }
        if {[string match DLL* $kind] && $pin eq "D"} { return [list latch $inst] }
        if {[regexp {^(BUF|HB|INV|CKINV)} $kind] && $pin eq "A"} { lappend pending [[$inst findITerm Y] getNet] }
      }
    }
    return [list none NULL]
  }
  set seen {}
  set broken {}
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set ended 0
    while {$count <= [llength $flops]} {
      lassign [next_stage $net "scan_out\[$chain\]"] kind inst
      if {$kind eq "end"} {
        set ended 1
        break
      }
      if {$kind eq "none"} break
      if {$kind eq "latch"} {
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[dict exists $seen $inst]} {
        lappend broken "[$inst getName] is on two chains"
        break
      }
      dict set seen $inst 1
      incr count
      set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} { lappend broken "chain $chain does not reach scan_out\[$chain\]" }
    lappend lengths $count
  }
  judge scan_chains [expr {![llength $broken] && [dict size $seen] == $stitched}] \
    "[dict size $seen] of $stitched scan flops on 16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] [lrange $broken 0 2]"
} else {
  puts "note  chains not stitched yet"
}

# Clock gate domains
# A tree of three levels below a gate reaches about 100 um at the slow corner within the
# tree's share of the insertion budget, so every sink lies within 100 um of its gate. The
# placed design has its gates where the placer left them, so there the sinks' box is held
# to 200 um of width and height together, which a gate at its centre serves.
source scripts/gate_spread.tcl
set routed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
set spread {}
set domains [gate_domains $block]
foreach record $domains {
  set box [dict get $record box]
  if {![llength $box]} continue
  lassign $box x0 y0 x1 y1
  set size [expr {$x1 - $x0 + $y1 - $y0}]
  set far [dict get $record far]
  if {$routed ? $far > 100.0 : $size > 200.0} {
    lappend spread [format "%s (%d sinks, box %.0f um, farthest %.0f um)" \
      [regsub {\.g_(slvt|rvt)\.u_icg$} [dict get $record name] ""] [dict get $record sinks] $size $far]
  }
}
judge gate_spread [expr {[llength $domains] > 0 && ![llength $spread]}] \
  "[llength $spread] of [llength $domains] clock gates with sinks too far apart [lrange $spread 0 4]"

# Routing layers
judge routing_layers [expr {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) eq "M7"}] "signals routed up to [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "?"}] (M7)"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { lappend high [$net getName] }
    }
  }
}
judge wires_above_m7 [expr {![llength $high]}] "[llength [lsort -unique $high]] nets with wires above M7"

puts "$failures failed"
if {$failures} { error "the floorplan check found $failures failures" }
