# Scan shift mode of sncp (ps, fF)

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Both roots take scan_clk, every clock gate is held open through its test enable and every
# scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held low in shift. The root muxes are built with a consensus
# term that still joins them to the roots, and this keeps them off the scan trees.
set_case_analysis 0 [get_ports {clk_core clk_cfg}]

source constraints/sncp_common.sdc

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Chains
set_input_delay {*}$scan -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Functional ports
# The tester holds them during shift. They keep the budget of the scan ports against scan_clk.
set held_in [get_ports {w_* p_* dst_* eg_req_* cfg_req cfg_we cfg_addr* cfg_wdata*}]
set held_out [get_ports {eg_rsp_* cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$scan -max 3000 $held_in
set_input_delay {*}$scan -min 0 $held_in
set_output_delay {*}$scan -max 3000 $held_out
set_output_delay {*}$scan -min 0 $held_out

# Asynchronous resets
source constraints/sncp_resets.sdc
