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

# Early trees
# The tree builder balances each tree on its own, so the taps, the row gates and the bank
# trees see the edge up to 180 ps before the ingress trees. Delay cells at the root of each
# early tree bring its registers up to the latest tree, which cuts skew and leaves insertion
# as it is. A bank tree is delayed after its gate, so that its SRAM keeps its lead and the
# gate window stays as it is. A tap or a row gate takes them ahead of its clock pin.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$out getNet]] }
    } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock] && [$iterm isClocked]} {
      lappend sinks [get_pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return $sinks
}
proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
  return $latest
}
proc timer_name {inst} { string map {\\ ""} [$inst getName] }

# Roots, each with the pins it is judged by: its latest registers
set roots {}
set target -1e9
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clk_tap_* $name] && ![string match clk_tap_rows_* $name]} {
    set where A
    set net [[$inst findITerm Y] getNet]
  } elseif {[string match ICG* $master]} {
    set where [expr {[string match u_clocks?u_gate_* $name] ? "GCLK" : "CLK"}]
    set net [[$inst findITerm GCLK] getNet]
  } else continue
  set pins [clock_sinks $net]
  if {![llength $pins]} continue
  set arrivals [lmap pin $pins { list [get_property $pin arrival_max_rise] $pin }]
  set arrivals [lsort -real -decreasing -index 0 $arrivals]
  set target [expr {max($target, [lindex $arrivals 0 0])}]
  dict set roots $name [list $where $inst [lmap entry [lrange $arrivals 0 7] { lindex $entry 1 }] [lindex $arrivals 0 0] 0]
}
set latest_roots [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap {name root} $roots { list $name [lindex $root 3] }]]]
foreach {name latest} [lrange $latest_roots 0 15] { puts [format "sncp balance: latest before balance %-48s %6.1f" $name $latest] }

# The aim stays 8 ps short of the latest root, so that no delay cell adds to insertion.
set ::balance_ceiling $target
set target [expr {$target - 8.0}]

# Delay cells, slowest first, with the delay that each adds, refined as they go in
set ::delay_cells {HB1xp67_ASAP7_75t_R 40.0 BUFx2_ASAP7_75t_R 24.5 BUFx2_ASAP7_75t_SL 16.0 BUFx4f_ASAP7_75t_SL 12.0}
proc pick_cell {need {skip {}}} {
  foreach {cell delay} $::delay_cells {
    if {$delay <= $need && $cell ni $skip} { return $cell }
  }
  return ""
}
# A cell goes in after a gate's output, or ahead of a buffer's or a row gate's clock pin.
proc add_delay {pin inst cell buffer_name} {
  set box [$inst getBBox]
  set location [list [um [$box xMin]] [um [$box yMin]]]
  if {$pin eq "GCLK"} {
    # The regional gates are held from repair, and let go for this one edit.
    set net [[$inst findITerm GCLK] getNet]
    unset_dont_touch [timer_name $inst]
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location $location
    set_dont_touch [timer_name $inst]
    # An SRAM's clock buffer stays on the gate's own net, ahead of the cells that delay its
    # bank's tree, so that the lead comes from the whole delay and the SRAM clocks below
    # trim it. Behind them, banks 2 and 4 kept only 15 ps of lead at FF (cts-54a).
    set gate_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal]} { set made [$iterm getInst] }
    }
    foreach iterm [[[$made findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clk_sram_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $gate_net
      }
    }
    return $made
  } else {
    set net [[$inst findITerm $pin] getNet]
    unset_dont_touch [get_nets [$net getName]]
    insert_buffer -buffer_cell $cell -load_pins [list [timer_name $inst]/$pin] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location $location
    return [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
  }
}

