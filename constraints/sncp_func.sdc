# Functional mode of sncp (ps, fF)

# Clocks
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Both roots take their functional clock and every scan flop its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low outside test. The root muxes are built with a consensus
# term that still joins scan_clk to the root, and this keeps it off the functional trees.
set_case_analysis 0 [get_ports scan_clk]

source constraints/sncp_common.sdc

# Budgets count from the mean register clock arrival. The flow sets ::clock_tree_built to 1
# and reads this file again once the tree is built, so the reference pin follows the tree.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# West edge: working, protect and defect status
set west [get_ports {w_* p_* dst_*}]
set_input_delay {*}$core -max 425 $west
set_input_delay {*}$core -min 0 $west

# East edge: egress mapper
set east_in [get_ports eg_req_*]
set east_out [get_ports eg_rsp_*]
set_input_delay {*}$core -max 612 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 612 $east_out
set_output_delay {*}$core -min 0 $east_out

# South edge: register port
set south_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set south_out [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$cfg -max 1600 $south_in
set_input_delay {*}$cfg -min 0 $south_in
set_output_delay {*}$cfg -max 1600 $south_out
set_output_delay {*}$cfg -min 0 $south_out

# Register port crossing
source constraints/sncp_crossings.sdc

# Asynchronous resets
source constraints/sncp_resets.sdc

# Scan ports
# The chains shift only in the shift mode. Here scan_in reaches nothing but scan inputs that
# scan_en deselects, and scan_out shows a register that no one outside samples. Chain 15
# holds the clk_cfg flops and the others the clk_core flops, so each port takes the clock
# of its chain and the false paths stay within one clock.
set core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core 0 $core_in
set_output_delay {*}$core 0 $core_out
set_input_delay {*}$cfg 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg 0 [get_ports {scan_out[15]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
