# Placement repair of sncp: after repair_design, ahead of detailed placement

set_case_analysis 0 [get_ports scan_en]

# Setup repair on placement parasitics with ideal clocks. Hold waits for the clock tree.
# Detailed placement then legalizes the new and resized cells together.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Port buffers
source flow/port_buffers.tcl
