# Placed sncp: views for the checks, the flow's own stops and the slow-corner timing
# PLACED names the placement step that is reported: 3_3_place_gp or 3_5_place_dp.
source $::env(SCRIPTS_DIR)/load.tcl
set placed $::env(PLACED)
load_design $placed.odb 2_floorplan.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Views
write_def $results/$placed.def
write_verilog -remove_cells {TAPCELL*} $results/$placed.v

# Stops
set faults {}

# Macros inside the core, on the manufacturing grid, apart and fixed
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] - 1 || [$box yMin] < [$core yMin] - 1 || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is [$inst getPlacementStatus], not fixed" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# Every supply pin on its net, and each supply net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "supply $net: $message" }
}

# Every endpoint constrained
# The functional SDC leaves the chains' ends to the shift mode: scan_out and the scan inputs
# fed from scan_in are timed there.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set loose {}
foreach line [split $unconstrained "\n"] {
  if {![regexp {^  (\S+)$} $line -> endpoint]} continue
  if {[string match scan_out* $endpoint] || [string match */SI $endpoint]} continue
  lappend loose $endpoint
}
if {[llength $loose]} { lappend faults "[llength $loose] unconstrained endpoints, such as [lrange $loose 0 4]" }

# Timing at both corners
estimate_parasitics -placement
with_output_to_variable wns { report_worst_slack -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
set report [open $reports/3_place_timing.rpt w]
puts $report "$placed: setup and hold over both corners, ideal clocks, placement parasitics"
puts $report [string trim $wns]
puts $report [string trim $tns]
puts $report "hold [string trim $hold]"
close $report
puts "setup: [string trim $wns], [string trim $tns]; hold: [string trim $hold]"
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/3_place_paths.rpt

# Worst paths by unit
source flow/paths_by_unit.tcl
paths_by_unit $reports/3_place

# Density of the bank pin channels
set banks [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue; set inst }]
set edges [lsort -real -unique [lmap inst $banks { um [[$inst getBBox] xMax] }]]
set starts [lsort -real -unique [lmap inst $banks { um [[$inst getBBox] xMin] }]]
set band_y0 [tcl::mathfunc::min {*}[lmap inst $banks { um [[$inst getBBox] yMin] }]]
set band_y1 [tcl::mathfunc::max {*}[lmap inst $banks { um [[$inst getBBox] yMax] }]]
set density [open $reports/3_place_channels.rpt w]
foreach {name x0 x1} [list A [lindex $edges 0] [lindex $starts 1] B [lindex $edges 2] [lindex $starts 3]] {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {$x >= $x0 && $x < $x1 && $y >= $band_y0 && $y < $band_y1} {
      set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set line [format "channel %s: %.1f to %.1f um wide %.1f um, cells %.0f um2, density %.1f%%" $name $x0 $x1 \
    [expr {$x1 - $x0}] $area [expr {100.0 * $area / (($x1 - $x0) * ($band_y1 - $band_y0))}]]
  puts $line
  puts $density $line
}
close $density

# Routability
# A trial global route of a copy, without timing; the map of the channels is drawn by
# flow/congestion_map.tcl.
source $::env(FASTROUTE_TCL)
if {![check_routability -report_file $reports/3_place_crowded.rpt]} { lappend faults "the placed design will not route" }

if {[llength $faults]} {
  foreach fault $faults { puts "FAULT: $fault" }
  error "the placed design fails [llength $faults] of the flow's stops"
}
puts "placed design passes the flow's stops"
