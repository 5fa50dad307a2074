# Pin registers of sncp: the flops that take an input port's data, or drive an output port,
# through nothing but buffers and inverters
proc sncp_pin_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk_core|clk_cfg|scan_clk|rst_core_n|rst_cfg_n|test_mode|scan_en|scan_in|scan_out)} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      set seen {}
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|INV)} $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend nets $next }
          } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $name $inst
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          lappend found $name $inst
          break
        }
        if {![regexp {^(BUF|INV)} $master]} break
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
      }
    }
  }
  return $found
}

# Centre of a port's first pin shape, in um
proc sncp_pin_centre {bterm} {
  set dbu [[$bterm getBlock] getDbUnitsPerMicron]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The clk_cfg root mux: the first cell past any buffers on the clk_cfg pin's net
proc sncp_cfg_root_mux {block} {
  set net [[$block findBTerm clk_cfg] getNet]
  while {1} {
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        break
      }
    }
    if {$load eq ""} { error "clk_cfg drives no cell" }
    if {![string match BUF* [[$load getMaster] getName]]} { return $load }
    set net [[$load findITerm Y] getNet]
  }
}
