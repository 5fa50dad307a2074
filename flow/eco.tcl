# ECO on the routed sncp: timing repair in one mode on extracted parasitics, then incremental
# routing of what changed
#
# ECO_MODE names the mode and ECO_SDC its constraints. The flow repairs with the functional
# constraints only, so the shift mode's hold checks, which join the clock domains on
# scan_clk, get a round of their own.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set mode $::env(ECO_MODE)
set block [ord::get_db_block]

# Extracted parasitics
# The kit has one set of extraction rules, so one file serves both corners.
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_eco_$::env(ECO_MODE).spef]
  write_spef $spef
  read_spef $spef
}
proc figures {label} {
  with_output_to_variable setup { report_worst_slack -max -digits 1 }
  with_output_to_variable hold { report_worst_slack -min -digits 1 }
  with_output_to_variable hold_tns { report_tns -min -digits 1 }
  puts "sncp eco $::env(ECO_MODE) $label: [string trim $setup]; [string trim $hold], [string trim $hold_tns]"
}
extract
report_worst_slack -max
figures before

# Where each net's pins stand, so that the nets that the repair touches can be found
proc pin_places {} {
  set places {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# Repair
# Cells already placed are locked, so that detailed placement moves only new and resized
# cells into the room that the fillers leave.
remove_fillers
set before [pin_places]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
if {$mode eq "func"} {
  # An input whose port buffer repair took out gets it back.
  source flow/port_buffers.tcl

  # Slew and capacitance on the extracted wires. The scan enable and test mode nets are
  # held by case analysis in both modes, so the timer would leave them out. They are freed
  # for this step, as in placement, because their slews still count at sign-off (up to 375
  # ps against 320). Sign-off's own extraction read slews up to 30 ps above this one's, so
  # the repair keeps a margin.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_cell_moves -verbose
}
# Every end is padded to twice the flow's margin, since sign-off's extraction of the fast
# corner read hold up to 10.6 ps below this one's (route-48g: 20.5 ps here against 13.4 at
# sign-off in the functional mode, 10.5 against -0.05 in shift). In the shift round only the
# ends under that margin are padded: with padding beyond it on every end, it padded the
# east outputs, which cost 67 ps of functional setup there.
set hold_target [expr {2 * $::env(HOLD_SLACK_MARGIN)}]
if {$mode eq "func"} {
  repair_timing -hold -hold_margin $hold_target -skip_cell_moves -verbose
} else {
  # Slews that the functional round's routing left. Repair buffers on wires over a bank
  # came out of that round's routing with slews up to 566 ps at sign-off (route-55q).
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set_case_analysis 1 [get_ports {scan_en test_mode}]

  # Shift misses at the ends of tight functional paths
  # Hold cells at such an end slow its functional paths as well, which this round cannot
  # see (route-49a: seven buffers before a register file data input, for a shift path
  # from the register port, took 104 ps of functional setup from the reset path into the
  # same input). These misses are padded at the first load after their start instead,
  # and the end's own net is left alone.
  set tight {}
  set list [open $::env(ECO_TIGHT)]
  foreach name [split [read $list] "\n"] { if {$name ne ""} { dict set tight $name 1 } }
  close $list
  set padded 0
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target] {
    set pin [get_property $end endpoint]
    if {![dict exists $tight [get_full_name $pin]]} continue
    for {set step 0} {$step < 16} {incr step} {
      set worst [find_timing_paths -path_delay min -to $pin]
      if {[get_property $worst slack] >= $hold_target} break
      set load ""
      foreach point [lrange [get_property $worst points] 1 end] {
        set candidate [get_property $point pin]
        if {[get_property $candidate direction] eq "input"} {
          set load $candidate
          break
        }
      }
      if {$load eq "" || [get_full_name $load] eq [get_full_name $pin]} break
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $load] -buffer_name hold_start -net_name hold_start
      incr padded
    }
    set_dont_touch [get_nets -of_objects $pin]
  }
  puts "sncp eco shift: $padded hold cells after the start of tight functional paths"
  repair_timing -hold -hold_margin $hold_target -hold_missed_only -skip_cell_moves -verbose
}
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set after [pin_places]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "sncp eco $mode: $touched nets routed again"
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_eco_$mode.drc.rpt] -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_eco_$mode.drc.rpt] -verbose 1
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} { error "the ECO left nets unrouted" }

extract
figures after

# Ends within 300 ps of functional setup, for the shift round
if {$mode eq "func"} {
  set list [open $::env(ECO_TIGHT) w]
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 300] {
    puts $list [get_full_name [get_property $end endpoint]]
  }
  close $list
}
write_db $::env(ECO_OUTPUT)
