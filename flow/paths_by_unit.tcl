# Worst late path of each unit at the slow corner, for the placement and clock tree reports
#
# A unit is the first part of the end register's name (u_sel, u_bank3, ...), and ports make a
# unit of their own. Logic depth counts gates and buffers. The wire share is the wire's part of
# the path's delay from the launching clock pin on. Every end under slack_max ps is counted,
# and a second table gives the worst slack from each start unit to each end unit.
proc paths_by_unit {stem {slack_max 150}} {
  report_failing_paths -format tsv -scene slow -slack_max $slack_max -file $stem.paths.tsv
  set failing [open $stem.paths.tsv]
  set header {}
  set units {}
  set count {}
  set pairs {}
  set pair_count {}
  foreach line [split [read $failing] "\n"] {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    if {![llength $header]} {
      set header $fields
      continue
    }
    foreach key $header value $fields { dict set path $key $value }
    set unit [lindex [split [dict get $path end] ./] 0]
    if {![string match u_* $unit]} { set unit ports }
    dict incr count $unit
    set from [lindex [split [dict get $path start] ./] 0]
    if {![string match u_* $from]} { set from ports }
    set pair "$from $unit"
    dict incr pair_count $pair
    if {![dict exists $pairs $pair] || [dict get $path slack] < [dict get $pairs $pair]} {
      dict set pairs $pair [dict get $path slack]
    }
    if {![dict exists $units $unit] || [dict get $path slack] < [dict get $units $unit slack]} {
      dict set units $unit $path
    }
  }
  close $failing

  set order [lsort -real -index 1 [lmap unit [dict keys $units] { list $unit [dict get $units $unit slack] }]]
  set table [open $stem.units.rpt w]
  puts $table [format "%-11s %5s %7s  %-46s %-46s %5s %4s %5s %6s" unit ends slack start end gates bufs wire um]
  foreach entry $order {
    set unit [lindex $entry 0]
    set path [dict get $units $unit]
    set delay [expr {[dict get $path launch] + [dict get $path logic] + [dict get $path buffer] + [dict get $path wire]}]
    puts $table [format "%-11s %5d %7.1f  %-46s %-46s %5d %4d %4.0f%% %6.1f" $unit [dict get $count $unit] \
      [dict get $path slack] [dict get $path start] [dict get $path end] [dict get $path gates] \
      [dict get $path buffers] [expr {100.0 * [dict get $path wire] / max($delay, 1.0)}] [dict get $path length]]
  }
  close $table
  puts [exec cat $stem.units.rpt]

  # Worst slack from each start unit to each end unit
  set table [open $stem.pairs.rpt w]
  puts $table [format "%-11s %-11s %6s %7s" from to ends slack]
  foreach entry [lsort -real -index 1 [lmap pair [dict keys $pairs] { list $pair [dict get $pairs $pair] }]] {
    lassign $entry pair slack
    puts $table [format "%-11s %-11s %6d %7.1f" {*}$pair [dict get $pair_count $pair] $slack]
  }
  close $table
}
