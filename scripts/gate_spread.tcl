# Spread of each clock gate's domain: sinks, their box and the farthest sink from the gate

proc spread_um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc spread_centre {inst} {
  set box [$inst getBBox]
  list [spread_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spread_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers, inverters and delay cells of a tree pass the clock on; anything else is a sink.
proc spread_passes {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc spread_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return NULL
}

# One record per clock gate: name, cell, gate centre, sinks, tree levels, sink box and
# the farthest sink with its Manhattan distance from the gate.
proc gate_domains {block} {
  set records {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    lassign [spread_centre $gate] gate_x gate_y
    set sinks 0
    set levels 0
    set far_distance 0.0
    set far_name ""
    set box {}
    set frontier [list [list [spread_output $gate] 0]]
    while {[llength $frontier]} {
      set frontier [lassign $frontier head]
      lassign $head net depth
      if {$net eq "NULL"} continue
      foreach term [$net getITerms] {
        if {![$term isInputSignal] && [$term getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        if {$inst eq $gate} continue
        if {[spread_passes $inst]} {
          lappend frontier [list [spread_output $inst] [expr {$depth + 1}]]
          continue
        }
        incr sinks
        set levels [expr {max($levels, $depth)}]
        lassign [spread_centre $inst] x y
        if {![llength $box]} { set box [list $x $y $x $y] }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance > $far_distance} {
          set far_distance $distance
          set far_name [$inst getName]
        }
      }
    }
    lappend records [dict create name [$gate getName] cell [[$gate getMaster] getName] \
      x $gate_x y $gate_y sinks $sinks levels $levels box $box far $far_distance far_sink $far_name]
  }
  return $records
}

proc gate_spread_table {records} {
  puts [format "%-44s %6s %6s %-29s %7s  %s" gate sinks levels "sink box (um)" farthest "farthest sink"]
  foreach pair [lsort -real -decreasing -index 0 [lmap r $records {list [dict get $r far] $r}]] {
    set record [lindex $pair 1]
    set box [dict get $record box]
    set text [expr {[llength $box] ? [format "%5.0f %5.0f - %5.0f %5.0f" {*}$box] : "-"}]
    puts [format "%-44s %6d %6d %-29s %7.1f  %s" [dict get $record name] [dict get $record sinks] \
      [dict get $record levels] $text [dict get $record far] [dict get $record far_sink]]
  }
}

# Run alone on GATE_SPREAD_LAYOUT (an .odb, or a DEF with the flow's LEFs)
if {[info exists ::env(GATE_SPREAD_LAYOUT)]} {
  set layout $::env(GATE_SPREAD_LAYOUT)
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
    read_def $layout
  }
  gate_spread_table [gate_domains [ord::get_db_block]]
}
