# Clock trunk and gating figures of sncp at one corner, from the routed layout

# The specification's limits (ps, percent)
array set limit {
  gate_window_ps 25
  insertion_ps 350
  skew_ps 80
  sram_lead_ps 20
  gated_share_pct 85
  slvt_share_pct 35
}

set failed 0

# Settings come from CLOCK_REPORT_* in the environment, one corner a session.
proc setting {name {default ""}} {
  set key CLOCK_REPORT_$name
  if {[info exists ::env($key)] && $::env($key) ne ""} { return $::env($key) }
  if {$default ne ""} { return $default }
  error "$key is not set"
}

# One line per figure: FIGURE name value limit PASS|FAIL
proc figure {name value bound {relation <=}} {
  if {$bound eq ""} {
    puts [format "FIGURE %s %.1f none PASS" $name $value]
    return
  }
  set pass [expr "$value $relation $bound"]
  if {!$pass} { set ::failed 1 }
  puts [format "FIGURE %s %.1f %s%s %s" $name $value $relation $bound [expr {$pass ? "PASS" : "FAIL"}]]
}

proc missing {name reason} {
  puts "FIGURE $name - - FAIL ($reason)"
  set ::failed 1
}

# A name as a pattern that matches only itself
proc exact {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# The timer's cell of a layout instance, whose name the layout escapes
proc cell_of {inst} {
  get_cells [exact [string map {\\ ""} [$inst getName]]]
}

# Latest arrival of the rising clock edge at a pin, in ps
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc report {} {
  global limit

  set corner [setting CORNER]
  set role [setting ROLE]
  set limits [setting LIMITS none]
  if {$limits ne "none"} { source $limits }

  # Layout
  set layout [setting LAYOUT]
  foreach file [list $layout [setting SDC] {*}[setting LIBS]] {
    if {![file readable $file]} { error "cannot read $file" }
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    foreach lef [setting LEFS] { read_lef $lef }
    read_def $layout
  }
  set block [ord::get_db_block]

  foreach lib [setting LIBS] { read_liberty $lib }
  read_sdc [setting SDC]
  set_propagated_clock [all_clocks]

  # Parasitics
  # A layout without its parasitics would give arrivals from pin loads alone. Before routing,
  # SPEF given as estimate:FILE has the layout's own estimate from placement instead, with the
  # wire values that FILE sets.
  set spef [setting SPEF]
  set clock [get_clocks clk_core]
  if {[llength $clock] != 1} { error "no clock clk_core" }
  if {[regexp {^estimate:(.+)$} $spef -> wire_values]} {
    if {![file readable $wire_values]} { error "no wire values: $wire_values" }
    source $wire_values
    estimate_parasitics -placement
    puts "parasitics: estimated from placement with $wire_values"
  } else {
    if {![file readable $spef]} { error "no parasitics: $spef" }
    read_spef $spef

    # Every clock net that has loads must be annotated. Dummy loads of the tree drive no
    # net and are the usual exceptions.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "parasitic annotation unreadable"
    }
    if {$unannotated > 1000} { error "$unannotated drivers have no parasitics: $spef does not match the layout" }
    set bare {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
      set pin [get_pins -quiet [exact [string trim $line]]]
      if {[llength $pin] != 1} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} continue
      if {$clock in [get_property $pin clocks]} { lappend bare [get_full_name $pin] }
    }
    puts "parasitics: $unannotated unannotated drivers, [llength $bare] of them on clk_core"
    if {[llength $bare]} { error "clock nets without parasitics, driven by [lrange $bare 0 4]" }
  }

  # Regional gates
  # A unit gate may have copies by region, named after it with the region added
  # (u_icg_north_west). Every copy counts in the window.
  set names {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 ing_w ing_p cmp sel}
  set names [setting GATES $names]
  set gate_arrivals {}
  set found_all 1
  foreach name $names {
    set found {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      if {[regexp "^u_clocks\[./\]u_gate_${name}(\[./\]|\$)" [$inst getName]]} { lappend found $inst }
    }
    set originals [lsearch -all -inline -regexp [lmap inst $found { $inst getName }] {u_icg$}]
    if {[llength $originals] != 1} {
      missing gate_arrival_${name}_${corner}_ps "[llength $originals] clock gates match u_clocks.u_gate_$name without a region"
      set found_all 0
      continue
    }
    foreach inst $found {
      set region [expr {[regexp {u_icg_([a-z_]+)$} [$inst getName] -> region] ? "_$region" : ""}]
      set time [arrival [get_pins -of_objects [cell_of $inst] -filter "name == CLK"]]
      lappend gate_arrivals $time
      figure gate_arrival_${name}${region}_${corner}_ps $time ""
    }
  }
  if {$found_all && [llength $gate_arrivals] > 1} {
    figure gate_window_${corner}_ps [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}] $limit(gate_window_ps)
  } else {
    missing gate_window_${corner}_ps "not every gate was found"
  }

  # clk_core sinks: register clock pins and macro clock pins
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] { dict set sinks [get_full_name $pin] $pin }
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [cell_of $inst]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] && $clock in [get_property $pin clocks]} {
        dict set sinks [get_full_name $pin] $pin
        dict set macros [get_full_name $cell] $pin
      }
    }
  }
  set sinks [dict values $sinks]
  if {[llength $sinks] == 0} { error "clk_core reaches no register" }
  set sink_arrivals [lmap pin $sinks { arrival $pin }]
  set latest [tcl::mathfunc::max {*}$sink_arrivals]
  set earliest [tcl::mathfunc::min {*}$sink_arrivals]
  puts "clk_core sinks: [llength $sinks], [dict size $macros] of them macros"
  figure clk_core_insertion_${corner}_ps $latest $limit(insertion_ps)
  figure clk_core_skew_${corner}_ps [expr {$latest - $earliest}] $limit(skew_ps)

  # Early SRAM clock
  # Each SRAM clock pin must see its edge ahead of every register that drives the SRAM's
  # other inputs, which gives the macro most of its hold time from the tree.
  if {[dict size $macros] == 0} { error "no SRAM clock pin on clk_core" }
  set lead_bound [expr {$role eq "fast" ? $limit(sram_lead_ps) : ""}]
  dict for {name clock_pin} $macros {
    set inputs [get_pins -of_objects [get_cells [exact $name]] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
    set launch {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      if {[get_property $pin is_register_clock]} { lappend launch [arrival $pin] }
    }
    if {[llength $launch] == 0} {
      missing sram_lead_${name}_${corner}_ps "no register drives its pins"
      continue
    }
    set lead [expr {[tcl::mathfunc::min {*}$launch] - [arrival $clock_pin]}]
    figure sram_lead_${name}_${corner}_ps $lead $lead_bound >=
  }

  if {[setting STRUCTURE 0] != 1} return

  # Gated flops
  # Every sink below a clock gate, through buffers, inverters and further gates. The layout
  # escapes brackets in names and the timer does not, so names are compared without escapes.
  set gated {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend pending [[$inst findITerm GCLK] getNet] }
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT"} { lappend pending [$out getNet] }
        }
      } else {
        dict set gated [string map {\\ ""} [$inst getName]] 1
      }
    }
  }
  # Trees below the gates
  # The latest sink of each gate is followed back to its gate: its levels are the buffers
  # and the delay cells that balancing added, and its delay runs from the gate's output.
  # The budget allows three buffer levels and 105 ps at SS. Row gates share one line.
  set trees {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set start [arrival [get_pins -of_objects [cell_of $inst] -filter "name == GCLK"]]
    set latest {-1e9 0 0}
    set sinks 0
    set front [list [list [[$inst findITerm GCLK] getNet] 0 0]]
    while {[llength $front]} {
      lassign [lindex $front end] net buffers delays
      set front [lrange $front 0 end-1]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set step [expr {[string match HB* $master] ? {0 1} : {1 0}}]
          foreach out [$load getITerms] {
            if {[$out getIoType] ne "OUTPUT"} continue
            lappend front [list [$out getNet] [expr {$buffers + [lindex $step 0]}] [expr {$delays + [lindex $step 1]}]]
          }
        } elseif {![string match ICG* $master]} {
          set pin [get_pins [exact [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]]]
          set time [expr {[arrival $pin] - $start}]
          if {$time > [lindex $latest 0]} { set latest [list $time $buffers $delays] }
          incr sinks
        }
      }
    }
    if {$sinks > 0} { lappend trees [list [string map {\\ ""} [$inst getName]] $sinks {*}$latest] }
  }
  if {[llength $trees] == 0} { error "no clock gate drives a sink" }
  set others {}
  foreach tree [lsort -real -decreasing -index 2 $trees] {
    lassign $tree name sinks delay buffers delays
    if {[regexp {^u_clocks[./]u_gate_} $name]} {
      puts [format "tree %-38s sinks %5d  latest %6.1f ps after %d buffers and %d delay cells" \
        $name $sinks $delay $buffers $delays]
    } else {
      lappend others $tree
    }
  }
  if {[llength $others]} {
    lassign [lindex $others 0] name sinks delay
    set deepest [tcl::mathfunc::max {*}[lmap tree $others { lindex $tree 3 }]]
    puts [format "tree %d other gates: latest %.1f ps (%s), up to %d buffers" [llength $others] $delay $name $deepest]
  }
  figure tree_buffers_max [tcl::mathfunc::max {*}[lmap tree $trees { lindex $tree 3 }]] ""
  figure tree_latest_${corner}_ps [tcl::mathfunc::max {*}[lmap tree $trees { lindex $tree 2 }]] ""

  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {![dict exists $macros [get_full_name $cell]]} { lappend flops [get_full_name $cell] }
  }
  if {[llength $flops] == 0} { error "no clk_core flop" }
  set behind 0
  foreach flop $flops {
    if {[dict exists $gated $flop]} { incr behind }
  }
  puts "clk_core flops: [llength $flops], $behind behind a clock gate"
  figure gated_flop_share_pct [expr {100.0 * $behind / [llength $flops]}] $limit(gated_share_pct) >=

  # Threshold mix and utilization
  # Fill, tap and decap cells are left out of both.
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  if {$cells == 0} { error "no standard cell" }
  figure slvt_share_pct [expr {100.0 * $slvt / $cells}] $limit(slvt_share_pct)
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  figure utilization_pct [expr {100.0 * $area / $core_area}] ""
}

if {[catch report message]} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}
if {$failed} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
exit 0
