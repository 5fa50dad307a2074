# Clock tree of sncp: timing by unit on the built tree, and parasitics for the clock report
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The tree's estimated parasitics stand in for extraction until the layout is routed. One
# file a corner: 4_cts_slow.spef and 4_cts_fast.spef.
source flow/clock_rc.tcl
estimate_parasitics -placement -spef_file $results/4_cts.spef
write_def $results/4_cts.def

with_output_to_variable wns { report_worst_slack -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
with_output_to_variable hold_tns { report_tns -min -digits 1 }
set report [open $reports/4_cts_timing.rpt w]
puts $report "4_cts: propagated clocks, placement parasitics, setup and hold over both corners"
foreach line [list $wns $tns "hold $hold" "hold $hold_tns"] { puts $report [string trim $line] }
close $report
puts "clock tree: setup [string trim $wns], [string trim $tns]; hold [string trim $hold], [string trim $hold_tns]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/4_cts_paths.rpt
report_clock_skew >> $reports/4_cts_timing.rpt

source flow/paths_by_unit.tcl
paths_by_unit $reports/4_cts
