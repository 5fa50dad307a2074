# Register port crossing between clk_cfg and clk_core (ps)

# The request level enters the core half through u_regs.u_req_sync, and the held request words
# are captured once that synchronized level is seen. Each such path is bounded by one core
# period, without clock latency, and has no hold check.
set cfg_to_core [get_cells {u_regs.u_req_sync.meta_q* u_regs.we_q* u_regs.addr_q* u_regs.wdata_q*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_cfg] -to $cfg_to_core
set_false_path -hold -from [get_clocks clk_cfg] -to $cfg_to_core

# The acknowledge and core_ready levels enter the clk_cfg half through u_cfg_port.u_ack_sync and
# u_cfg_port.u_ready_sync, and the held answer is captured once the synchronized acknowledge is
# seen. Each path gets the same bound.
set core_to_cfg [get_cells {u_cfg_port.u_ack_sync.meta_q* u_cfg_port.u_ready_sync.meta_q* u_cfg_port.err_q* u_cfg_port.rdata_q*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_cfg
set_false_path -hold -from [get_clocks clk_core] -to $core_to_cfg