# A delay cell comes out with its output net, whose loads go back to its input net.
proc remove_delay {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# Each round gives every early root one more cell and then times them all again.
set tolerance 10.0
set ::inserted 0
proc balance {roots target tolerance} {
  set banned {}
  for {set round 0} {$round < 12} {incr round} {
    set added {}
    dict for {name root} $roots {
      lassign $root where inst pins latest count
      set need [expr {$target - $latest}]
      if {$need < $tolerance} continue
      set skip [expr {[dict exists $banned $name] ? [dict get $banned $name] : {}}]
      # The first cell after a gate drives the whole tree, so it is a strong buffer.
      if {$where eq "GCLK" && $count == 0} {
        set cell [expr {$need >= 14.0 && "BUFx12f_ASAP7_75t_SL" ni $skip ? "BUFx12f_ASAP7_75t_SL" : ""}]
      } else {
        set cell [pick_cell $need $skip]
      }
      if {$cell eq ""} continue
      set made [add_delay $where $inst $cell clkbuf_balance_[incr ::inserted]]
      dict set roots $name [list $where $inst $pins $latest [incr count]]
      dict set added $name [list $cell $made $latest]
    }
    if {![dict size $added]} break
    estimate_parasitics -placement
    set deltas {}
    dict for {name root} $roots {
      lassign $root where inst pins latest count
      dict set roots $name [list $where $inst $pins [latest_arrival $pins] $count]
    }

    # Overshoot
    # A delay cell behind a slow edge adds far more than its estimate (an HB1xp67 ahead of a
    # tap took 63 ps against 40, cts-51h). A cell that takes its root past the latest root
    # before balancing comes out again, and that root takes only smaller cells after it.
    set taken 0
    dict for {name entry} $added {
      lassign $entry cell made before
      lassign [dict get $roots $name] where inst pins latest count
      if {$latest > $::balance_ceiling} {
        remove_delay $made
        dict lappend banned $name $cell
        dict set roots $name [list $where $inst $pins $before [incr count -1]]
        incr taken
      } else {
        dict lappend deltas $cell [expr {$latest - $before}]
      }
    }
    if {$taken} {
      estimate_parasitics -placement
      dict for {name entry} $added {
        lassign [dict get $roots $name] where inst pins latest count
        dict set roots $name [list $where $inst $pins [latest_arrival $pins] $count]
      }
    }
    dict for {cell values} $deltas {
      set index [lsearch -exact $::delay_cells $cell]
      if {$index < 0} continue
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lset ::delay_cells [expr {$index + 1}] [expr {max([lindex $::delay_cells [expr {$index + 1}]], $mean)}]
    }
    puts "sncp balance: round $round, [dict size $added] cells, $taken taken back"
  }
  set spread {}
  dict for {name root} $roots { lappend spread [list $name [lindex $root 3] [lindex $root 4]] }
  set spread [lsort -real -index 1 $spread]
  puts [format "sncp balance: %d roots, latest arrivals %.1f to %.1f, aim %.1f" [dict size $roots] \
    [lindex $spread 0 1] [lindex $spread end 1] $target]
  foreach entry [lrange $spread 0 2] {
    puts [format "sncp balance: early root %-48s %6.1f after %d cells" {*}$entry]
  }
}
balance $roots $target $tolerance

# Leaves
# A tree is flat to a few picoseconds, but an ingress tree spreads over 25 ps. Each leaf
# buffer whose registers are early takes cells ahead of it in the same way.
proc leaf_buffers {net} {
  set found {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend found {*}[leaf_buffers [[$inst findITerm Y] getNet]]
    } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [timer_name $inst]/[[$iterm getMTerm] getName]]
    }
  }
  set driver [[$net getFirstOutput] getInst]
  if {[llength $pins] && [string match clkbuf_* [$driver getName]] && ![string match clkbuf_balance_* [$driver getName]]} {
    lappend found [list $driver $pins]
  }
  return $found
}
set leaves {}
dict for {name root} $roots {
  set inst [lindex $root 1]
  set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  foreach leaf [leaf_buffers $net] {
    lassign $leaf driver pins
    dict set leaves [$driver getName] [list A $driver $pins [latest_arrival $pins] 0]
  }
}
balance $leaves $target $tolerance
puts "sncp balance: $::inserted delay cells"

# SRAM clocks
# An SRAM whose clock leads its registers by more than it needs gives the difference back to
# skew: delay cells go in ahead of its clock buffer, down to a lead of about 33 ps at this
# corner. The SRAM clocks are the earliest sinks, and with 36 ps (44 ps for a context SRAM)
# skew read 79.6 ps at SS against 80 (route-54b). Routed, the leads at FF came out at 22.1 ps
# or more (route-54c), which keeps the 20 ps that the macros' input hold needs there.
set least_lead 33.0
set srams {}
foreach entry $::sram_clocks {
  set macro [[lindex $entry 0] getInst]
  set clock_pin [get_pins [timer_name $macro]/clk]
  set inputs [lsearch -all -inline -not -exact [get_pins -of_objects [get_cells [timer_name $macro]] -filter "direction == input"] $clock_pin]
  set launch {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $start is_register_clock]} { lappend launch $start }
  }
  if {![llength $launch]} continue
  # A context SRAM is clocked through 200 um of wire, which keeps its pace at the fast corner
  # while the cells speed up, so its lead shrinks more there and it keeps 4 ps more here.
  set bank [expr {[[$macro getMaster] getName] eq "fakeram7_256x256"}]
  set least [expr {$bank ? $least_lead : $least_lead + 4.0}]
  dict set srams [timer_name $macro] [list $clock_pin $launch [[[[lindex $entry 0] getNet] getFirstOutput] getInst] $least]
}
proc sram_lead {clock_pin launch} {
  set first 1e9
  foreach start $launch { set first [expr {min($first, [get_property $start arrival_max_rise])}] }
  expr {$first - [get_property $clock_pin arrival_max_rise]}
}
# A cell ahead of an SRAM buffer adds more than in a tree, so each is timed and taken back if
# it leaves too little lead. A strong SLVT buffer gives the finest step.
set sram_cells [concat $::delay_cells {BUFx12f_ASAP7_75t_SL 8.0}]
dict for {name sram} $srams {
  lassign $sram clock_pin launch buffer least
  set lead [sram_lead $clock_pin $launch]
  foreach {cell delay} $sram_cells {
    while {$lead - $delay > $least} {
      begin_trial
      add_delay A $buffer $cell clkbuf_balance_[incr ::inserted]
      estimate_parasitics -placement
      set new_lead [sram_lead $clock_pin $launch]
      if {$new_lead < $least} {
        end_trial -undo
        break
      }
      end_trial -keep
      set lead $new_lead
    }
  }
}
dict for {name sram} $srams {
  lassign $sram clock_pin launch buffer least
  puts [format "sncp balance: %-42s SRAM lead %5.1f" $name [sram_lead $clock_pin $launch]]
}
detailed_placement
estimate_parasitics -placement
source $::env(SNCP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair on the built tree, setup first, then hold at both corners
# The tree's buffers and nets stay as built, so that repair works on the data paths alone
# and spends no skew on them.
# The tap, SRAM and balancing buffers and the clock gates stay as built as well.
set tree_cells {}
set tree_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|clk_tap_|clk_sram_)} [$inst getName]]} {
    set output Y
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set output GCLK
  } else continue
  lappend tree_cells [timer_name $inst]
  lappend tree_nets [[[$inst findITerm $output] getNet] getName]
}
set_dont_touch $tree_cells
set_dont_touch $tree_nets
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
