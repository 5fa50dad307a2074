# Routed sncp: timing by unit on the final database with its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The final report extracts one file, which serves both corners here. Sign-off extracts
# each corner again.
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# Setup binds at the slow corner and hold at the fast one. The first report updates the
# timing and prints the library warnings, which stay out of the figures.
report_worst_slack -max
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable setup_tns { report_tns -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
with_output_to_variable hold_tns { report_tns -min -digits 1 }
set line "setup [string trim $setup], [string trim $setup_tns]; hold [string trim $hold], [string trim $hold_tns]"
set report [open $reports/6_final_timing.rpt w]
puts $report "6_final: propagated clocks, extracted parasitics, both corners"
puts $report $line
close $report
puts "final: $line"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/6_final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/6_final_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/6_final_paths.rpt

source flow/paths_by_unit.tcl
paths_by_unit $reports/6_final
