# Clock, reset and test ports, which have no pin register
proc sncp_clock_or_test_port {name} {
  regexp {^(clk_core|clk_cfg|scan_clk|rst_core_n|rst_cfg_n|test_mode|scan_en|scan_in|scan_out)} $name
}

# Pin registers of sncp: for each port, the flops that take its data, or drive it, through at
# most three logic cells, buffers and inverters not counted, whatever clock or gate they are
# on. The search stops at flops, latches, clock gates and macros. A flop that several ports
# reach belongs to the port, or the ports, that it is fewest logic cells from. The reset
# synchronizers, whose flops have an asynchronous reset, feed the reset gating of many ports
# and belong to none. The list holds port and flop pairs, those behind buffers alone first,
# then by logic depth, each group in port order.
proc sncp_pin_registers {block} {
  set depth_limit 3
  set owner {}
  set order 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[sncp_clock_or_test_port $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    incr order

    # Cone of the port, each net with the fewest logic cells from the pin
    set depths [dict create $net 0]
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set depth [dict get $depths $net]
      if {$input} {
        set steps {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { lappend steps $iterm }
        }
      } else {
        set steps [expr {[$net getFirstOutput] eq "NULL" ? {} : [list [$net getFirstOutput]]}]
      }
      foreach iterm $steps {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^DFFASR} $master]} continue
        if {[regexp {^(DFF|SDF)} $master]} {
          if {$input && [[$iterm getMTerm] getName] ne "D"} continue
          if {![dict exists $owner $inst]} {
            dict set owner $inst [list $depth [list $order $name]]
            continue
          }
          lassign [dict get $owner $inst] fewest ports
          if {$depth < $fewest} {
            dict set owner $inst [list $depth [list $order $name]]
          } elseif {$depth == $fewest && $name ni $ports} {
            dict set owner $inst [list $depth [concat $ports [list $order $name]]]
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [regexp {^(ICG|DLL|DHL)} $master]} continue
        set next_depth [expr {[regexp {^(BUF|INV|HB)} $master] ? $depth : $depth + 1}]
        if {$next_depth > $depth_limit} continue
        foreach pin [$inst getITerms] {
          if {!($input ? [$pin isOutputSignal] : [$pin isInputSignal])} continue
          set next [$pin getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
          if {[dict exists $depths $next] && [dict get $depths $next] <= $next_depth} continue
          dict set depths $next $next_depth
          lappend nets $next
        }
      }
    }
  }

  set claims {}
  dict for {inst value} $owner {
    lassign $value depth ports
    foreach {order port} $ports { lappend claims [list $depth $order $port $inst] }
  }
  set pairs {}
  foreach claim [lsort -integer -index 0 [lsort -integer -index 1 $claims]] {
    lappend pairs {*}[lrange $claim 2 3]
  }
  return $pairs
}

# Centre of a port's first pin shape, in um
proc sncp_pin_centre {bterm} {
  set dbu [[$bterm getBlock] getDbUnitsPerMicron]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A clock's root mux: the first cell past any buffers on its pin's net
proc sncp_root_mux {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        break
      }
    }
    if {$load eq ""} { error "$port drives no cell" }
    if {![string match BUF* [[$load getMaster] getName]]} { return $load }
    set net [[$load findITerm Y] getNet]
  }
}
proc sncp_cfg_root_mux {block} { sncp_root_mux $block clk_cfg }
