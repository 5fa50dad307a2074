# Trees below the regional gates, built without the tree builder
#
# Each gate's sinks are cut into even groups across the longer side of their box until a
# group fits a leaf buffer, and the leaf buffers are grouped the same way under branch
# buffers until the gate drives a few loads over a short span. Every buffer stands at the
# centre of what it drives. The tree builder is then given no regional gate's net.

set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_sinks $::env(SNCP_LEAF_SINKS)
set leaf_span $::env(SNCP_LEAF_SPAN)
set branch_fanout $::env(SNCP_BRANCH_FANOUT)
set branch_span $::env(SNCP_BRANCH_SPAN)

# Groups of {item x y}: as few groups of at most 'count' items as the count allows, cut
# across the longer side of the box at a share that keeps the groups even, and cut again
# where a group's box, width and height together, is wider than 'span'
proc split_groups {items count span} {
  set total [llength $items]
  set pieces [expr {($total + $count - 1) / $count}]
  if {$pieces <= 1} {
    if {$total == 1 || [box_span $items] <= $span} { return [list $items] }
    set pieces 2
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set left [expr {$pieces / 2}]
  set cut [expr {max(1, min($total - 1, round(double($total) * $left / $pieces)))}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $count $span] \
    [split_groups [lrange $sorted $cut end] $count $span]
}

proc box_span {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}

# One buffer for each group, driven from the gate's net for now
proc buffer_groups {groups master prefix net} {
  set made {}
  set index 0
  foreach group $groups {
    set loads [lmap item $group { lindex $item 0 }]
    lassign [clear_of_macros {*}[group_centre $group]] x y
    set inst [add_buffer ${prefix}_[incr index] $master $net $loads $x $y]
    lassign [centre $inst] bx by
    lappend made [list [$inst findITerm A] $bx $by]
  }
  return $made
}

# The gate's own net spans at most 120 um, box width and height together, or it gets a root
# buffer: a gate driving six branch buffers 400 um apart took 166 ps in its wire (cts-51b).
# A caller may set own_top_span for gates with few leaves.
set top_span [expr {[info exists own_top_span] ? $own_top_span : 120}]
set leaf_gates [lsort [dict keys $gates]]
foreach name $leaf_gates {
  set gate [dict get $gates $name]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
  }
  if {![llength $sinks]} continue
  set gate_item [list $gate {*}[centre $gate]]

  # Levels until the gate's own net holds few loads in a short span
  set level 0
  set items [buffer_groups [split_groups $sinks $leaf_sinks $leaf_span] $leaf_master clkbuf_${name}_l0 $net]
  set counts [list [llength $items]]
  set span $branch_span
  while {[llength $items] > $branch_fanout || [box_span [concat $items [list $gate_item]]] > $top_span} {
    if {[llength $items] == 1} break
    set groups [split_groups $items $branch_fanout $span]
    set span [expr {$span * 1.5}]
    if {[llength $groups] >= [llength $items]} continue
    incr level
    set items [buffer_groups $groups $branch_master clkbuf_${name}_l$level $net]
    lappend counts [llength $items]
  }
  puts [format "sncp leaf: gate %-22s %5d sinks, buffers by level from the leaves %s" $name [llength $sinks] $counts]
}
