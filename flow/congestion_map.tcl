# Global-route congestion of the placed sncp: the map, and the figures of the bank pin channels
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/$::env(PLACED).def
set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# The flow's own layers and adjustments, with nets routed without timing. The rounds are
# bounded, since on place-48r4 the viewer's router was still working after 17 minutes.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations 20

set reports $::env(REPORTS_DIR)
gui::dump_heatmap Routing $reports/3_congestion_map.csv

# Channels
# Channel A lies between the first and second bank columns and channel B between the third and
# fourth, over the height of the bank band.
set banks [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue; set inst }]
set columns [lsort -real -unique [lmap inst $banks { um [[$inst getBBox] xMin] }]]
set bank_w [um [[[lindex $banks 0] getBBox] getDX]]
set band_y0 [tcl::mathfunc::min {*}[lmap inst $banks { um [[$inst getBBox] yMin] }]]
set band_y1 [tcl::mathfunc::max {*}[lmap inst $banks { um [[$inst getBBox] yMax] }]]
set channels [list A [expr {[lindex $columns 0] + $bank_w}] [lindex $columns 1] \
  B [expr {[lindex $columns 2] + $bank_w}] [lindex $columns 3]]

# Each line of the map is a gcell: x0, y0, x1, y1 in um and its congestion in percent.
set map [open $reports/3_congestion_map.csv]
gets $map
set cells {}
while {[gets $map line] >= 0} { lappend cells [split $line ,] }
close $map
set summary [open $reports/3_congestion_channels.rpt w]
foreach {name x0 x1} [concat $channels [list core [um [[$block getCoreArea] xMin]] [um [[$block getCoreArea] xMax]]]] {
  set y0 [expr {$name eq "core" ? [um [[$block getCoreArea] yMin]] : $band_y0}]
  set y1 [expr {$name eq "core" ? [um [[$block getCoreArea] yMax]] : $band_y1}]
  set values {}
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1 value
    set cx [expr {($cx0 + $cx1) / 2}]
    set cy [expr {($cy0 + $cy1) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} { lappend values $value }
  }
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { error "no gcell of the congestion map lies in $name" }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set full 0
  foreach value $values { if {$value >= 90.0} { incr full } }
  set line [format "%-4s x %.1f to %.1f um: %d gcells, mean %.1f%%, 90th percentile %.1f%%, worst %.1f%%, %.1f%% of them at 90%% or more" \
    $name $x0 $x1 $count $mean [lindex $values [expr {int(0.9 * ($count - 1))}]] [lindex $values end] \
    [expr {100.0 * $full / $count}]]
  puts $line
  puts $summary $line
}
close $summary

# Map
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { um $value }]
save_image -area $area -resolution 0.5 $::env(PICTURE)
